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

Records
-------

- ``p64_placement.rst``: the first placement, port-ready paths.
- ``r48_grid_cuts.rst``: cut spacing in the power grid under the bank straps.
- ``r48b_trial_signoff.rst``: the first sign-off of a routed layout.
