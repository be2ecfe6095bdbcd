rss64: first pass, RTL freeze and outline
=========================================

``rss64`` is the release 1.1 function at 64 racks, a level of its own
(specification, section Derivative rss64). ``rss64/rss64.mk`` copies the
release 1.1 sources, applies ``rss64/rtl.patch``, ``rss64/tb.patch`` and
``rss64/sim.patch``, and runs the flow's stages in ``build/rss64`` with the
settings of ``rss64/settings.tcl``. Every run below used the grade's clock of
1.176 ns with every derate, uncertainty and transition limit from the first
stage. On this machine a run from synthesis to GDS took about four and a half
minutes with eight threads.

First pass (r64a)
-----------------

The first synthesis of the release 1.1 function at 64 racks gave 140,389
cells, 32,633 of them registers, and 23,022.6 um2, under the ceiling of
150,000. The die came from the plan's estimate of 31,600 um2 of routed cells:
320.976 x 200.880 um.

At placement the worst path of ``clk`` was +8.2 ps, from an event flag of
uplink 7 on the east side to the statistics counters of the register block
beside the AHB pins on the west. The grant engine's worst input path was
+80.7 ps, inside the engine (``grant.cand`` to ``grant.ofr_sel``), so neither
the floorplan nor the RTL changed for the wider die.

::

  registers.count_control[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1099.2 1091.0    8.2 (MET)
  registers.count_control[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  1100.1 1085.5   14.6 (MET)
  uplink[7].slice.link_credit[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1100.6 1076.7 23.9 (MET)
  grant.cand[1]$_SDFFE_PP0P_/QN -> grant.cand[0]$_SDFFE_PP0P_/D   80.7

Global routing had no overflow, with M4 the fullest layer at 23.2% and M6
at 22.2%. The router ended with no violation. The routed design held
30,194.1 um2 of cells, 53.7% of the core, and the routed check failed on
that and on the ``hclk`` root net, which ran 3.0 um below M6 for its two
pins. SLVT was 0.1% of 237,229 instances, no pin was over its transition
limit, and the core clock's skew was 28.6 ps.

Its whole sign-off was stopped after 35 minutes, because a picture of the
same build folder, asked for after the settings had changed, redid every
stage under the running check, so the run read two layouts. The checks that
had ended showed the workload at 0.988 and ``structure`` failing on the 24
unread uplink bits that ``rss``'s configuration lists, which 64 racks read
(eight offer rows). ``signoff/rss64.toml`` leaves them out since.

Outline from r64a, and its sign-off (r64b)
------------------------------------------

The settings then held 30,200 um2, which gives a die of 314.928 x 196.560
um. Run ``r64b`` routed there at 56.2% with the same RTL. Its whole
sign-off took 63 minutes with ``-j 4`` and the machine's memory in use
peaked at 38.6 GB of 47.

::

  PASS  lock, size, placement, structure, grid, design, crossings, equiv,
        lvs, macros, electrical, parasitics, slack, corners, rtl, drc,
        exceptions, constrained, clocks, sdc, routing, goals
  FAIL  bench        14 of 16 items passed
        fail run/test=workload: ERROR cycle 1604: local enqueue 0.988 per cycle, goal 1.0
        fail run/test=offers,reservation: BENCH FAIL 4 errors
  ERROR power, ir, coverage, mutants (the workload run does not pass)
  FAIL  gatesim      20 of 24 items passed
  ERROR record       runs/signoff.csv has no row for rss64
  SIGNOFF FAIL rss64 (not signed off): 22 passed

Setup was +33.9 ps at SS in ``func`` and +145.1 ps in ``shift``, hold +13.2
ps at FF, and DRC found no violation in 128 of the die's 640 windows.

Bench and RTL at 64 racks
-------------------------

In the 12 stalled cycles of the workload's window ``enq_full`` was clear and
the destination's local queue held 1 to 4 descriptors. The enqueue
crossbar's six-entry local buffer of one bank was full while the relay words
of eight neighbors held that bank's write port. Over seeds 1 to 100, 45 read
below 1.0 (lowest 0.965); at 48 racks the release 1.1 bench gives 29 (lowest
0.985). ``rss64/rtl.patch`` gives the derivative's buffers ten entries, with
which none of the 100 seeds reads below 1.0. The bench at 64 racks needed
three changes of its own (specification, section Testbench at 64 racks), and
a fourth after the sign-off of ``r64d`` (below).
The ``offers,reservation`` failure was the reservation run's credit rounds,
which queued more backlog than a 100-cycle slot can enqueue at 64 racks.

Frozen RTL (r64c, r64d)
-----------------------

Synthesis of the changed RTL gave 145,099 cells, 33,921 of them registers,
and 23,677.9 um2. At the outline of ``r64b`` (run ``r64c``) placement
missed by 19.5 ps, from ``queue[5].bank.rdrop_valid`` to
``registers.count_relay_drop[8]`` across the die, and the tree and repair
met it (+1.5 ps after the tree, +12.4 ps at global route). The routed design
held 31,194.1 um2, 57.6%.

The settings now hold 31,200 um2, which gives a die of 317.088 x 200.880 um
(63,697 um2, 1.58:1) and a core of 312.768 x 196.560 um. Run ``r64d``
routed there at 55.8% (31,063.8 um2 of cells), with no overflow and no
router violation. The RTL freeze of ``rss64`` is declared on the RTL of
commit ``10859bb``, and this outline is the one for its locked limits.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Die (um)
     - Cells routed (um2)
     - Utilization
     - Worst setup at placement (ps)
   * - r64a
     - release 1.1 at 64 racks
     - 320.976 x 200.880
     - 30,194.1
     - 53.7%
     - +8.2
   * - r64b
     - as r64a
     - 314.928 x 196.560
     - 30,336.4
     - 56.2%
     - +6.1
   * - r64c
     - frozen
     - 314.928 x 196.560
     - 31,194.1
     - 57.6%
     - -19.5
   * - r64d
     - frozen
     - 317.088 x 200.880
     - 31,063.8
     - 55.8%
     - +20.4

The own checks on ``r64d`` passed: utilization 55.8%, SLVT 0.1% of 242,967
instances, no pin over its transition limit, core clock skew 33.2 ps with
323.5 to 356.7 ps of insertion, fabric clock skew 7.9 ps, the SRAM clocks
inside the registers' span, all 2,017 clock trunk nets on M6 and M7 beyond
pin access, the floorplan and scan targets (33,921 of 33,921 scan flops in
nine chains), the four-state reset, and the scan shift through all nine
chains. The scan shift first failed on chain 2, which read constant ones:
the bench forced the enable pin of every clock gate low, which forces the
whole net, and here the inverted output of one chain flop also feeds three
gates' enables. The bench now holds each gate's latch to its test enable,
and still finds a broken chain and a lost test enable on both levels. The
placed netlist is equal to the RTL (equivalence, 50 s on ``r64b``'s), and
the slow model of the views (``make rss64-views``, 41 s) differs from the
routed block by at most -4.9 ps (``dlv_desc[4]`` setup; -3.9 ps on
``r64b``). The DEF of ``r64d`` has the SHA-256 ``fd209235469f3ac9``.

A clean checkout of commit ``ff542cd`` with an empty ``build/`` built the
same ``rss64`` DEF (``fd209235469f3ac9``) with ``make rss64-layout`` (8.4
minutes with both releases), passed ``make released`` (both releases'
netlists and DEF files at their released SHA-256) and ``make
rss64-checks``.

Sign-off of r64d
----------------

The whole sign-off of ``r64d`` (``signoff run signoff/rss64.toml --out
build/signoff/rss64 -j 4``) took 75 minutes, and the machine's memory in use
peaked at 35.6 GB of 47.

::

  PASS  lock, size, placement, structure, grid, design, equiv, macros,
        bench, crossings, lvs, coverage, rtl, electrical, parasitics,
        slack, corners, power, ir, gatesim, exceptions, constrained,
        clocks, sdc, drc, routing, mutants, goals
  PASS  drc          3 of 3 items passed
        note: the deck ran on 135 of the die's 672 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
        pass mutants:all  93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
        pass mutants:control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  ERROR record       runs/signoff.csv has no row for rss64: run once with --record, and commit it
  SIGNOFF FAIL rss64 (not signed off): 28 passed; failed: record

Setup was +16.2 ps at SS in ``func`` and +88.2 ps in ``shift``, hold +14.4
ps at FF and +30.1 ps at SS, power 66.2 mW on the workload with 1.13% (7.9
mV) of IR drop, and coverage 98.3% of lines and 97.0% of branches. The
workload read 1.000 local enqueues, 1.521 relay enqueues and 1.934
dequeues per cycle with an exchange latency of 10 cycles, and
``workload_off`` 1.000, 1.470 and 1.898. The die area goal of 63,697 um2
passed.

``record`` fails because no whole run has written the figures of
``rss64`` yet. They are written once its layout is closed, and the miss
stands in ``signoff/pending``. The mutants check left four survivors: the
inverted bit 0 of bank 2's write destination and bank 4's write slot
stuck closed in the enqueue crossbar, and in the grant engine the
destination compare of ``next_dec`` stuck at 0 and ``reserved0`` stuck at 1.

At 64 racks the relay drops of the ``errors`` run fell in banks 5, 0, 1 and
3, so no drop passed through the write destination of banks 2 and 4, and the
bench ran only as racks 5 and 42, which never meet destination 36 through
uplink 6. The drops now fall in banks 6, 0, 2 and 4 as at 48 racks, and a
second ``errors`` run as rack 14 was added, with ``enq_full`` and
``bank_burst`` joined in one run to stay within the twelve runs that
sign-off's design check allows (a first CI run failed on thirteen). Each of the three mutants, made
by hand in a copy of the RTL, fails the bench in both simulators, and the
unchanged RTL passes every run. Sign-off's bench, coverage and mutants
checks were then run again on the same RTL (``--only
design,bench,coverage,mutants``, 8 minutes):

::

  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
        pass mutants:all  100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
        pass mutants:control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
        note: survivor 98 (control): rss_grant.v:708: 'reserved0[d] <= next_reserved0[d]' stuck at 1, in the logic of grant.reserved0

The one survivor keeps ``reserved0[52]`` through a core reset instead of
clearing it. It is held equivalent by argument, not by a proof: the entry is
read only while ``table_valid0`` of its bank is set, the reset clears that
flag, and the only write that sets it again, a table write of bank 6, also
writes the entry. It stays listed as a survivor.


.. image:: rss64_routed.png
   :width: 600

The picture is the layout of ``r64d``.