Slow model against the routed block
===================================

The hand-off views of the final layout ``rss8`` (commit ``6f16699``) were
written by ``make views`` from its final database, and ``make views-check`` then timed three port
paths twice at SS, 0.63 V, 100 C with the grade's aged derates: once on the
routed database with the views' SPEF, and once on ``rss_slow.lib`` as a
single cell in a wrapper (``flow/views_compare.tcl``). Both sessions use the
same constraints, with clocks ideal at their ports, every port budget 0 and
10 fF on the outputs, so each slack is the block's own share of the path and
the difference is the model's error. The worst port of each group was taken,
because a model arc is the worst over the registers that its port reaches.

.. list-table::
   :header-rows: 1

   * - Port
     - Path
     - Check
     - Routed block (ps)
     - Model (ps)
     - Model less block (ps)
   * - ``up_rx_valid[4]``
     - to ``uplink[4].slice.arr_dest[3]``
     - setup
     - 1,076.42
     - 1,076.42
     - 0.00
   * - ``up_rx_valid[4]``
     - to ``uplink[4].slice.arr_valid``
     - hold
     - -199.99
     - -199.99
     - 0.00
   * - ``dlv_desc[54]``
     - from ``port.delivery_lane[1].lane_buffer.out_data[20]``
     - setup
     - 381.91
     - 377.73
     - -4.18
   * - ``dlv_desc[54]``
     - same register
     - hold
     - 639.20
     - 638.86
     - -0.34
   * - ``hrdata[30]``
     - from ``slave.hrdata[30]``
     - setup
     - 2,919.31
     - 2,918.74
     - -0.58
   * - ``hrdata[30]``
     - same register
     - hold
     - 328.06
     - 327.98
     - -0.08

The input's hold slack is negative only because its minimum budget is 0
at the port here: the hold check of ``up_rx_valid`` needs 200 ps after the
clock edge at the pin, which the real budget, counted from the mean clock
arrival of 320.5 ps, covers.

The model is exact on the input, whose setup and hold arcs were written with
the derates in place. Its output arcs hold no derate, so the grade must treat
the model as any other cell: the late cell derate of 1.1235 then applies to
the whole arc, wires included, which the routed block derates by 1.05 only.
That makes the model 4.2 ps pessimistic at ``dlv_desc[54]`` and 0.6 ps at
``hrdata[30]``.

Two ways of applying the grade were tried first, on layout ``rss7`` (ports
``up_rx_data[329]`` and ``dlv_desc[41]``, whose figures above were 0.00,
-4.09 and -0.63 ps), and both hid part of the output paths:

.. list-table::
   :header-rows: 1

   * - Grade on the model
     - ``dlv_desc[41]`` setup
     - ``hrdata[30]`` setup
     - ``dlv_desc[41]`` hold
   * - exempt from the derates
     - +83.58
     - +45.11
     - +32.87
   * - corner taken from the library names (typical, 1.05)
     - +48.08
     - +26.59
     - -0.33
   * - ``grade_corner`` set to ``slow`` (above)
     - -4.09
     - -0.63
     - -0.33

The grade script takes its corner from the kit's library names, and
``rss_slow`` names none, so a session that holds only the models falls back
to the typical derates unless ``grade_corner`` is set first. The chip's own
sessions load the kit's SS libraries as well and find the corner, but
``doc/integration.rst`` asks for the variable to be set all the same.

Not compared: the fast and typical models, input slews other than 0 and
loads other than 10 fF, and the clock crossing bounds, which the timing model
leaves out (its writer warns that such a model may be too tight). The SRAM
arcs rest on the kit's typical-only view with the grade's 10% on top.
