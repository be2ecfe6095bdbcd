Release 1.1
===========

Release 1.1 of ``rss`` is commit ``56a2ff4`` of ``main``: release 1.0 with
the ``UPLINK_OFF`` register, made as an ECO on the routed release 1.0
database (``runs/eco_uplink_off.rst``). No tag marks it in the repository.
It is signed off: one ``make signoff`` of a clean checkout of that commit
(run ``rss11``) gave ``SIGNOFF PASS`` for release 1.0 and, with the release
bars, for release 1.1, and every own check of both layouts passed.

Run ``rss11``
-------------

Run ``rss11`` is ``make signoff SIGNOFF_JOBS=8 ECO_SIGNOFF_FLAGS=--release``
in a clean checkout of ``56a2ff4``, with ``build/`` linked to an empty
folder. It built release 1.0 (synthesis, every layout stage, the views), the
patched copy, its reference netlist and the change logic, the release 1.1
layout and its views, then ran the whole sign-off of ``signoff/rss.toml``,
the own checks of release 1.0, the whole sign-off of ``signoff/rss_eco.toml``
with the release bars, and the own checks of release 1.1. Both DEF files
have the hashes of ``rss10`` (``c373c70146325f40``) and ``eco4``
(``a25d67af78feb919``).

Release 1.0, ``signoff/rss.toml``:

::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS rss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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

Release 1.1, ``signoff/rss_eco.toml --release``:

::

  PASS  frozen       7 of 7 items passed, 621 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS rss_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  pass  utilization 56.7% (goal 56%, within 2 points)
  pass  SLVT share 0.1% of 206233 instances (at most 35%)
  pass  transition limits: 0 pins over
  pass  clock clk skew 36.2 ps at 28872 registers, insertion 308.6 to 344.9 ps, no derates (at most 60 ps)
  pass  clock hclk skew 5.6 ps at 101 registers, insertion 109.2 to 114.8 ps, no derates (at most 60 ps)
  pass  SRAM clock arrivals 350.1 to 374.2 ps in the registers' span of 343.8 to 384.6 ps (late, rising); outside: none
  check: routed design passes
  pass  clock trunks below M6 only for pin access: 1863 nets
  SCAN SHIFT PASS: 9 chains, 1424 clock gates on their test enable
  RESET X PASS
  pass  rss.lef equals release 1.0's
  pass  rss_func.sdc equals release 1.0's but for the reference register of the mean clock arrival
  pass  rss_shift.sdc equals release 1.0's but for the reference register of the mean clock arrival

``record`` compared all 21 figures of ``eco4`` in ``runs/signoff.csv``
within 2%. The release bars found nothing open (``signoff/pending`` is
empty). ``make`` returned 0 after 121 minutes.

What the release holds
----------------------

``make eco-views`` writes the views of release 1.1 to ``build/eco/views/``,
as ``make views`` does for release 1.0: ``rss.gds`` and ``rss.v``, the
abstract ``rss.lef``, ``rss.spef``, the Liberty models at SS aged, FF fresh
and TT, each from a session of its own, the constraints of both modes and
``grade.tcl``. The abstract equals release 1.0's, and the constraints of
both modes differ only in the register that they name as the mean clock
arrival, whose mean is unchanged (``doc/integration.rst``, Release 1.1).

Open items
----------

- DRC ran on 114 of the die's 570 windows of the release 1.1 GDS, as
  sign-off samples them.
- 80 of the 87,815 compare points of the ``rtl`` check rest on random
  simulation rather than a proof (``grant.pend_dec``).
- The exact cycle in which a write reaches ``UPLINK_OFF`` is checked only
  with the bench's optional internal probe.
- SRAM paths, power and IR drop rest on the SRAM's typical-only views.
- Found later, with the 64-rack derivative: the workload's local enqueue of
  1.000 per cycle holds for seed 1, which sign-off runs, but 29 of seeds 1
  to 100 read below 1.0 (lowest 0.985). The stalls come from the enqueue
  crossbar's six-entry local buffers (specification, section Enqueue
  crossbar at 64 racks). The release is not changed.
- The bound of 0.98 on local enqueue in ``workload_off`` has no basis in the
  queue depths, which give 1.000 at both sizes, and its stated reason (local
  queues of the racks behind the uplink running full) is wrong: the stalls
  come from the crossbar's local buffers (specification, section Local
  enqueue with one uplink out of service). Over 200 draws at 48 racks the
  lowest figure was 0.987. The 0.996 that sign-off read came from the
  baseline run of its mutants check, where the bench's buffer-manager and
  fabric models draw from one random state in another order. The release
  1.1 bench keeps 0.98.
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
