Release 1.2
===========

Release 1.2 of ``rss`` is the release 1.1 function with three repairs of the
slot exchange and with every clock trunk net routed on M6 and M7
(``doc/design_review.rst``, R7-1 to R7-4). Unlike release 1.1 it is not an
ECO: synthesis and every layout stage ran anew from ``rtl/``, with the
scripts and outline of release 1.0, in run ``rss18``. The same RTL at 64
racks was laid out as ``rss64`` in run ``r64f``.

Repairs and their runs
----------------------

Each repair has a testbench run that fails on the RTL without it and passes
with it, at 48 and at 64 racks. The runs joined three of sign-off's twelve
bench runs of each level.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Without the repair
     - With it
   * - first offer word in ``P+12``, exchange latency over 12 with early
       offers
     - ``early_offers``
     - latency 14 cycles at a lead of 4, 20 at 15 (48 racks)
     - at most 12, counted from the later of the last offer and ``P``
   * - stale reservation table in the second slot after the enable
     - ``reenable_grants``
     - grants below the exact rule (110 errors at 48 racks, 140 at 64)
     - every grant exact in the first two slots, for 1 to ``D`` ignored
       pulses
   * - offers kept while no slot runs
     - ``kept_offers``
     - ``CNT_MISSING`` 3 for 8 missing words
     - 8 counted
   * - link credits kept while no slot runs
     - ``kept_credits``
     - descriptors to neighbors without a link credit
     - none sent

The trunk check's bad input, ``make check-routed-gates-bad`` (the layout
routed again from its clock tree without the router's per-net setting),
fails with 210 of 2,144 trunk nets below M6 beyond pin access.

Run rss18
---------

``make final finish views`` of the sources and flow of commit ``a9c3a8a``, then
``signoff run signoff/rss.toml --record -j 4``: 139 minutes, memory in use
on the machine at most 36.8 GB of 47 (with other jobs beside it), the
sign-off process at most 22.9 GB. The DEF has the SHA-256
``98fea2e60ebace60``. A clean checkout of commit ``76d6769`` (run from an
empty ``build/``) built the same DEF in 11 minutes.

::

  PASS  lock, design, size, placement, structure, crossings, grid,
        coverage, lvs, macros, equiv, bench, electrical, parasitics,
        slack, corners, rtl, power, ir, gatesim, routing, exceptions,
        constrained, clocks, sdc, drc, mutants, goals
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  pass  utilization 56.7% (goal 56%, within 2 points)
  pass  SLVT share 0.1% of 207018 instances (at most 35%)
  pass  transition limits: 0 pins over
  pass  clock clk skew 35.8 ps at 28879 registers, insertion 375.6 to 411.4 ps, no derates (at most 60 ps)
  pass  clock hclk skew 8.2 ps at 101 registers, insertion 109.0 to 117.2 ps, no derates (at most 60 ps)
  pass  SRAM clock arrivals 428.1 to 443.4 ps in the registers' span of 418.5 to 458.2 ps (late, rising); outside: none
  pass  clock trunks below M6 only for pin access: 2144 nets
  SCAN SHIFT PASS: 9 chains, 1422 clock gates on their test enable
  RESET X PASS

.. list-table:: Release 1.0 (``rss8``) against release 1.2 (``rss18``)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.2
   * - Setup at SS aged, ``func``, ``shift``
     - +41.1 ps, +164.5 ps
     - +14.4 ps, +173.9 ps
   * - Hold, worst corner (FF fresh), and at SS aged
     - +14.3 ps, +28.0 ps
     - +12.5 ps, +32.8 ps
   * - Mean ``clk`` arrival at SS, TT, FF
     - 335, 240, 192 ps
     - 394, 281, 224 ps
   * - Clock skew (sign-off), ports' registers from the mean
     - 39 ps, 23 ps
     - 31 ps, 13 ps
   * - Synthesized cells, registers
     - 121,893, 28,943
     - 122,009, 28,972
   * - Routed utilization
     - 56.6%
     - 56.7%
   * - Local, relay, dequeue per cycle, exchange latency (``workload``)
     - 1.000, 1.542, 2.173, 10 cycles
     - 1.000, 1.625, 2.434, 4 cycles
   * - Power on the workload, of which SRAMs and clock, leakage (TT)
     - 62.50 mW, 35.70 mW
     - 62.93 mW, 35.69 mW, 9.76 mW, 1.09 mW
   * - Static IR drop
     - 1.134%
     - 1.134% (7.94 mV)
   * - Coverage, mutants
     - 98.3% lines, 97.0% branches; 30 of 30, 20 of 20
     - 98.3% lines, 97.1% branches; 30 of 30, 20 of 20
   * - DRC, LVS
     - 0 in 114 windows; 7 of 7
     - 0 in 114 windows; 7 of 7

The setup slack fell by 27 ps. The clock tree keeps each wire within 50 um
(``flow/cts.tcl``), so the core tree is about 55 ps longer, and the 5% OCV
and 7% aging derates on the uncommon part of the longer clock paths take
part of the margin.

The views check (``make views-check``) gives the slow model within 4.6 ps
of the routed block (``dlv_desc[38]`` setup, pessimistic), and the abstract
``rss.lef`` equals the one built at commit ``cd43365``.

Run r64f
--------

``make rss64-layout rss64-views`` of the same RTL at 64 racks built the DEF
``315c1308258b2532``, at 56.3% routed utilization, with every own check
passing:

::

  pass  utilization 56.3% (goal 56%, within 2 points)
  pass  SLVT share 0.1% of 246035 instances (at most 35%)
  pass  transition limits: 0 pins over
  pass  clock clk skew 38.5 ps at 33835 registers, insertion 381.1 to 419.5 ps, no derates (at most 60 ps)
  pass  clock hclk skew 4.9 ps at 101 registers, insertion 114.8 to 119.7 ps, no derates (at most 60 ps)
  pass  SRAM clock arrivals 430.7 to 449.0 ps in the registers' span of 425.2 to 467.8 ps (late, rising); outside: none
  pass  clock trunks below M6 only for pin access: 2441 nets
  SCAN SHIFT PASS: 9 chains, 1586 clock gates on their test enable
  RESET X PASS

Its whole sign-off, ``signoff run signoff/rss64.toml --record --out
build/signoff/rss64 -j 4`` on the same build (``make rss64-layout
rss64-views`` found every stage up to date, DEF ``315c1308258b2532``), ran
alone on the machine for 194 minutes. Memory in use read 20 to 30 GB of 47
in samples taken every 10 to 30 minutes; the peak was not measured.

::

  PASS  lock, size, design, structure, placement, crossings, grid, bench,
        coverage, equiv, macros, lvs, electrical, parasitics, slack,
        corners, power, rtl, ir, gatesim, drc, mutants, exceptions,
        constrained, clocks, sdc, routing, goals
  N/A   record       28 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rss64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass mutants:all  100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
  pass mutants:control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
  note: survivor 98 (control): rss_grant.v:714: 'reserved0[d] <= next_reserved0[d]' stuck at 1, in the logic of grant.reserved0
  note: the deck ran on 135 of the die's 672 windows; --seed draws others

The survivor is the one of the first pass of ``rss64``: entry 52 of
``reserved0`` loads its next value during a core reset instead of clearing.
``make rss64-mutant98`` proved on this RTL that it changes no output of the
grant engine (65 s), and ``make rss64-mutant98-bad`` failed that proof, as
it must (``tests/README.rst``).

.. list-table:: ``r64d`` (frozen RTL, sign-off ``r64d``; power, drop and workload of ``r64e``) against ``r64f`` (release 1.2 RTL)
   :header-rows: 1

   * - Figure
     - ``r64d``
     - ``r64f``
   * - Setup at SS aged, ``func``, ``shift``
     - +16.2 ps, +88.2 ps
     - +25.4 ps, +130.1 ps
   * - Hold, worst corner (FF fresh), and at SS aged
     - +14.4 ps, +30.1 ps
     - +10.3 ps, +24.7 ps
   * - Mean ``clk`` arrival at SS, TT, FF
     - 343, 246, 198 ps
     - 400, 285, 228 ps
   * - Clock skew (sign-off), ports' registers from the mean
     - 33 ps, 13 ps
     - 37 ps, 16 ps
   * - Synthesized cells (sign-off's count)
     - 145,091
     - 145,014
   * - Cell area, routed utilization
     - 31,063.8 um2, 55.8%
     - 31,360.4 um2, 56.3%
   * - Power on the workload at TT, SRAMs, leakage
     - 68.49 mW, 35.70 mW, 1.10 mW
     - 69.58 mW, 35.70 mW, 1.11 mW
   * - Static drop, worst rail
     - 1.129% (7.90 mV)
     - 1.129% (7.91 mV)
   * - Coverage, mutants
     - 98.3% lines, 97.0% branches; 30 of 30, 19 of 20 (checks run again
       after the bench's repair, ``runs/rss64_first_pass.rst``)
     - 98.3% lines, 97.1% branches; 30 of 30, 19 of 20
   * - DRC, LVS
     - 0 in 135 windows; 7 of 7
     - 0 in 135 windows; 7 of 7
   * - Workload: local, relay, dequeue per cycle, latency
     - 1.000, 1.126, 2.137, 10 cycles
     - 1.000, 1.154, 2.164, 4 cycles

The worst setup path in ``func`` runs from ``up_tx_ready[6]`` to a clock
gate's enable at every corner. The worst hold path, at FF, is a scan path
(``enqueue.order[17]`` to the scan input of ``enqueue.relay_age[9]``). The
views check (``make rss64-views-check``) gives the slow model within 4.3 ps
of the routed block (``dlv_uplink[0]`` setup, pessimistic). The figures of
``r64f`` replace those of ``r64d`` in the integration notes (section Figures
of rss64), and its row of ``runs/signoff.csv`` replaces that of ``r64e``.

Not done or open
----------------

- No ``signoff run signoff/rss.toml --release`` was made on ``rss18``: its
  whole sign-off took 139 minutes, and the machine's time went to the whole
  sign-off of ``rss64``. ``signoff/pending`` holds no row of ``rss``, so the
  release bars add nothing that ``rss18`` did not check but the comparison
  of its figures with ``runs/signoff.csv``, which ``rss18`` wrote.
- DRC ran on the 114 windows of sign-off's default draw of the release 1.2
  GDS, of 570. No more draws were made.
- The testbench of ``rss`` keeps the bound of 0.98 on ``workload_off``.
  At the rated load in steady state 24 of 100 seeds stall local enqueue at
  the six-entry crossbar buffers, and saturated traffic misses its derived
  bounds (README, Weaknesses of release 1.2).
- No run with the release bars (``--release``) was made on ``r64f``
  either: its whole sign-off took 194 minutes.
- Local CI (``.ci/run`` from a clean worktree with an empty ``HOME``) passed
  its 18 steps at ``12e33d9`` in 1,737 s, and at ``cfab8f3``, whose test
  script runs the two levels side by side, in 897 s.
