rss64 throughput in steady state
================================

The throughput goal of ``rss64`` had been read over 16 slots of saturated
traffic, which end while the local queues still fill. This record measures
it in steady state, at the rated load and saturated, finds why local
dequeue stays below one per cycle under saturated traffic, and checks that
the testbench's traffic no longer depends on the simulator. The RTL is the
frozen RTL of commit ``10859bb``; only the testbench changed. Every figure
below comes from the project's simulator at 1.176 ns on the commit that
adds this record, with the make targets named.

Before
------

In an instrumented 64-slot run of the old ``workload`` (seed 1), once the
local queues had filled, local enqueue read 0.71 per cycle at 64 racks with
six-entry crossbar buffers and 0.79 at 48. With the ten-entry buffers of
``rss64`` the same saturated traffic, measured over slots 65 to 96, reads
0.654.

Runs
----

``workload`` now runs at the rated load: the eight neighbors together offer
75 descriptors a slot on average, one at a time, so relay enqueue can reach
1.17 per cycle without every neighbor saturated. It measures 32 slots after
16, fails when the occupancy still grows, and prints the figures that the
goals read. The saturated traffic stays as ``workload_window`` (16 slots
after 8, figures ``window16_*``) and ``workload_saturated`` (32 slots after
64, figures ``saturated_*``, bounds derived in the specification before it
ran). ``workload_off`` holds local enqueue to 1.0.

.. list-table:: Seed 1 and seeds 1 to 100 (``make rss64-sustained``, ``make rss64-seeds``)
   :header-rows: 1

   * - Run
     - Local, relay, dequeue per cycle, seed 1
     - Seeds 1 to 100
   * - ``workload``
     - 1.000, 1.126, 2.137
     - 100 pass; local 1.000 in each, relay 1.077 to 1.189
   * - ``workload_off``
     - 1.000, 1.468, 1.976
     - 100 pass; local 1.000 in each
   * - ``workload_window``
     - 1.000, 1.524, 1.983
     - 99 pass; seed 88 reads local 0.988
   * - ``workload_saturated`` (bounds 1.0, 1.899, 2.899)
     - 0.654, 1.670, 2.322
     - 100 fail; local 0.616 to 0.687

At the rated load the occupancy settles within eight slots (local 29 to
63, relay 214 to 314 over the window) and ``rss64`` sustains one per cycle
on all three paths in every seed, so its RTL stays frozen and its layout
is unchanged.

Cause of the saturated miss
---------------------------

``tests/rss64_port_usage.sv`` counts what each transmit port does in each
cycle. Means per uplink and slot, seed 1:

::

                       workload   workload_saturated
  relay words              9.09     13.34
  direct words             1.64      4.69
  indirect words           6.36      0.53
  credit wait              1.43     10.52   (5.16 on uplink 0 to 15.34 on uplink 7)
  buffer empty            11.03      1.28
  read refused, no room   16.96     29.59
  credit word held at rx   0.92      6.30   (0.00 to 11.34)

Under saturated relay traffic a relay word waits in the receive port while
the uplink's relay buffer toward the crossbar is full, and the neighbor's
link-credit word waits behind it. The delivery-class word at the head of
the transmit buffer, a relay word for the neighbor or a direct word, waits
for that credit, the buffer fills and the uplink gets no dequeue read.
Relay goes first, so the local queues get about 0.65 descriptors a cycle.
The derived bounds leave link credits out, which is where the design falls
short of them. Saturated relay is beyond the rated load and the order of
relay, direct and indirect words is the requirement's, so the RTL is not
changed, and the miss stands in ``signoff/pending`` as ``rss64_saturated``.

Random state
------------

The fabric model and the buffer manager now draw from states of their own.
``make rss64-traces`` then gave equal port traces, byte for byte, for the
RTL in the project's simulator, the RTL in Verilator and the RTL flattened
by Yosys in Verilator, in ``workload`` (3,858 cycles), ``workload_window``
(2,321) and ``workload_off`` (2,349). ``make rss64-traces-bad``, comparing
seeds 1 and 2, fails as it must. The flattened RTL was not run in the
project's simulator, which reads unknown descriptor values from it from
cycle 64 on.

At 48 racks
-----------

The same runs on a copy of the release 1.1 sources (``make
sustain48-seeds``): at the rated load 19 of 100 seeds stall local enqueue
for one to twelve cycles (lowest 0.994), through the six-entry crossbar
buffers; saturated, local 0.754 to 0.839, relay 1.585 to 1.635, dequeue
2.332 to 2.430 against bounds of 1.0, 1.888 and 2.888. Both are recorded as
weaknesses of releases 1.0 and 1.1.

Not run or not checked
----------------------

- The saturated run's bounds leave out link credits and receive
  back-pressure, and no bound that includes them was derived.
- Each uplink stands idle for about eight cycles after each slot start,
  waiting for bank 0 of the offer bus (first offer word at ``P+12``), an
  eighth of a 64-cycle slot. Found here, not changed.
- A fabric link latency was not modelled. With ``L`` cycles each way the
  four link credits allow at most four delivery-class words per round trip
  of about ``2L + 5`` cycles, about 12 a slot at ``L`` = 8, close to the
  10.7 relay and direct words a slot that the rated load needs. This comes
  from reasoning only.
- Netlist simulations of the new runs come from sign-off's gatesim check
  of the final sign-off, not from this record.

Whole sign-off of the final layout
----------------------------------

Run ``r64e`` is ``signoff run signoff/rss64.toml --record -j 4`` on the
layout of ``r64d`` (same DEF, ``fd209235469f3ac9``) with this testbench,
73 minutes, machine memory in use at most 33.5 GB of 47:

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
