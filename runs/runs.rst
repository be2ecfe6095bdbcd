Runs
====

Each row is one run of the layout flow. Slacks are at SS, aged, with OCV and
the grade's derates, in ps: after detailed placement on estimated wires with
ideal clocks, after the clock tree on estimated wires, and after routing on
global-route estimates, unless the stage says sign-off. Area is the standard
cell area after the last stage reached, without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Die (um)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - p64
     - 64 racks, gates as written, first RTL
     - 309.3 x 196.6
     - detailed placement
     - -73.2
     - -5,104
     - not timed
     - not routed
     - not routed
     - 27,659
   * - t48
     - 48 racks, inferred gates
     - 309.3 x 196.6
     - clock tree
     - -141.5
     - -15,236
     - +4.2
     - not routed
     - not routed
     - 22,748
   * - r48
     - 48 racks, registered port ready
     - 309.3 x 196.6
     - detailed route
     - +28.8
     - 0
     - +2.9
     - 0
     - 816 (V8 cuts of the grid)
     - 21,951 at placement
   * - r48b
     - as r48
     - 282.5 x 177.1
     - GDS
     - +22.2
     - 0
     - +9.3
     - 0
     - 0 by the router
     - 21,970 at placement

   * - rss
     - final RTL, 121,606 cells
     - 287.7 x 181.4
     - GDS, partial sign-off
     - +8.0
     - 0
     - +6.2
     - 0
     - 0 by the router
     - 58.2% utilization routed
   * - rss2
     - as rss, outline grown
     - 292.0 x 185.8
     - GDS
     - +5.5
     - 0
     - +7.9
     - 0
     - 0 by the router
     - 56.3% utilization routed

   * - rss3
     - as rss2, scan-enable tree repaired with the case lifted
     - 292.0 x 185.8
     - detailed route
     - +5.2
     - 0
     - +6.7
     - 0
     - 1 (V5 cut spacing)
     - 56.7% utilization routed
   * - rss4
     - rss3 after the ECO stage
     - 292.0 x 185.8
     - GDS
     - +5.2
     - 0
     - +6.7
     - 0
     - 0 by the router
     - 56.7% utilization routed

   * - rss5
     - rss4's netlist, clock ports on M7 and M6
     - 292.0 x 185.8
     - GDS, sign-off electrical and slack
     - +11.4
     - 0
     - -4.1 at global route, met at sign-off
     - 0
     - 0 by the router
     - 56.5% utilization routed
   * - rss6
     - frozen RTL, 121,893 cells, from a clean checkout
     - 292.0 x 185.8
     - GDS, whole sign-off
     - +14.4
     - 0
     - +2.0
     - 0
     - 56 by sign-off in 114 of 570 windows (51 M7.W.2, 5 V0.M1.AUX.3)
     - 56.5% utilization routed
   * - rss7
     - as rss6, SRAM supply stacks four cuts wide
     - 292.0 x 185.8
     - GDS, sign-off of the layout and timing checks
     - +15.4
     - 0
     - +1.3
     - 0
     - 5 by sign-off in 114 of 570 windows (V0.M1.AUX.3)
     - 56.6% utilization routed
   * - rss8a
     - as rss7, detailed routing from M2
     - 292.0 x 185.8
     - GDS, sign-off of DRC, routing, slack and electrical
     - +15.4 (sign-off +41.1)
     - 0
     - +1.3 (sign-off +14.3)
     - 0
     - 0 by sign-off in 114 of 570 windows; no M1 wire
     - 56.6% utilization routed
   * - rss8
     - rss8a's sources at ``6f16699``, from a clean checkout; the same DEF
     - 292.0 x 185.8
     - GDS, whole sign-off with the release bars
     - sign-off +41.1
     - 0
     - sign-off +14.3
     - 0
     - 0 by sign-off in 114 of 570 windows
     - 56.6% utilization routed
   * - rss9
     - the sources of ``6f16699`` at ``bd49fbf``, from a clean checkout; the same DEF
     - 292.0 x 185.8
     - GDS, whole sign-off writing the record: SIGNOFF PASS
     - sign-off +41.1
     - 0
     - sign-off +14.3
     - 0
     - 0 by sign-off in 114 of 570 windows
     - 56.6% utilization routed
   * - rss10
     - the release commit ``cd43365``, from a clean checkout; the same DEF
     - 292.0 x 185.8
     - GDS, whole sign-off: SIGNOFF PASS, and PASS with the release bars (``rss10r``)
     - sign-off +41.1
     - 0
     - sign-off +14.3
     - 0
     - 0 by sign-off in 114 of 570 windows
     - 56.6% utilization routed
   * - rss10d
     - the GDS of ``rss10``
     - 292.0 x 185.8
     - DRC alone, 9 more draws of 114 windows (``--seed 1`` to ``9``)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw; 443 of 570 windows checked over all draws
     - 56.6% utilization routed
   * - rss12d
     - the GDS of the release 1.0 sources, the same DEF
     - 292.0 x 185.8
     - DRC alone, 7 more draws (``--seed 10``, ``62``, ``22``, ``31``,
       ``11``, ``42``, ``48``)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw; 501 of 570 windows checked over all draws
     - 56.6% utilization routed
   * - rss13d
     - the GDS of the release 1.0 sources, the same DEF, on another machine
     - 292.0 x 185.8
     - DRC alone, 38 more draws (seeds chosen by probing 10 to 292), and
       the flow's ASAP7 deck on the 5 windows that no seed picks (``make drc-rest``)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in each draw; 565 of 570 windows checked by sign-off over all
       draws; 0 judged markers in the other 5 by the own check
     - 56.6% utilization routed
   * - rss17d
     - the GDS of the release 1.0 sources, the same DEF, on another machine
     - 292.0 x 185.8
     - DRC alone, seeds 293 to 296 probed and the draw of seed 293, which
       picked window 2,15, and the flow's ASAP7 deck on the 4 windows left
     - not timed
     - not timed
     - not timed
     - 0
     - 0 in the draw; 566 of 570 windows checked by sign-off over all
       draws; 0 judged markers in the other 4 by the own check
     - 56.6% utilization routed
   * - eco1
     - release 1.1, the change on the routed database of ``rss10``
     - 292.0 x 185.8
     - sign-off by groups: bench not built, 15 runs, frozen start unread,
       76 nets without parasitics, 28 scan enable slews over
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 26,371
   * - eco2
     - release 1.1, escaped names and scan enable fixed
     - 292.0 x 185.8
     - whole sign-off: mutants' baseline failed (``workload_off`` local
       enqueue 0.996 against 1.0), stopped by the memory limit
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 26,371
   * - eco3
     - release 1.1, local enqueue bound 0.98 with uplink 3 out
     - 292.0 x 185.8
     - whole sign-off, every finished check passed; own check: clock skew
       109.0 ps; stopped in the timing audits
     - sign-off slack passed, figure not written
     - 0
     - sign-off slack passed
     - 0
     - 0 by sign-off in 114 of 570 windows
     - 26,371
   * - eco4
     - release 1.1, registers on leaves that clock registers only
     - 292.0 x 185.8
     - GDS, whole sign-off of ``signoff/rss_eco.toml`` writing the record:
       SIGNOFF PASS; every own check passed
     - sign-off +41.4
     - 0
     - sign-off +14.3
     - 0
     - 0 by sign-off in 114 of 570 windows
     - 26,370.5; 56.7% utilization routed
   * - rss11
     - the release 1.1 commit ``56a2ff4``, from a clean checkout; both
       releases, the DEFs of ``rss10`` and ``eco4``
     - 292.0 x 185.8
     - GDS of both, whole sign-off of both: SIGNOFF PASS, for release 1.1
       with the release bars; every own check passed
     - sign-off +41.1 and +41.4
     - 0
     - sign-off +14.3 and +14.3
     - 0
     - 0 by sign-off in 114 of 570 windows of each
     - 26,327.5 and 26,370.5
   * - r64a
     - ``rss64``: the release 1.1 function at 64 racks, first synthesis,
       140,389 cells
     - 321.0 x 200.9 (the plan's estimate)
     - GDS, own checks of the placed and routed design; its whole sign-off
       was stopped (record)
     - +8.2
     - 0
     - +2.6
     - 0
     - 0 by the router
     - 30,194.1; 53.7% utilization routed
   * - r64b
     - as r64a
     - 314.9 x 196.6, fixed from r64a
     - GDS, whole sign-off: SIGNOFF FAIL on the workload and the checks
       that need it
     - sign-off +33.9
     - 0
     - sign-off +13.2
     - 0
     - 0 by sign-off in 128 of 640 windows
     - 30,336.4; 56.2% utilization routed
   * - r64c
     - ``rss64`` frozen RTL, ten-entry local buffers, 145,099 cells
     - 314.9 x 196.6
     - GDS, routed design check
     - -19.5 at placement, +12.4 at global route
     - -35 at placement, 0 after
     - -0.1 at global route, before repair
     - not kept
     - not kept
     - 31,194.1; 57.6% utilization routed
   * - r64d
     - as r64c
     - 317.1 x 200.9, fixed from r64c
     - GDS, whole sign-off: SIGNOFF FAIL on ``record`` alone; every own
       check passed
     - sign-off +16.2
     - 0
     - sign-off +14.4
     - 0
     - 0 by sign-off in 135 of 672 windows
     - 31,063.8; 55.8% utilization routed
   * - r64e
     - as r64d, bench with the rated-load ``workload``
     - as r64d (same DEF)
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed, 73 min
     - sign-off +16.2
     - 0
     - sign-off +14.4
     - 0
     - 0 by sign-off in 135 of 672 windows (566 with ten more draws)
     - 31,063.8; 55.8% utilization routed

   * - rss18
     - release 1.2 RTL, 122,009 cells; clock trunks held to M6 and M7, tree
       wires within 50 um
     - 292.0 x 185.8 (release 1.0 outline)
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed, 139
       min; every own check passed
     - sign-off +14.4
     - 0
     - sign-off +12.5
     - 0
     - 0 by sign-off in 114 of 570 windows
     - 26,391.8; 56.7% utilization routed
   * - r64f
     - release 1.2 RTL at 64 racks, 145,014 cells; flow as ``rss18``
     - as r64d
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS, 28 passed, 194
       min; every own check passed
     - sign-off +25.4
     - 0
     - sign-off +10.3
     - 0
     - 0 by sign-off in 135 of 672 windows
     - 31,360.4; 56.3% utilization routed

Records
-------

- ``p64_placement.rst``: the first placement, port-ready paths.
- ``rss64_throughput.rst``: rss64 throughput in steady state, and ``r64e``.
- ``drc_coverage_rss64.rst``: DRC windows of the rss64 GDS.
- ``r48_grid_cuts.rst``: cut spacing in the power grid under the bank straps.
- ``r48b_trial_signoff.rst``: the first sign-off of a routed layout.
- ``rss_final_layout.rst``: the final RTL to GDS, its checks and sign-off.
- ``rss5_clock_ports.rst``: the clock ports on the trunk layers.
- ``rss6_signoff.rst``: the whole sign-off of the frozen RTL, and ``rss7``.
- ``rss8_signoff.rst``: the closure of the final layout, its whole sign-off
  ``rss8``, the whole run ``rss9`` that wrote the record and the release
  runs ``rss10`` and ``rss10r``, with
  ``rss8_reports.rst``, the excerpts of the reports.
- ``views_check.rst``: the slow model against the routed block.
- ``drc_coverage.rst``: the windows of the release 1.0 GDS that DRC draws
  have checked (``rss10d``, ``rss12d``, ``rss13d``, ``rss17d``), and the own check of
  the five windows that no draw picks; ``drc_windows_*.txt`` and
  ``drc_probes.txt`` are its window lists.
- ``eco_uplink_off.rst``: the release 1.1 change on the routed release 1.0
  database, runs ``eco1`` to ``eco4``.
- ``release_1.1.rst``: the release 1.1 run ``rss11`` from a clean checkout.
- ``release_1.2.rst``: release 1.2, runs ``rss18`` and ``r64f``.
- ``release_1.0.rst``: release 1.0 and its sign-off runs.
- ``rss64_first_pass.rst``: the derivative ``rss64`` from its first
  synthesis to its RTL freeze and outline, runs ``r64a`` to ``r64d``.

``signoff.csv`` is written by sign-off (``make signoff
SIGNOFF_FLAGS=--record``, run ``rss9``) and holds the 20 main figures that
later runs are held to within 2%.
