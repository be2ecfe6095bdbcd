Integration notes
=================

The chip carries two instances of ``rss``, one for each fabric plane. Each
instance is a hardened block of 292.032 x 185.760 um with its own core clock,
fabric clock, resets, AHB slave, slot pulse and scan chains, and the two
share nothing inside the block. Figures that change with a new layout are
collected in `Figures`_ with the run that made them, and the text refers to
them by name.

Placement
---------

The views describe the block in orientation R0, and both instances should be
placed R0. A mirrored copy (MX) keeps the supply columns and the pin order of
the north and south edges but swaps the two edges, and its pins must still
fall on the chip's routing tracks. Rotations are not allowed, because the
supply straps and the pins follow the kit's preferred directions.

The block's rows, rails and cells end 2.16 um inside its edge, and the signal
pins lie on the edge itself, 192 nm deep. A placement halo of 2.16 um on each
side keeps the chip's cells as far from the pins as the block keeps its own,
and leaves the router room to reach the 800 pins of the south edge.

Every layer the block uses is blocked over the whole die in the abstract
(``rss.lef``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
     - Blocked for the chip
   * - M1, M2
     - cell pins, row rails
     - whole die
   * - M3 to M7
     - signals and clock trunks (M6, M7)
     - whole die
   * - M8
     - straps over the SRAM banks
     - whole die
   * - M9
     - supply straps
     - whole die except the supply columns

Pins
----

Signal pins sit on three layers along the four edges, as placed in layouts
``rss8`` and ``rss18`` alike. Positions run from west
to east on the north and south edges and from south to north on the west and
east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order
   * - south
     - M5
     - uplinks 0 to 7 from 2.4 to 289.7 um, 36 um apart, each as
       ``up_rx_data``, ``up_rx_ready``, ``up_rx_valid``, ``up_tx_data``,
       ``up_tx_ready``, ``up_tx_valid``
   * - north
     - M5 (``clk`` on M7)
     - ``enq_desc``, ``enq_dest``, ``enq_full``, ``enq_ready``,
       ``enq_valid``, ``slot_id``, ``slot_pulse``, ``clk`` at 146.0 um,
       ``rst_n``, ``dlv_desc``, ``dlv_ready``, ``dlv_uplink``, ``dlv_valid``
   * - west
     - M4 (``hclk`` on M6)
     - ``haddr``, ``hready``, ``hresetn``, ``hsel``, ``hsize``, ``htrans``,
       ``hwdata``, ``hwrite``, ``hclk`` at 92.88 um, ``hrdata``,
       ``hreadyout``, ``hresp``, ``irq``
   * - east
     - M4
     - ``scan_in[n]`` and ``scan_out[n]`` in pairs for n from 0 to 7, with
       ``scan_en`` at 92.89 um between chains 3 and 4, then ``scan_in[8]``
       and ``scan_out[8]``

Buses run from bit 0 upward in the direction of the edge.

Supply
------

The block's grid ends in vertical M9 straps, 1.6 um wide, that serve as its
supply pins. The chip's M9 straps over the block must land exactly on these
columns, which keep their pitch across the whole die, or reach them from the
Pad layer through V9. Positions are from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edges (um)
     - Extent in y (um)
   * - ``VDD``
     - 44
     - 6.22 + 6.48 k, k = 0 to 43
     - 2.151 to 183.609
   * - ``VSS``
     - 45
     - 2.98 + 6.48 k, k = 0 to 44
     - 2.120 to 183.640

The straps stop 2.1 um inside the north and south edges. The abstract leaves
M9 open along each column over the full height of the die, so the chip's
straps can run onto the pins across the edge. Between the columns M9 stays
blocked, and no signal wire of the chip fits there in any case.

The block's static drop is counted with ideal supplies at its M9 pins. Of the
3% limit on each rail, the rest (``ir_left``) is what the chip's grid and
bumps may drop down to those pins. The drop and the power both rest on the
SRAM's typical-only view, so they are estimates.

Clocks
------

``clk`` is the core clock at 850 MHz (1.176 ns) and ``hclk`` the fabric clock
at 300 MHz (3.333 ns). They are asynchronous, and the block crosses between
them itself through two-flop synchronisers. Each clock has its own tree in
the block, starting at its pin. The Liberty models carry the trees as clock
tree paths (``clk_tree_*``, ``hclk_tree_*``), so a chip clock tree that reads
the models can be balanced to the block's registers rather than to its pins.

Every port budget in ``rss_func.sdc`` counts from the mean clock arrival at
the block's registers, not from the clock pin. The SDC names the register
nearest that mean (``uplink[2].slice.accept_word[2][14]`` for ``clk`` and
``slave.access_wdata[7]`` for ``hclk`` in layout ``rss18``) as the reference pin
of each input and output delay. Seen from the pin, a budget is therefore
shifted by the mean arrival (``clk_arrival``, ``hclk_arrival``). The chip
meets the budgets when its own registers on these paths are clocked at the
block's mean arrival, which is what balancing to the clock tree paths gives.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``up_*``
     - clk
     - 640 ps
     - 640 ps
   * - ``enq_*``, ``dlv_*``
     - clk
     - 470 ps
     - 470 ps
   * - ``slot_pulse``, ``slot_id``, ``rst_n``
     - clk
     - 530 ps
     -
   * - ``h*`` inputs, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - hclk
     - 1.5 ns
     - 1.5 ns
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - clk
     - 588 ps
     - 588 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - hclk
     - 588 ps
     - 588 ps
   * - ``scan_en``
     - clk and hclk
     - 588 ps
     -

Minimum delays are 0 for every port. Outputs are timed with 10 fF. The views'
constraints carry no driving cell, and the chip's own drivers set the input
slews. In the shift mode every budget above is 4 ns.

Resets
------

Both resets are synchronous and active low, ``rst_n`` on ``clk`` and
``hresetn`` on ``hclk``. The chip must hold each reset for at least four
cycles of its own clock, and may assert and release the two in any order.

A core reset alone empties every queue, clears credits, reservations and
counters, and returns the configuration to its reset values. No uplink or
enqueue transfer is accepted during it. An AHB access to a core register
that is pending or starts while the core's reset flag is up ends with an
ERROR response. A fabric reset alone leaves the core running on its own
configuration, with ``hreadyout`` high and ``irq`` low. The AHB slave takes
a transfer in the first cycle after ``hresetn`` rises. The behaviour is
defined in ``doc/specification.rst``, section "Clocks, resets and modes".

Scan
----

Full scan uses nine chains. Each chain runs from ``scan_in[n]`` to
``scan_out[n]``. The kit's scan flop has only an inverted output, so a chain
of odd length inverts and one of even length does not: in layout ``rss18``
chain 0 (3,608 flops) passes its data through true, the others invert. The
order of the flops is in ``scan_chains.txt`` beside the final layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0
     - clk
     - 3,608
   * - 1 to 7
     - clk
     - 3,609
   * - 8
     - hclk
     - 101

The tester shifts at 100 MHz (10 ns on both clocks, ``rss_shift.sdc``), with
the two clocks run apart, because no chain crosses between them.
``scan_en`` is held at 1 in the shift mode, where every scan flop takes its
scan input and every clock gate is open, and at 0 in the functional mode.
It reaches registers and clock gates on both clocks.

Timing at the chip
------------------

The chip team times the block either from its Liberty models or flat, from
``rss.v`` and ``rss.spef`` with ``rss_func.sdc`` and ``rss_shift.sdc``. The
models are written one corner a session at SS, 0.63 V, 100 C aged, at FF
fresh and at TT. In both cases the grade script ``grade.tcl`` from the views
folder sets the derates, transition limits and the SRAM margin of the
project's grade:

- ``grade_corner`` is set to ``slow``, ``fast`` or ``typical`` before the
  script is sourced, because it otherwise takes the corner from the kit's
  library names and the block's models name none.
- The script is sourced after the clocks are created and the libraries read,
  since it sets limits on every clock and derates on the SRAM's library cell.
- The block's models are derated like any other cell. The models' output
  arcs hold no derate and their check arcs hold it already, and so derated
  the slow model was within ``model_error`` of the routed block
  (``runs/views_check.rst``).

The models leave out the bound on the clock crossings, which lie inside the
block and are signed there.

Views
-----

``make views`` writes one folder (``build/rss/views/``) from the final
database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rss.gds``, ``rss.v``
     - layout and netlist of the final layout
   * - ``rss.lef``
     - abstract, every used layer blocked, supply pins on M9
   * - ``rss.spef``
     - parasitics of the final layout
   * - ``rss_slow.lib``, ``rss_fast.lib``, ``rss_typical.lib``
     - timing models at SS aged, FF fresh and TT
   * - ``rss_func.sdc``, ``rss_shift.sdc``
     - constraints of both modes, reading only ``grade.tcl`` beside them
   * - ``grade.tcl``
     - the grade's derates and limits

``make views-check`` compares the slow model with the routed block.

Releases 1.1 and 1.2
--------------------

Release 1.1 added the ``UPLINK_OFF`` register (0x118, ``doc/interface.rst``)
as an ECO on the routed database of release 1.0, with the abstract of
release 1.0 and constraints that differ only in the register named as the
reference of the mean clock arrival.

Release 1.2 is the release 1.1 function with three repairs of the slot
exchange (``doc/design_review.rst``, R7-1 to R7-3), laid out anew from
synthesis by the same scripts, at the same outline, with every clock trunk
net routed on M6 and M7. For the chip:

- The abstract ``rss.lef`` is the same file as in releases 1.0 and 1.1
  (the block's pins, blockages and supply columns are unchanged).
- The clock trees are new and about 50 ps longer, because no tree wire spans
  more than 50 um. ``clk_arrival``, ``clk_tree_*`` and the register named
  as the reference of the mean arrival in ``rss_func.sdc`` and
  ``rss_shift.sdc`` change (`Figures`_), so the chip's clock tree is
  balanced again to the release 1.2 models.
- ``make views`` writes the GDS, netlist, SPEF, Liberty of three corners and
  the constraints to ``build/rss/views/``, and they replace those of the
  earlier releases in the chip's database and flat timing.
- ``scan_chains.txt`` beside the layout gives the new chain order, and test
  patterns are made again from the release 1.2 netlist.
- Software needs no change. The first offer word of a slot now leaves in
  ``P+4``, and exchange latency counts from the later of the last offer word
  and the pulse (:doc:`interface`, section Slot timing at the ports).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Name
     - Quantity
     - Value
     - Run
   * - ``setup_slack``
     - setup slack at SS aged, functional and shift modes
     - +14.4 ps, +173.9 ps
     - sign-off, ``rss18``
   * - ``hold_slack``
     - hold slack, worst corner (FF)
     - +12.5 ps
     - sign-off, ``rss18``
   * - ``clk_arrival``
     - mean ``clk`` arrival at the registers, SS, TT, FF
     - 394, 281, 224 ps
     - sign-off, ``rss18``
   * - ``clk_arrival``
     - the same at SS, views session
     - 374.0 ps
     - views, ``rss18``
   * - ``hclk_arrival``
     - mean ``hclk`` arrival at the registers, SS, TT, FF
     - 112, 79, 62 ps
     - sign-off, ``rss18``
   * - ``hclk_arrival``
     - the same at SS, views session
     - 104.1 ps
     - views, ``rss18``
   * - ``clk_tree_*``
     - ``clk`` clock tree path in the models, min to max, SS, TT, FF
     - 336.3 to 393.1, 249.7 to 290.7, 199.1 to 233.6 ps
     - views, ``rss18``
   * - ``hclk_tree_*``
     - ``hclk`` clock tree path in the models, min to max, SS, TT, FF
     - 94.0 to 108.4, 68.3 to 77.3, 53.9 to 61.2 ps
     - views, ``rss18``
   * - ``clock_skew``
     - skew between registers, ports' registers from the mean
     - 31 ps, 13 ps
     - sign-off, ``rss18``
   * - ``model_error``
     - slow model less routed block, worst of three ports
     - 4.6 ps pessimistic (``dlv_desc[38]`` setup)
     - views check, ``rss18``
   * - ``power``
     - power on the workload at TT, of which SRAMs and clock (estimate)
     - 62.93 mW, 35.69 mW, 9.76 mW
     - sign-off, ``rss18``
   * - ``leakage``
     - leakage at TT
     - 1.09 mW
     - sign-off, ``rss18``
   * - ``ir_block``
     - static drop in the block, worst rail (estimate)
     - 1.134% (7.94 mV)
     - sign-off, ``rss18``
   * - ``ir_left``
     - rest of the 3% limit for the chip's grid (estimate)
     - 1.87% (13.1 mV)
     - from ``ir_block``, ``rss18``
   * - scan chains
     - flops on each chain
     - as in `Scan`_
     - ``scan_chains.txt``, ``rss18``

The clock tree paths are the models' values for a rising clock edge at the
smallest input slew. ``runs/release_1.2.rst`` compares them with release 1.0's.

Derivative rss64
----------------

``rss64`` is the function of ``rss`` release 1.2 at 64 racks, with deeper local
buffers in its enqueue crossbar, a hard macro of its own with its own
synthesis and layout (:doc:`specification`, section Derivative rss64).
Neither block can stand in for the other, so every view of the derivative
names the macro ``rss64``, in its file name and inside it: the abstract's
``MACRO`` (``rss64.lef``), the Liberty cell of each corner
(``rss64_slow.lib``, ``rss64_fast.lib``, ``rss64_typical.lib``), the
netlist's module (``rss64.v``, with ``rss64.spef``) and the GDS top cell
(``rss64.gds``). The constraints of both modes (``rss64_func.sdc``,
``rss64_shift.sdc``) and ``grade.tcl`` complete the set.
``make rss64-views`` writes them to ``build/rss64/views/`` and
``make rss64-views-check`` compares the slow model with the routed block.

It is placed, supplied, clocked, reset and scanned as ``rss``, with the same
orientation rules, halo of 2.16 um, blocked layers, pin layers and pin
order, supply pitch, port budgets and ``func`` and ``shift`` modes. The
chip sees these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - ``rss``
     - ``rss64``
   * - Die
     - 292.032 x 185.760 um (54,248 um2)
     - 317.088 x 200.880 um (63,697 um2)
   * - Signal pins
     - 1,082
     - 1,098, the 16 more being ``enq_full[63:48]``
   * - Pins on the north edge
     - 174
     - 190
   * - Uplink pins on the south edge
     - 800, uplinks from 2.4 to 289.7 um, 36 um apart
     - 800, uplinks from 2.4 to 314.7 um, 39.1 um apart
   * - ``clk`` (north, M7)
     - 146.0 um
     - 158.54 um
   * - ``hclk`` (west, M6), ``scan_en`` (east)
     - 92.88 um, 92.89 um
     - 100.432 um, 100.428 um
   * - ``VDD`` straps (M9), left edges and extent in y
     - 44, 6.22 + 6.48 k for k = 0 to 43, 2.151 to 183.609 um
     - 48, 6.22 + 6.48 k for k = 0 to 47, 2.151 to 198.729 um
   * - ``VSS`` straps (M9), left edges and extent in y
     - 45, 2.98 + 6.48 k for k = 0 to 44, 2.120 to 183.640 um
     - 49, 2.98 + 6.48 k for k = 0 to 48, 2.120 to 198.760 um
   * - ``slot_id`` from the chip's slot generator
     - counts modulo 6, a schedule cycle of six slots
     - counts modulo 8, a schedule cycle of eight slots

The pin positions and straps are those of runs ``r64d`` and ``r64f``, the
layouts at the fixed outline. The pins are placed from the outline by the
same rules as in ``rss``, so they hold for every layout of ``rss64`` at this
size. The west and east edges carry 89 and 19 signal pins in both blocks.

A slot generator reused from the ``rss`` chip would never give slots 6 and
7, so the 16 racks met only in those slots would never be connected. Their
relay queues would fill and drop, and their local queues would never drain
directly.

Software drives ``rss64`` as ``rss`` release 1.2, with rack numbers 0 to 63
and slot numbers 0 to 7. ``ID`` reads 0x5253_5301 in both blocks, so the
chip's address map, not the register, tells them apart, and firmware takes
the rack count from the chip's configuration. The changes at the
ports and registers are listed in :doc:`interface`, section Derivative
rss64.

Supply of rss64
~~~~~~~~~~~~~~~

The grid is that of ``rss`` on the larger die. Rails on M1 and M2 along the
rows rise through via stacks to vertical M9 straps, 1.6 um wide at a pitch
of 6.48 um, which are the block's supply pins (48 for ``VDD`` and 49 for
``VSS``, placed as in the table above). M8 carries straps over the eight
SRAM banks only. M9 is the top layer, and ``rss64.lef`` blocks M1 to M9 over
the whole die except the M9 supply columns, so the chip's straps land on the
columns as described in `Supply`_. The static drop is counted with ideal
supplies at these pins, as in ``rss``.

Clocks and budgets of rss64
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``hclk`` keep their frequencies, their own trees from their pins
and the crossings of ``rss``. The trees of the larger die are longer, and
the mean arrivals at the registers (``clk_arrival`` and ``hclk_arrival`` in
`Figures of rss64`_) exceed those of ``rss`` at every corner. The chip's
clock tree is therefore balanced to the clock tree paths of the ``rss64``
models, not to those of ``rss``.

The port budgets are those of `Clocks`_ in both modes (:doc:`specification`,
section Derivative rss64). They count from the mean arrival at the
registers of ``rss64``, and ``rss64_func.sdc`` and ``rss64_shift.sdc`` name
``queue[3].bank.credit[123]`` for ``clk`` and
``crossing.acknowledge_synchroniser.first`` for ``hclk`` as the reference
pins (layout ``r64f``).
Seen from the pins, a budget is shifted by ``clk_arrival`` or
``hclk_arrival``.

Enqueue full flags
~~~~~~~~~~~~~~~~~~

``enq_full[63:0]`` has one bit for each destination rack, high while that
local queue holds 12 or more, and takes the budget of the other ``enq_*``
ports. Its pins lie on M5 on the north edge between ``enq_dest`` and
``enq_ready``, bit 0 at 60.396 um and bit 63 at 150.972 um. The chip's
buffer manager must read all 64 bits, because bits 48 to 63 are the only
full flags of racks 48 to 63. No other port changes width (:doc:`interface`,
section Derivative rss64).

Slots at 64 racks
~~~~~~~~~~~~~~~~~

The chip's slot generator counts ``slot_id`` modulo 8 and must keep each
slot between 40 and 100 cycles long, as for ``rss`` (:doc:`specification`,
section Slot timing). Relay enqueue of one descriptor per cycle needs slots
of at most ``(RACKS-1)*16/D`` cycles, which is 126 at 64 racks
(:doc:`specification`, sections Throughput and Schedule and slot length at
64 racks). The limit of 100 cycles thus leaves a margin of 26 cycles. The
throughput of ``rss64`` was measured with 64-cycle slots.

Uplinks out of service at 64 racks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``UPLINK_OFF`` (0x118) is written as in ``rss``. An uplink out of
service meets eight racks in a cycle of slots, where it meets six in
``rss``, and the relay space of these eight destinations reads as full.
The relay drain capacity falls from 1,008 to 880 descriptors per cycle of
eight slots, 1.72 per clock cycle with 64-cycle slots. For the uplink that
is the self uplink in the rack's own slot it falls to 896, or 1.75 per
cycle. Both stay above the one relay descriptor per cycle of the workload
(:doc:`specification`, section Uplinks out of service at 64 racks).

Scan of rss64
~~~~~~~~~~~~~

The nine chains keep their pins and clocks, eight on ``clk`` and one on
``hclk``, and together hold the 33,928 flops of ``rss64``. Their order is
in ``scan_chains.txt`` beside the layout of ``rss64``, and test patterns are
made from the ``rss64`` netlist. Each scan flop inverts, so a chain of odd
length inverts and one of even length does not. In layout ``r64f`` chains 2,
5, 7 and 8 invert, and chains 0, 1, 3, 4 and 6 do not.

Figures of rss64
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Quantity
     - Value
     - Run
   * - ``setup_slack``
     - setup slack at SS aged, functional and shift modes
     - +25.4 ps, +130.1 ps
     - sign-off, ``r64f``
   * - ``hold_slack``
     - hold slack, worst corner (FF)
     - +10.3 ps
     - sign-off, ``r64f``
   * - ``clk_arrival``
     - mean ``clk`` arrival at the registers, SS, TT, FF
     - 400, 285, 228 ps
     - sign-off, ``r64f``
   * - ``clk_arrival``
     - the same at SS, views session
     - 384.4 ps
     - views, ``r64f``
   * - ``hclk_arrival``
     - mean ``hclk`` arrival at the registers, SS, TT, FF
     - 117, 82, 65 ps
     - sign-off, ``r64f``
   * - ``hclk_arrival``
     - the same at SS, views session
     - 108.2 ps
     - views, ``r64f``
   * - ``clk_tree_*``
     - ``clk`` clock tree path in the models, min to max, SS, TT, FF
     - 345.9 to 404.0, 256.2 to 298.1, 204.2 to 238.9 ps
     - views, ``r64f``
   * - ``hclk_tree_*``
     - ``hclk`` clock tree path in the models, min to max, SS, TT, FF
     - 96.9 to 110.8, 70.3 to 80.7, 55.5 to 64.8 ps
     - views, ``r64f``
   * - ``clock_skew``
     - skew between registers, ports' registers from the mean
     - 37 ps, 16 ps
     - sign-off, ``r64f``
   * - ``model_error``
     - slow model less routed block, worst of three ports
     - 4.3 ps pessimistic (``dlv_uplink[0]`` setup)
     - views check, ``r64f``
   * - ``power``, ``leakage``
     - power on the workload at TT, of which SRAMs, and leakage at TT
       (estimate)
     - 69.58 mW, 35.70 mW, 1.11 mW
     - sign-off, ``r64f``
   * - ``ir_block``, ``ir_left``
     - static drop in the block, worst rail, and the rest of the 3% limit
       for the chip's grid (estimate)
     - 1.129% (7.91 mV), 1.87% (13.1 mV)
     - sign-off, ``r64f``
   * - scan chains
     - flops on each chain
     - 4,228 on chains 0, 1, 3, 4 and 6, 4,229 on chains 2, 5 and 7, 101
       on chain 8
     - ``scan_chains.txt``, ``r64f``

The clock tree paths are the models' values for a rising clock edge at an
input slew of 0 ps. Every figure belongs to layout ``r64f``, the release
1.2 RTL at 64 racks, and its whole sign-off (``runs/release_1.2.rst``).
