Clock ports on the trunk layers
===============================

The routed-design check of ``rss4`` found one clock trunk net below M6 beyond
pin access:

::

  clk: 3.3 um below M6 for 2 pins
  FAIL  clock trunks below M6 beyond pin access: 1 of 2034 nets

The floorplan put every north-edge pin on M5, ``clk`` among them, so the
router ran the port's net on M5 to the root buffer of the tree. The grade
allows clock wiring above the leaves on M6 and M7 only. ``clk`` now enters on
M7 (vertical, at the north edge) and ``hclk`` on M6 (horizontal, at the west
edge), each 0.032 um wide, the layers' minimum width. Signal pins stay on M5
and M4.

Run ``rss5`` took the netlist of ``rss4`` through the whole flow with only
this change, in about five minutes at eight threads:

.. list-table::
   :header-rows: 1

   * - Check
     - ``rss4``
     - ``rss5``
   * - trunk nets below M6 beyond pin access
     - 1 of 2,034
     - 0 of 1,802
   * - routed utilization
     - 56.7%
     - 56.5%
   * - transitions over the limits (own check)
     - 0
     - 0
   * - SRAM clock arrivals, late (own check)
     - not measured
     - 240.6 to 258.9 ps, inside the registers' 219.8 to 309.6 ps
   * - sign-off electrical and slack
     - 13 of 13 and 36 of 36 (``rss3``)
     - 13 of 13 and 36 of 36

Sign-off's ``clocks`` check was stopped before it finished on ``rss5``,
because the final layout was due. The views target wrote the SPEF, LEF,
constraints and the slow, fast and typical timing views of ``rss5`` in a
session each, in under a minute apiece.
