Final RTL to GDS
================

The final RTL (48 racks, 121,606 cells, 28,943 registers) went through the
whole flow four times. Run ``rss`` sized the outline for 26,000 um2 of
routed cells with the estimate of 24,900 and landed at 58.2% routed
utilization. The partial sign-off of that layout (``--only`` every layout,
timing and logic check but rtl, and no bench, gatesim, coverage or mutants)
gave:

::

  PASS  size, placement, structure, grid, crossings, equiv, macros, power,
        parasitics, corners, ir, routing
  PASS  slack        36 of 36 items passed
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 14971 pins over; worst queue[7].bank.gate.gate/SE 0.2693 ns (at most 0.08)
  ir: worst drop 6.32 mV on VDD and 6.29 mV on VSS, 0.90% of the supply

Setup and hold now hold at SS aged and FF fresh in both modes, after the FF
corner joined the hold repair. The transition misses are the scan enable's
tree: the timer skips the slew of a net held by case analysis, and scan_en
is held in both modes, so neither repair nor the project's own check saw it,
while sign-off does. The clock-tree and routing stages now repair with the
case lifted, and the project's check lifts it too. It then reported 14,611
misses on ``rss2`` and none on ``rss3``.

Sign-off of ``rss3`` with ``--only electrical,slack,clocks`` then gave:

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed

``rss2`` grew the outline to 26,000 um2 and landed at 56.3%. ``rss3`` carried
the slew fix and ended routing with one V5 cut-spacing marker. The ECO stage
reads the router's markers, takes out the wires of those nets and routes them
again with the rest held, and ``rss4`` is ``rss3`` after it, with no marker.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rss``
     - ``rss2``
     - ``rss4``
   * - routed utilization
     - 58.2%
     - 56.3%
     - 56.7%
   * - transitions over the limits (own check)
     - not run with the case lifted
     - 14,611
     - 0
   * - router markers
     - 0
     - 0
     - 0
   * - trunk nets below M6 beyond pin access
     - not run
     - 1 (``clk`` at its M5 pin)
     - 1 (``clk`` at its M5 pin)

LVS of ``rss`` failed before tracing any net, because the GDS was wrong:

::

  FAIL  lvs          0 of 3 items passed
        fail gds/wires: 10134828 wires, vias or pins of the database are missing from the GDS
        fail gds/cells: 805008 cells differ between the GDS and the database

The stream script had set the DEF reader's database unit to the DEF's 1 nm,
while the kit's cell layouts and the technology use 0.25 nm, so the cells and
wires landed at the wrong scale. The script now keeps the technology's unit,
and the ``rss4`` GDS spans the die (0 to 292.032 by 185.760 um).

Not run on ``rss4``: sign-off as a whole, and with it DRC, LVS, the bench on
the netlists, coverage and mutants.
