Integration notes
=================

The chip instantiates ``rss`` twice, once for each fabric plane. Each copy is
a hardened block with its own core clock input, its own AHB slave and its
own slot pulse, and the two copies share nothing inside the block.

Clocks and resets
-----------------

``clk`` is the core clock at 850 MHz and ``hclk`` the fabric clock at
300 MHz. The two are asynchronous and the block crosses between them
itself. Both resets are synchronous and active low. The chip must hold each
reset for at least four cycles of its own clock, and may release the two in
any order. The block must see ``slot_pulse`` on ``clk`` from the chip's slot
timer, one cycle wide, with ``slot_id`` valid in the same cycle.

The core clock enters at the centre of the north edge. The block's own clock
tree starts at that pin, so the chip's tree needs to balance only to it.

Port timing
-----------

Every port is registered in the block. The budgets below count from the mean
clock arrival at the block's registers, so they hold wherever the chip's
tree ends, as long as the chip balances to the clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``up_*``
     - clk
     - 640 ps
     - 640 ps
   * - ``enq_*``, ``dlv_*``
     - clk
     - 470 ps
     - 470 ps
   * - ``slot_pulse``, ``slot_id``, ``rst_n``
     - clk
     - 530 ps
     -
   * - AHB (``h*``), ``irq``
     - hclk
     - 1.5 ns
     - 1.5 ns
   * - ``scan_*`` in scan shift
     - clk
     - 4 ns
     - 4 ns

Minimum delays are 0. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and
outputs see 10 fF.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - uplinks 0 to 7 from west to east, each uplink's receive and transmit
       pins together
   * - north
     - enqueue, delivery, slot, ``rst_n``, and ``clk`` at the centre
   * - west
     - AHB, ``hclk``, ``hresetn``, ``irq``
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``

Signals use M1 to M7. The block's power grid has straps on M8 (horizontal)
and M9 (vertical), which the chip's grid reaches from above.

Scan
----

The block has eight scan chains on ``clk`` and one on ``hclk``. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``. The chains invert, because the
kit's scan flop has only an inverted output, so the test pattern generator
must take the chain order and polarity from the chain file that the flow
writes. ``scan_en`` must be 0 in functional operation.

Hand-off views
--------------

``make views`` writes the GDS, LEF, Liberty at the slow, typical and fast
corners, the netlist, SPEF and SDC of the block under ``build/rss/views/``.
Each Liberty view is written in a session with only its own corner loaded
and from constraints without the driving cells. SRAM timing rests on the
kit's typical-only macro view, with the grade's derates on top, so figures
that depend on it are estimates.
