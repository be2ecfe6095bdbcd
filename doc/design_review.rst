Design review
=============

The plan of the block was reviewed against the requirements before design
work, in three passes that each looked for one kind of failure: ordinary
operation, limits and mode changes, and the budgets. A second review of the
plan added six cases (R2-1 to R2-6), and the review of the routed design
and its checks before the final sign-off added five (R3-1 to R3-5). The
release 1.1 change (``UPLINK_OFF``) was reviewed against the requirements
apart from its design work, working mode changes mid-slot, a core reset with
bits set, the self uplink's bit, every bit set and a toggle every slot through
the specification, and found R4-1 to R4-10. Its testbench found R4-11. The
plan's section on the derivative ``rss64`` was reviewed as the plan was, and
gave DR-13 to DR-15. The specification change for ``rss64`` (size, ports,
floorplan, grant pipeline and latency at eight rows a bank, ``UPLINK_OFF`` at
64 racks, and how the three levels are built) was reviewed
against the requirements apart from its design work. The review recomputed the outline, pin
counts, straps, slot bound, relay drain and word fields, walked an uplink out
of service and a slot through the grant pipeline at 64 racks, and found R5-1
to R5-8. The steady-state measurement of the throughput and the comparison
of the testbench's forms for ``rss64`` found R6-1 and R6-2. Verification of
release 1.1 and ``rss64`` at the ports and of the routed clock check found
R7-1 to R7-4. Each finding below was worked as a
concrete case, and the plan was fixed as shown. Bench runs are named by their
``+test=`` argument (see ``tests/README.rst``), and model checks by their
file in ``model/``.

The checks that held on the plan were the symmetry of the schedule, the
rack's one meeting with itself per cycle, the neighbors' banks forming a
cyclic shift for 48, 56 and 64 racks, 800 uplink pins at about five M5
tracks each on the south edge, the bank row with 15 um channels, and the
register, port and SRAM read budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A word read for rack 62 in the last cycle of slot 3 reaches ``up_tx[0]``
       two cycles into slot 4, when rack 63 is connected and has reserved
       nothing for it.
     - serious
     - Speculative reads. ``head`` and ``count`` move at the ``up_tx``
       handshake, old-slot words are discarded at the slot start, the read
       pointer returns to ``head``, and one uplink reads a queue at a time.
     - ``slot_boundary``, ``random``, ``model/pipeline.m``
   * - DR-02
     - Relay queue 3 holds 10 and slot ``s`` grants 6. One descriptor still
       waits behind local writes when the next offers arrive, occupancy
       reads 15, one more is granted, and the queue overflows.
     - serious
     - Relay occupancy counted from ``up_rx`` acceptance, reservations per
       slot consumed by the descriptor's slot field and released two slots
       later, ``free`` clamped at zero, and the bank drops rather than
       overwrites.
     - ``reservation``, ``model/exchange.m``, ``model/pipeline.m``
   * - DR-03
     - Rack 16 on uplink 2 is in reset and sends no offer. Bank 0 never
       completes and no accept leaves.
     - serious
     - Offer deadline register. A missing offer counts as zero and is
       counted. Offers of the next slot are kept.
     - ``offers``
   * - DR-04
     - About 64 deliveries arrive early in a 64-cycle slot and leave one per
       cycle through a single port, so accepts and relay words wait behind
       them until the credits lapse.
     - serious
     - Two delivery lanes, separate relay and delivery FIFOs in each uplink
       slice, and link credits for delivery-class descriptors (R2-4).
     - ``workload`` (``delivery_per_cycle``), ``delivery_stall``
   * - DR-05
     - A write of ``R`` is requested while the core enters reset and takes
       the request after it. The AHB side waits forever with ``hreadyout``
       low.
     - serious
     - Sticky core reset flag toward ``hclk``. A pending or new access ends
       with ERROR while it is up, and the core takes a request only after
       seeing it low.
     - ``core_reset``
   * - DR-06
     - Bank 5 is idle when ``rst_n`` asserts. Its clock gate stays off, local
       queue 40 keeps a count of 7, and seven stale handles are sent after
       the reset.
     - serious
     - Every clock gate's enable includes its domain's reset. The reset
       pipeline runs on the free clock.
     - ``core_reset``
   * - DR-07
     - The kit's SRAM model ORs each write into the old word, so a wrapped
       queue returns 0x01A11 for 0x01200.
     - serious
     - The project's own replace-on-write model of the macro, named as the
       macro's model in sign-off.
     - every run that wraps a queue, ``workload`` wraps all of them
   * - DR-08
     - Queue 9 holds 15 and four cells of one packet arrive on four
       cycles. A registered ``enq_full`` shows full too late and the tail
       overwrites the oldest entry.
     - serious
     - ``enq_full[d]`` at 12 entries, and a descriptor for a full queue
       waits with ``enq_ready`` low.
     - ``enq_full``
   * - DR-09
     - A 128-descriptor local burst to bank 3 blocks its relay writes and
       reads for two slots.
     - serious
     - Two-entry write buffer per bank, relay sources served after two
       cycles of waiting, and reads that are never refused.
     - ``bank_burst``
   * - DR-10
     - Scan, taps, repair, hold buffers and the tree take a core sized from
       the first synthesis to 63 to 70% utilization.
     - serious
     - Utilization defined on the routed design, outline sized from a trial
       placement and repair.
     - trial placement run in ``runs/``, utilization script on the routed
       design
   * - DR-11
     - The relay drain bound of 128 cycles per slot ignores the rack's own
       slot.
     - minor
     - Bound stated as ``(RACKS-1)*16/D``, 126 cycles for 64 racks.
     - specification text
   * - DR-12
     - The dequeue goal of one per cycle is half of the steady state.
     - minor
     - None. The goal is the requirement's figure, and the workload reports
       the measured rate.
     - ``workload``
   * - R2-1
     - Eight backlogged neighbors offer 16 each. Without a cap the first
       uplink takes all free space and relay enqueue stays at 0.75 per
       cycle.
     - serious
     - Grants capped per uplink and destination (``CAP``, 2 after reset).
     - ``workload`` with every neighbor offering 16
   * - R2-2
     - An acceptance still on its way to the bank moves ``head`` after the
       rewind, so one descriptor is sent twice and the next is lost.
     - serious
     - The rewind waits until ``slot_start + 4``, when every earlier
       acceptance has landed, and no read starts meanwhile.
     - ``slot_boundary``, ``model/pipeline.m``
   * - R2-3
     - The local full check uses a count that lags the port, so three
       descriptors for a queue holding 15 are all admitted.
     - serious
     - Local occupancy counted from acceptance at the enqueue port.
     - ``enq_full``
   * - R2-4
     - A full delivery FIFO lowers ``up_rx_ready`` and blocks offers and
       accepts behind descriptors.
     - serious
     - Link credits for delivery-class descriptors, carried by the word
       type that was reserved.
     - ``delivery_stall``
   * - R2-5
     - ``hresetn`` clears the payload of a write that is already in the
       core's synchroniser, and the core writes zero to a wrong register.
     - serious
     - Request and payload registers are left out of ``hresetn``, and no
       new request starts until the abandoned one's acknowledge has fallen.
     - ``fabric_reset``
   * - R2-6
     - A read that waits at a bank is served under the next cycle's shift
       and its word goes to the wrong uplink.
     - serious
     - Reads are never refused. Banks that need a write ask the dequeue
       network to leave them out, which bounds the wait of writes.
     - ``bank_burst``
   * - R3-1
     - Sign-off's deck finds V0.M1.AUX.3 at five cell pins of layouts
       ``rss6`` and ``rss7``: detailed routing, allowed on M1, joined two V1
       vias by an M1 jog across a pin's V0, so the M1 there was no longer
       the V0's width.
     - serious
     - Detailed routing and the ECO route start at M2, as global routing
       does, and M1 is left to the cells.
     - sign-off ``drc`` on ``rss8``; no M1 wire on any signal net of the
       whole database (sign-off's ``wire_length_M1_um``)
   * - R3-2
     - Sign-off's mutated netlist of the grant unit does not build, so the
       requirement's named risk has no judged mutant. The unit's functions
       were static and shared by five always blocks, which gave their
       arguments several drivers and a constant on the left of an assign.
     - serious
     - The functions are automatic. Synthesis writes the same netlist, and
       the equivalence tool proves the old unit equal to the new one.
     - sign-off ``mutants`` over every unit, the grant unit's eight mutants
       included
   * - R3-3
     - The scan shift check passes with a clock gate's test enable tied low
       wherever the gate's functional enable is high in shift, and the
       four-state reset check passes with the reset of ``hresp`` removed.
     - minor
     - The scan testbench forces every clock gate's functional enable low,
       and the reset testbench presets both reset pipes to asserted.
     - ``make scan-shift-bad``, ``make reset-x-bad``
   * - R3-4
     - The equivalence proof takes six out-of-range reads at the SRAM pins
       as don't-cares, and nothing shows that they never happen.
     - serious
     - Assertions in ``rss_bank`` and ``rss_local``, left out of synthesis,
       fail the run if any of those reads goes out of range where it reaches
       an SRAM pin. None fires in the twelve runs.
     - sign-off ``bench``; ``tests/index_break.py``
   * - R3-5
     - The routed-design check reports 117 ps of core clock skew and 179 to
       296 ps of insertion, against a 60 ps tree target. It read no wire
       delay, and its skew held the early and late derates. With the wires
       the core registers lie 35 ps apart, and the tree is within its
       target.
     - serious
     - The check times with the extracted wires and judges each tree's skew
       without derates against 60 ps.
     - ``make check-routed`` and ``make check-routed-bad`` (fault
       ``clock_skew``)

   * - R4-1
     - Uplink 3 out of service meets the six racks ``D*b + r`` with
       ``(b + bank + c) mod 8 = 3``. Their relay queues can drain only
       through it, yet the grant engine keeps granting relay space for them
       to every neighbor, so up to 16 descriptors a destination are taken in
       and stranded for as long as the fault lasts.
     - major
     - In each slot that starts with an uplink out of service, the relay
       space of the destinations that only it meets reads as full. The
       per-slot registers ``bank_off`` and ``row_carry`` are loaded with
       ``connected``, and stage 4 of the grant path selects from them.
     - ``uplink_out`` (no grant for a destination met only through the out
       uplink; fails on the change without the fix), ``workload_off``
   * - R4-2
     - A ``UPLINK_OFF`` write that lands in cycle ``P+1`` of a slot start is
       not defined to apply from that slot or the next, so a test cannot
       decide which words are allowed.
     - minor
     - The register is loaded into the slot-start registers at the end of
       ``P+1``: a write that reaches it by ``P`` applies from the new slot.
       The interface's table of requests that meet says so.
     - ``uplink_out`` (writes landing at ``P-1`` to ``P+2``; the exact cycle
       is checked only with the bench's optional internal probe)
   * - R4-3
     - The neighbor on an out-of-service uplink is not covered: it still
       waits for this rack's offer words until its ``DEADLINE``, counts them
       missing, and its exchange in that slot can exceed 12 cycles.
     - minor
     - The specification states these effects at the far end. They are the
       neighbor's, and the block's own latency counts only connected uplinks.
     - ``uplink_out`` with the neighbor still sending and silent
   * - R4-4
     - The relay drain figure of 656 a cycle of slots is wrong for the uplink
       that is the self uplink in the rack's own slot, which loses only
       ``D - 1`` meetings.
     - minor
     - Both figures are given, 656 (1.71 a cycle) and 672 (1.75 a cycle).
     - derivation in the specification; ``workload_off`` measures uplink 3
   * - R4-5
     - The specification derives the one-uplink-out rates but gives no
       measured figures, so the claim that they stay above one is not
       shown.
     - minor
     - The Throughput section gives ``workload`` and ``workload_off``
       figures side by side.
     - ``workload_off`` (relay enqueue 1.394, dequeue 2.010, latency 10)
   * - R4-6
     - After a core reset ``UPLINK_OFF`` is zero, so an enable written right
       after the reset puts a failed uplink back in service for at least one
       slot.
     - minor
     - Software writes ``UPLINK_OFF`` after each core reset and before the
       enable; the interface and the specification say so.
     - ``uplink_off_register`` (clear on core reset), ``uplink_out`` (core
       reset with bits set)
   * - R4-7
     - With an uplink out of service the exchange latency of 12 cycles is
       not defined for that uplink, which sends no accept word.
     - note
     - The latency is counted over connected uplinks only.
     - ``workload_off``
   * - R4-8
     - The interface's slot timing says every uplink but the self uplink
       sends offer words, which an out-of-service uplink does not.
     - minor
     - The text names the out-of-service uplink beside the self uplink.
     - ``uplink_out`` (no word on ``up_tx`` of the out uplink)
   * - R4-9
     - On an uplink that sends nothing for a slot, the count of link credits
       promised to the neighbor could be expected to go below zero when it
       is decremented.
     - note
     - The count stops at zero, as the RTL already does; the specification
       states it.
     - ``uplink_out`` (uplink returned in mid-traffic, every descriptor
       leaves once)
   * - R4-10
     - The draft said that reserving grants only for connected uplinks keeps
       relay space from being held for words that are never sent. That holds
       for accept words but not for the relay queues behind the uplink
       (R4-1).
     - note
     - The sentence is replaced by the rule of R4-1.
     - as R4-1
   * - R4-11
     - The bus slave's core map passes words 0 to 5 and 8 to 13 of the
       0x100 page, so a write to ``UPLINK_OFF`` (0x118, word 6) is answered
       OKAY by the slave and dropped, and a read returns zero.
     - serious
     - The core map takes words 0 to 6. The change adds the decode to the
       bus slave's next-state logic.
     - ``uplink_off_register``; sign-off ``equiv`` of the release 1.1 layout
   * - DR-13
     - About 2,500 spare cells with ``SDFHx1`` flops clocked from a tie cell
       and left out of the chains: the placed design's unconstrained-endpoint
       check and sign-off's ``constrained`` fail on every spare flop, the
       floorplan check's "every scan flop in a chain" fails, and equivalence
       meets registers without a partner.
     - serious
     - No spare cells. Later changes are made in spans of fill and decap, as
       release 1.1 was.
     - CI's flow and floorplan checks on ``rss64`` (32,633 of 32,633 scan
       flops in a chain), sign-off ``constrained`` and ``equiv`` of run
       ``r64b``
   * - DR-14
     - A rewrite of the grant chain for 64 racks leaves the 48-rack netlist
       equivalent but renames and remaps cells: the release 1.0 DEF no longer
       hashes to ``c373c70146325f40``, the release 1.1 ECO script misses its
       start registers by name, and ``eco/rtl.patch`` no longer applies. The
       floorplan script also holds the routed cell area of the 48-rack
       design.
     - serious
     - The 48-rack sources are unchanged. ``rss64`` is a copy of the release
       1.1 sources with its own patches, and each level's layout settings
       are in a file of their own (``flow/rss_settings.tcl``,
       ``rss64/settings.tcl``).
     - ``make released`` in ``make signoff`` (both synthesized netlists,
       the change logic and both DEF files against
       ``signoff/released.sha256``); ``make released-bad``
   * - DR-15
     - ``rss`` was sized from its trial placement (24,900 um2 against 26,327
       um2 routed) and landed at 58.2%. For ``rss64`` the same 5.7%
       underestimate gives about 59% at a locked die area of about 64,000
       um2, and the die could not grow.
     - serious
     - RTL freeze after the first pass to GDS. The outline for 56% on that
       routed design then joins the limits.
     - run ``r64a`` (53.7% at the plan's 320.976 x 200.880 um die), the
       outline from its routed area, and the utilization check of run
       ``r64b`` at that outline (56.2%)
   * - R5-1
     - The change said that the bench at 64 racks keeps the goals, with no
       figure. The workload at 64 racks read 0.988 local enqueues per cycle
       (sign-off of run ``r64b``, seed 1), and 45 of 100 seeds read below
       1.0 (lowest 0.965), against 29 of 100 at 48 racks (lowest 0.985).
     - serious
     - The stalls were traced to the enqueue crossbar's six-entry local
       buffer of one bank, filled while relay words of eight neighbors held
       that bank's write port. ``rss64`` has ten entries (a change of its
       own, ``rss64/rtl.patch``), and its figures are in the specification.
       Releases 1.0 and 1.1 keep six, and their spread over seeds is a
       listed weakness.
     - ``workload`` at 64 racks in sign-off run ``r64d``; a sweep of 100
       seeds with ten entries, none below 1.0
   * - R5-2
     - The change said that the only descriptors dropped for their
       destination at 64 racks are those for ``R``, and ``CNT_DEST`` was
       described as counting descriptors for ``R``. A descriptor for rack 13
       received on ``up_rx`` of a block with ``R`` = 13 is a delivery, leaves
       on ``dlv`` and is not counted.
     - minor
     - ``CNT_DEST`` counts only local enqueues for ``R`` at 64 racks, and
       the text says so.
     - ``errors`` at 64 racks
   * - R5-3
     - The chip's list of differences left out the slot number's modulus. A
       slot generator reused from the ``rss`` chip counts modulo 6, so slots
       6 and 7 never come, the 16 racks met only in them are never
       connected, and their relay queues fill and drop.
     - minor
     - The integration notes list ``slot_id`` modulo 6 against modulo 8.
     - chip integration's slot generator; every bench run at 64 racks
       counts slots modulo ``D`` = 8
   * - R5-4
     - The outline is called fixed, but no limit holds it: with the plan's
       31,600 um2 in the settings the die is 320.976 x 200.880 um (64,478
       um2), and sign-off would pass it although the integration notes
       promise 61,902 um2.
     - minor
     - ``signoff/rss64.toml`` holds ``die_area_um2`` at most 61,902 as a goal
       of its own until the outline joins the locked limits.
     - sign-off ``goals`` of ``rss64``
   * - R5-5
     - The comparison of the slow model with the routed block, on which the
       chip's timing of the block rests, named ``rss``'s view files, so no
       rule could make it for ``rss64``.
     - minor
     - The views check reads the level's own files (``make
       rss64-views-check``).
     - ``make rss64-views-check`` on runs ``r64b`` and ``r64d`` (at most
       -3.9 and -4.9 ps of difference)
   * - R5-6
     - The outline rested on runs that were not recorded, and its table
       gave 56.0% as expected where the layout at that outline had routed
       at 56.2%.
     - minor
     - Rows and a record of ``r64a`` and ``r64b`` in ``runs/``, and 56.2% in
       the specification.
     - ``runs/runs.rst``, ``runs/rss64_first_pass.rst``
   * - R5-7
     - The integration notes' list of ``rss64`` views left out the
       constraints of both modes, ``grade.tcl``, the folder and the make
       target.
     - note
     - The list is completed.
     - ``make rss64-views``
   * - R5-8
     - ``ID`` reads 0x5253_5301 in releases 1.0, 1.1 and ``rss64``, and
       ``CTRL`` reads back a six-bit ``R`` in both, so no register read tells
       release 1.1 from ``rss64``.
     - note
     - None in the RTL, which stays that of release 1.1. The integration
       notes say that the chip's address map tells the blocks apart and
       that firmware takes the rack count from the chip's configuration.
     - none
   * - R6-1
     - The throughput goal was measured over 16 slots that end while the
       local occupancy still grows. In a 64-slot run of the saturated
       workload the local enqueue fell to 0.71 per cycle at 64 racks with
       six-entry crossbar buffers (0.79 at 48) once the local queues had
       filled, and to 0.654 with the ten-entry buffers of ``rss64`` in
       steady state.
     - serious
     - ``workload`` now runs at the rated load, where relay enqueue reaches
       about one per cycle without every neighbor saturated, and measures 32
       slots after the occupancy has levelled. ``rss64`` sustains one per
       cycle on all three paths there (every seed of 100), so its RTL stays
       frozen. The saturated traffic stays as ``workload_saturated`` with
       bounds derived in the specification. It misses them, through link
       credits that wait behind relay words at the receive ports, and the
       miss is listed in ``signoff/pending``.
     - ``workload`` in sign-off; ``make rss64-sustained`` and ``make
       rss64-seeds``; ``make sustain48-sustained`` and ``make
       sustain48-seeds`` at 48 racks
   * - R6-2
     - The fabric model and the buffer manager drew from one random state in
       two processes on one clock event. Seed 1 of ``workload_off`` at 48
       racks read 1.000 on the RTL and 0.996 in the flattened form that the
       mutants check simulates, because the two forms ran the processes in
       the other order and so made other traffic.
     - minor
     - In the testbench of ``rss64`` each model has a random state and a
       descriptor serial of its own. Releases 1.0 and 1.1 keep the common
       state.
     - ``make rss64-traces``: equal port traces of ``workload``,
       ``workload_window`` and ``workload_off`` for the RTL in both
       simulators and the flattened RTL; ``make rss64-traces-bad``
   * - R7-1
     - Neighbors whose pulses lead by 4 cycles send their offer words in
       ``P`` to ``P+7``. The transmit port was emptied at ``slot_start`` with
       its ready low in ``P+3``, the one cycle in which the offer bus shows
       bank 0, so the block's own offers left in ``P+12`` to ``P+19`` and
       its first accept word 13 cycles after the last offer word, and more
       with longer leads (``early_offers`` read 14 with a lead of 4 and 20
       with a lead of 15 on the release 1.1 RTL).
     - serious
     - The port takes a word in the cycle after it is emptied, so the first
       offer word leaves in ``P+4``. The latency counts from the later of
       the last offer word and ``P``, since no block can answer offers that
       all came before its own pulse within 12 cycles of them.
     - ``early_offers``
   * - R7-2
     - The enable is cleared after a slot start and set again so that the
       first slot after it has the number of a slot from before. The first
       slot writes its zero totals into one reservation table, the other
       still holds totals from before the disable with a matching tag, and
       the second slot reads that one: bank 0 granted nothing where 5, 11
       and then zero were due.
     - serious
     - The first slot after the enable drops both tables.
     - ``reenable_grants``
   * - R7-3
     - While the enable is clear no slot starts, so nothing ended the life
       of kept control words. Offer words of a leading neighbor kept from
       ``D`` pulses earlier stood for the first slot after the enable, which
       then started bank 0 early and counted one missing word where eight
       were missing. Link-credit words judged against the held slot number
       were loaded as credits of the first slot, whose neighbors had sent
       none, and descriptors to those neighbors left without a link credit.
     - serious
     - Uplinks judge and age control words by the latest pulse, also one
       that starts no slot, and load or drop next-slot link credits there.
       The specification and the interface state which words count in the
       first slot after the enable.
     - ``kept_offers``, ``kept_credits``
   * - R7-4
     - The routed-design check took a clock net that reaches only clock-gate
       inputs for a leaf, so the layer check never read these nets, and the
       router's clock layer range, which counts a gate input as a register
       pin, left them on the signal layers. Routed from the clock tree of
       the release 1.2 layout without a setting of its own, 210 of 2,144
       trunk nets run below M6 beyond pin access.
     - serious
     - The check lists these nets as trunks. The router holds every trunk
       net to M6 and M7 by its own per-net setting
       (``tools/route_layers.tcl``), and no tree wire spans more than 50 um,
       so that the longer gated subtrees keep the clock transition limit.
     - ``make check-routed``; ``make check-routed-gates-bad``

