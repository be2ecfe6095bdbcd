Whole sign-off of the frozen RTL
================================

Run ``rss6`` is ``make signoff`` in a clean checkout of commit ``5a7d946``
(RTL frozen at ``1c055e0``), with ``build/`` linked to an empty folder. It
synthesized the RTL, took it through every layout stage to the GDS, wrote the
hand-off views, ran the whole sign-off of ``signoff/rss.toml`` at four jobs,
and then the project's own checks. The run took 162 minutes, of which the
flow and the views took about 15.

::

  PASS  lock, design, size, structure, placement, grid, crossings, macros,
        equiv, coverage, lvs, bench, electrical, parasitics, power, slack,
        corners, ir, rtl, gatesim, routing, exceptions, constrained, clocks,
        sdc, goals
  OPEN  mutants      the bench does not build: mutated.v:43837:12: syntax error
  FAIL  drc          3 of 5 items passed
        fail rule/M7.W.2: 51 of 'Max. horizontal width of M7 : 640nm'
        fail rule/V0.M1.AUX.3: 5 of 'V0 must exactly be the same width as M1
             along the direction perpendicular to the M1 length'
        note: the deck ran on 114 of the die's 570 windows
  ERROR record       runs/signoff.csv has no row for rss
  SIGNOFF FAIL rss (not signed off): 26 passed; failed: drc, record; open: mutants

The project's own checks then passed: utilization 56.6%, SLVT 0.1% of
205,847 instances, no transition over its limit, SRAM clocks at 229.0 to
255.0 ps inside the registers' 227.0 to 296.2 ps, all 1,863 clock trunk nets
on M6 and M7 beyond pin access, every scan chain shifting (3,605 or 3,606
flops on ``clk``, 101 on ``hclk``), and no control output unknown after
reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS aged, ``func`` and ``shift``
     - +39.4 ps and +163.8 ps
   * - hold slack, worst corner (FF)
     - +14.8 ps
   * - power on the workload
     - 62.5 mW, of which 35.7 mW is reported for the SRAMs and 1.09 mW is
       leakage
   * - static IR drop
     - 0.91% (6.35 mV)
   * - cell area, utilization
     - 26,319 um2, 56.55%
   * - wire length, vias
     - 964 mm, 1,550,947
   * - line and branch coverage
     - 98.2%, 96.9%

DRC
---

The 51 ``M7.W.2`` markers lie over the SRAMs, in pairs 0.768 um apart, each
an edge 8.81 um long. The SRAMs' M4 supply stripes and the M8 straps of the
bank grid run side by side, so the power grid generator filled their whole
overlap with one via stack, and the M7 pad of each stack was 8.81 um wide
across a vertical layer whose bound is 640 nm. The bank grid's M4 to M8
connection now has four columns at most, which makes the widest M5 or M7 pad
374 nm. Layout ``rss7`` carries that fix.

The five ``V0.M1.AUX.3`` markers are 18 nm squares at standard cell pins,
where a routed M1 wire meets the cell's V0 at another width. Their cause in
the router's pin access has not been found, and they stay pending.

The deck runs on a sample of 114 windows of the 570 that cover the die, so
markers outside them are not known.

Mutants and record
------------------

Sign-off's mutant check cannot build the mutated netlist that it writes for
the grant unit, whatever the seed, and stands as a ``tool:`` row in
``signoff/pending``. The stand-in, ``signoff/rss_mutants.toml`` with the grant
unit kept free of mutants, catches 28 of 30 and 18 of 20. ``record`` failed
because no ``runs/signoff.csv`` existed yet. The next whole run writes it.

The bench of this checkout lacks the mutant-driven checks that were added
after it, so bench, coverage and gatesim passed on the earlier bench.

Layout rss7
-----------

``rss7`` is ``rss6`` with the bank grid's M4 to M8 stacks four cuts wide. Its
sign-off with ``--only`` the layout and timing checks and ``--record`` passed
size, placement, grid, LVS, macros, electrical, parasitics, slack, corners,
power, IR and routing, and left DRC open on the five V0 markers alone:

::

  PASS  slack        36 of 36 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/V0.M1.AUX.3: 5 of 'V0 must exactly be the same width as M1 ...'
  figures: cell_area_um2=26327 power_mw=62.479 setup_slack_ns=0.038652 hold_slack_ns=0.014694

``goals`` failed in that run only because the bench was not in it. A second
run of lock, design, bench, coverage and goals on the same checkout passed all
five, with the bench that holds the mutant-driven checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rss6``
     - ``rss7``
   * - DRC markers judged (sampled windows)
     - 56
     - 5
   * - setup slack, SS aged
     - +39.4 ps
     - +38.7 ps
   * - hold slack
     - +14.8 ps
     - +14.7 ps
   * - IR drop
     - 0.91%
     - 1.13%
   * - cell area
     - 26,319 um2
     - 26,328 um2
