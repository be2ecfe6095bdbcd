Release 1.0
===========

Release 1.0 of ``rss`` is commit ``cd43365`` of ``main``; this record was
added by commit ``8c339b8``. No tag marks it in the repository. It is
signed off: the ``make signoff`` of a clean checkout of that commit gave
``SIGNOFF PASS`` with every own check passing (run ``rss10``), and
``signoff run signoff/rss.toml --release`` on the same build gave
``SIGNOFF PASS`` (run ``rss10r``). The layout that it releases is the final
layout of the closure work (``runs/rss8_signoff.rst``): runs ``rss8``,
``rss9`` and ``rss10`` built the same DEF from clean checkouts.

Sign-off of the release commit: ``cd43365``
-------------------------------------------

Run ``rss10`` is ``make signoff SIGNOFF_JOBS=6`` in a clean checkout of
``cd43365``, with ``build/`` linked to an empty folder: synthesis, every
layout stage, the views, the whole sign-off and the own checks, with no
flags. ``signoff/pending`` is empty at that commit, and ``record`` compared
all 20 main figures with ``runs/signoff.csv``.

::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS rss: 29 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults

  pass  utilization 56.6% (goal 56%, within 2 points)
  pass  SLVT share 0.1% of 205825 instances (at most 35%)
  pass  transition limits: 0 pins over
  pass  clock clk skew 36.0 ps at 28850 registers, insertion 308.6 to 344.6 ps, no derates (at most 60 ps)
  pass  clock hclk skew 5.6 ps at 101 registers, insertion 109.1 to 114.7 ps, no derates (at most 60 ps)
  pass  SRAM clock arrivals 350.1 to 374.2 ps in the registers' span of 343.8 to 384.4 ps (late, rising); outside: none
  check: routed design passes
  pass  clock trunks below M6 only for pin access: 1863 nets
  SCAN SHIFT PASS: 9 chains, 1424 clock gates on their test enable
  RESET X PASS

Run ``rss10r`` is ``signoff run signoff/rss.toml --release --out
build/signoff/rss_release -j 6`` on the build of ``rss10``, right after it.
The release bars found nothing open:

::

  PASS  record       22 of 22 items passed, 0 s
  figures: ... power_mw=62.499 period_ns=1.176 setup_slack_ns=0.041094
           hold_slack_ns=0.014297 timed_endpoints=1.2028e+05 exceptions=10 ...
  SIGNOFF PASS rss: 29 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults

Each check that printed N/A, with its reason, is listed in
``runs/rss8_signoff.rst``. The flow and views took 6 minutes, the sign-off of
``rss10`` 56 minutes, its own checks 7 minutes, and the sign-off of
``rss10r`` 65 minutes.

Earlier candidate: ``6f16699`` (run ``rss8``)
---------------------------------------------

``make signoff`` was run in a clean checkout of ``6f16699`` with
``SIGNOFF_FLAGS=--release``, so its sign-off is ``signoff run
signoff/rss.toml --release``, and one whole run gave both verdicts.
``signoff/pending`` is empty at that commit, and the configuration lists no
extra bench and no planted fault, the entries that a release run treats
differently.

::

  SIGNOFF FAIL rss (not signed off): 28 passed; failed: record; not applicable:
        frozen, antenna, rebuilt, levels, faults

  FAIL  record       10 of 11 items passed
        fail listed: 11 figures are not in runs/signoff.csv (--record writes them)

The own checks of ``make signoff`` passed on that build: the routed-design
check, the scan shift through all nine chains and the four-state reset.
The failure is not a fault of the sign-off command: the record at
``6f16699`` had been written by a run with ``--only`` the layout and timing
checks, so the bench, constraint and exception figures were missing. The
nine figures it held lay within 2% of the release run's. That commit is not
the release.

Record written: ``bd49fbf`` (run ``rss9``)
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``bd49fbf``
gave ``SIGNOFF PASS rss: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and its own checks passed. It wrote the
20 main figures, committed in ``runs/signoff.csv`` by ``030d4b4``; the
release commit holds them.

What the release holds
----------------------

The views that ``make views`` builds from the final database of a clean
checkout of the release commit, in ``build/rss/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rss.gds``, ``rss.v``
     - the final layout and its netlist
   * - ``rss.lef``
     - abstract that blocks M1 to M9, with the VDD and VSS pins on M9
   * - ``rss_slow.lib``, ``rss_fast.lib``, ``rss_typical.lib``
     - timing models at SS 0.63 V 100 C aged, FF fresh and TT, each from a
       session of its own
   * - ``rss.spef``
     - parasitics of the final layout
   * - ``rss_func.sdc``, ``rss_shift.sdc``
     - constraints of both modes that name no file outside the folder
   * - ``grade.tcl``
     - the grade set-up script

``doc/integration.rst`` tells how the chip team applies them, and
``runs/views_check.rst`` compares the slow model with the routed block.

Open items
----------

- DRC ran on 114 of the die's 570 windows, as sign-off samples them. With
  55 more draws of the release GDS (runs ``rss10d``, ``rss12d``,
  ``rss13d`` and ``rss17d``, ``runs/drc_coverage.rst``), all passing, 566
  windows are checked by sign-off and clean. The other four were picked by
  none of the seeds 0 to 296; they stay open in ``signoff/pending`` as a
  ``tool:`` row, and the flow's ASAP7 deck run on them by the own check
  ``make drc-rest`` found no marker that sign-off judges. Every window of the
  release GDS has so been checked once, 566 of them by sign-off. No marker was found, so there is no
  release 1.0.1.
- 87 of the 87,749 compare points of the ``rtl`` check rest on random
  simulation rather than a proof.
- SRAM paths, power and IR drop rest on the SRAM's typical-only views.
- Found later, with the 64-rack derivative: the workload's local enqueue of
  1.000 per cycle holds for seed 1, which sign-off runs, but 29 of seeds 1
  to 100 read below 1.0 (lowest 0.985). The stalls come from the enqueue
  crossbar's six-entry local buffers (specification, section Enqueue
  crossbar at 64 racks). The release is not changed.
- Found later, in steady state: the release 1.1 function was run at 48
  racks with the sustained runs of the ``rss64`` testbench
  (``tests/cases/release11_sustained.patch`` and ``make sustain48-seeds`` at
  commit ``48e379d``).
  With neighbors at the rated load, 19 of seeds 1 to 100 stall local
  enqueue for one to twelve cycles over 32 slots (lowest 0.994, seed 1
  reads 1.000; relay enqueue 1.067 to 1.160, dequeue 2.080 to 2.176), through
  the same crossbar buffers. With saturated neighbors the steady state
  reads local 0.754 to 0.839, relay 1.585 to 1.635 and dequeue 2.332 to
  2.430 per cycle, below the bounds derived from the schedule, the queue
  depths, the dequeue order and the bank port (1.0, 1.888 and 2.888): link
  credits wait behind relay words held at the receive ports (specification,
  section Sustained throughput at 64 racks). The release is not changed.
- Found later, by verification at the ports: exchange latency exceeds 12
  cycles when the neighbors' offers arrive early (the run ``early_offers``
  of commit ``a514955`` read 14 cycles on the release 1.1 RTL with a lead of
  4, and 20 with the largest lead of 15), because the first offer word
  leaves in ``P+12``;
  after a disable the second slot can read a stale reservation table; and
  offer words and link credits kept while no slot runs count in the first
  slot after the enable, which can send a delivery-class descriptor without
  a link credit. The routed-design check did not list the clock nets into
  clock-gate inputs as trunks, so their layers were not checked.
  Release 1.2 repairs all four (``doc/design_review.rst``, R7-1 to R7-4).
  The release is not changed.
