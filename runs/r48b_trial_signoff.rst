First sign-off of a routed layout
=================================

Run r48b (48 racks, die 282.5 x 177.1 um) was routed with no router
violations and streamed to GDS, and sign-off was run on it with the timing
and layout checks only (``--only slack,clocks,electrical,sdc,constrained,
exceptions,placement,macros,grid,routing``). The netlist predates the last RTL
changes, so the function and logic checks were not run.

::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 13016 pins over; worst uplink[1].slice.accept_word[3][32]$_DFFE_PP_/SE 0.3161 ns (at most 0.08)
        fail port_buffers: 89 ports meet logic with no buffer or pad between
  FAIL  slack        32 of 36 items passed
        fail hold/func/SS: -0.002166 ns, up_rx_data[129] to uplink[2].slice.hold_word[33]$_DFFE_PP_/D
        fail hold/func/FF: -0.018124 ns, queue[2].bank.write_buffer.out_data[8]$_DFFE_PP_/QN to queue[2].bank.sram.memory/wd_in[8]; 95 of 55662 endpoints miss
  PASS  routing      6 of 6 items passed

Setup passed at every corner in both modes. Three faults of the flow showed:

- 11,696 of the 13,016 slew misses are scan-enable pins. The tree that the
  fanout bound built for ``scan_en`` at placement was partly taken out by
  setup repair after the clock tree, which sees the net as a constant in
  functional mode (largest fanout 24 at placement, 81 after the tree). The
  clock-tree and routing stages now end with the fanout bound and a slew
  repair, with 20 and 25% margin against the extracted wires.
- Hold was repaired at SS only, and the SRAM's data and address pins, which
  need 50 ps, missed at FF. The clock-tree and routing stages now load the FF
  libraries as a second corner, so hold repair sees both.
- Ports met logic without a buffer of their own. Detailed placement now
  buffers every port.

The next layout, on the final RTL, carries these three fixes.
