rss64 throughput in steady state
================================

The sustained runs were measured again on commit ``a514955``, whose RTL
repairs the slot exchange (commit ``fdbbd5e``). The uplink transmit port now
takes a word in ``P+3``, so the first offer word of a slot leaves in ``P+4``
where it left in ``P+12``, and each uplink gains the 6.89 cycles a slot that
it spent waiting for the offer bus. Every figure below comes from the
project's simulator at 1.176 ns on that commit, seed 1 unless stated, with
the make target named. The bounds of the saturated run and their derivation are
unchanged, except that the port time of a slot now counts one cycle at the
boundary and leaves 36 cycles for descriptors (specification, section
Sustained throughput at 64 racks).

Cause
-----

With the offer bus wait gone the uplinks send more local words. Saturated,
they now take 3.03 direct and 4.69 indirect words per uplink and slot, where
they took 4.69 and 0.53, and local enqueue keeps the offered 1.000 per cycle
in every seed at 64 racks. Relay enqueue and dequeue still miss their
bounds. The delivery-class word at the head of a transmit buffer waits for a
link credit 12.30 cycles per uplink and slot, because the neighbor's
link-credit word waits at ``up_rx`` behind a relay word that the uplink's
full relay buffer cannot take. The relay queues then send 13.90 of their 16
entries a meeting. The local queues of seed 1 get 0.965 descriptors per
cycle against the 1.000 enqueued, and in 17 of 100 seeds the local
occupancy grows by more than the 41.0 that the occupancy check allows.

``make rss64-sustained`` fails, as it must while the saturated run misses:

::

  FIGURE saturated_local_enqueue_per_cycle 1.000
  FIGURE saturated_relay_enqueue_per_cycle 1.727
  FIGURE saturated_dequeue_per_cycle 2.702
  FIGURE saturated_exchange_latency_cycles 4
  ERROR cycle 6212: workload_saturated: local occupancy grows by 56.9 over the window, limit 41.0
  ERROR cycle 6212: saturated relay enqueue 1.727 per cycle, bound 1.899
  ERROR cycle 6212: saturated dequeue 2.702 per cycle, bound 2.899
  BENCH FAIL 3 errors
  cycles per uplink and slot, slots 65 to 96
                     up0     up1     up2     up3     up4     up5     up6     up7    mean
  relay            13.62   13.97   14.00   14.00   13.97   14.00   13.84   13.78   13.90
  offer wait        0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00
  credit wait       6.97    8.25   10.81   11.34   13.38   14.25   16.28   17.09   12.30
  no room          15.47   15.84   19.84   20.59   22.75   23.62   26.19   27.09   21.43
  credit held       1.97    3.97    6.78    7.03    8.94    8.66    9.50   10.97    7.23

``make rss64-seeds SIM_JOBS=4`` passes every seed of ``workload``,
``workload_off`` and ``workload_window`` and fails every seed of
``workload_saturated``:

::

  workload: 100 seeds, 0 failing
  workload_off: 100 seeds, 0 failing
  workload_window: 100 seeds, 0 failing
  workload_saturated: 100 seeds, 100 failing
    saturated_relay_enqueue_per_cycle        lowest     1.690 (seed 50), median     1.721, highest     1.751, below 1.0: 0

At 48 racks (``make sustain48-seeds SIM_JOBS=4``, a copy of ``rtl/`` and
``tb/`` with ``tests/cases/sustained48.patch``) 24 seeds of the rated-load
``workload`` fail on local enqueue (lowest 0.996, seed 14). A monitor top
beside the testbench, run again on those 24 seeds and kept outside the
project, found every stalled cycle in the window behind ``loc_ready`` of the
enqueue crossbar, whose six-entry local buffers ``rss`` keeps, one to nine
cycles a seed. The same monitor found the stalls of saturated local enqueue
at 48 racks in seeds 1 and 9 (4 and 16 cycles) in the same place.

Before and after
----------------

The figures before are those that the specification and this record held
for the RTL before ``fdbbd5e``. They were not measured again.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL before ``fdbbd5e``
     - RTL of ``a514955``
   * - ``workload``, local, relay, dequeue per cycle
     - 1.000, 1.126, 2.137
     - 1.000, 1.154, 2.164
   * - ``workload``, exchange latency, delivery per cycle
     - 10, 1.100
     - 4, 1.104
   * - ``workload``, seeds 1 to 100
     - 100 pass, relay 1.077 to 1.189, dequeue 2.089 to 2.192
     - 100 pass, relay 1.074 to 1.188, dequeue 2.057 to 2.188
   * - ``workload_off``, seeds 1 to 100
     - 100 pass, local 1.000, relay 1.419 to 1.524, dequeue 1.860 to 2.003
     - 100 pass, local 1.000, relay 1.434 to 1.536, dequeue 2.038 to 2.199
   * - ``workload_window``, seeds 1 to 100
     - 99 pass, seed 88 reads local 0.988
     - 100 pass, local 1.000
   * - ``workload_saturated``, local, relay, dequeue (bounds 1.0, 1.899,
       2.899)
     - 0.654, 1.670, 2.322
     - 1.000, 1.727, 2.702
   * - ``workload_saturated``, seeds 1 to 100
     - 100 fail, local 0.616 to 0.687, relay 1.650 to 1.698, dequeue 2.287
       to 2.359
     - 100 fail, local 1.000, relay 1.690 to 1.751, dequeue 2.657 to
       2.762, 17 on occupancy growth
   * - saturated, mean local and relay occupancy over the window
     - 730.3, 783.5
     - 199.9, 742.1
   * - saturated, offer bus wait, credit wait, read refused for no room
     - 6.89, 10.52, 29.59
     - 0.00, 12.30, 21.43
   * - saturated, relay, direct, indirect words
     - 13.34, 4.69, 0.53
     - 13.90, 3.03, 4.69
   * - 48 racks, ``workload``, seeds below local 1.0
     - 19 (lowest 0.994)
     - 24 (lowest 0.996)
   * - 48 racks, saturated, local, relay, dequeue (bounds 1.0, 1.888, 2.888)
     - 0.810, 1.610, 2.378
     - 0.998, 1.680, 2.664
   * - 48 racks, saturated, seeds 1 to 100
     - local 0.754 to 0.839, relay 1.585 to 1.635, dequeue 2.332 to 2.430
     - local 0.992 to 1.000 (36 fail), relay 1.632 to 1.684, dequeue 2.608
       to 2.681

Failed or not checked
---------------------

- ``make rss64-sustained`` and ``make sustain48-sustained`` fail on the
  saturated run, as listed. At 48 racks seed 1 also misses the local bound
  (0.998), and ``make sustain48-seeds`` fails 24 seeds of the rated-load
  ``workload``. Neither seeds target returns a failure for failing seeds,
  so their verdicts were read from the printed spread.
- The figures before were not measured again on this machine.
- The cause of the 48-rack stalls rests on a monitor that the project does
  not hold, run on 24 rated-load seeds and 2 saturated seeds.
- The port traces (``make rss64-traces``) and netlist simulations were not
  run on ``a514955``, and the layout of ``r64d`` and its sign-off below are
  of the RTL before ``fdbbd5e``.
- A fabric link latency was not modelled. With ``L`` cycles each way the
  four link credits allow at most four delivery-class words per round trip
  of about ``2L + 5`` cycles, about 12 a slot at ``L`` = 8, close to the
  10.9 relay and direct words a slot that the rated load needs. This comes
  from reasoning only.

Whole sign-off of the final layout
----------------------------------

Run ``r64e`` is ``signoff run signoff/rss64.toml --record -j 4`` on the
layout of ``r64d`` (same DEF, ``fd209235469f3ac9``) with the testbench of
commit ``745c84f``, 73 minutes, machine memory in use at most 33.5 GB of 47:

::

  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS rss64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote its 28 figures to ``runs/signoff.csv``. Setup +16.2 ps
(``func``) and +88.2 ps (``shift``), hold +14.4 ps at FF and +30.1 ps at SS,
68.49 mW on the rated-load workload at TT (35.70 mW of it SRAMs, an
estimate; 66.2 mW on the earlier saturated 16-slot workload), leakage
1.10 mW, IR drop 1.129% (7.90 mV). ``make rss64-checks`` after the run
passed every item on the same layout: utilization 55.8%, SLVT 0.1%, 0 pins
over their transition limits, ``clk`` skew 33.2 ps (insertion 323.5 to
356.7 ps), ``hclk`` 7.9 ps, clock trunks below M6 only for pin access,
``SCAN SHIFT PASS`` through all nine chains, ``RESET X PASS``, floorplan
and scan targets.
