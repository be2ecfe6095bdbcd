Hornshark-RSS specification
============================

Hornshark-RSS is the relay-queue scheduler of one plane of a rotor-switched
fabric chip. It holds cell descriptors in per-destination queues, exchanges
offers and accepts with the eight racks that the plane's rotors connect in the
current slot, and feeds the eight uplinks with relay, direct and granted
indirect traffic. The chip carries two copies, one per plane. The block is one
flat level, ``rss``, in ASAP7 at 850 MHz for a ten-year, 100 C grade, with eight
``fakeram7_256x34`` macros.

The scheme is the two-stage load-balanced switch of *Load balanced
Birkhoff-von Neumann switches, part I: one-stage buffering* (Sections 2 and 6):
traffic for a rack that is not connected is spread over the current neighbors,
each of which holds it in a per-destination relay queue and delivers it in its
own slot with that destination.

What is visible at the ports and registers is defined in
:doc:`interface`. This document gives the behaviour behind it, the
microarchitecture, the sizes and margins, and the physical plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``RACKS``
     - 48 (48, 56 or 64 allowed)
     - destinations tracked
   * - ``D``
     - ``RACKS/8``
     - destinations per bank, and slots per schedule cycle
   * - uplinks
     - 8
     - one per rotor of the plane
   * - queue depth
     - 16
     - one local and one relay queue per destination
   * - descriptor
     - 34 bits
     - buffer handle [33:16], length [15:8], flow hash [7:0], carried opaquely
   * - uplink word
     - 48 bits
     - a descriptor or a control word

Destination ``d`` lives in bank ``d / D`` at row ``d % D``. Queue ``q`` (0
local, 1 relay), entry ``i`` of that row sits at SRAM address
``{row[2:0], q, i[3:0]}``. With ``D`` below 8 the upper rows of each SRAM are
unused.

Size
----

``RACKS`` was set from the first full syntheses of the RTL, at the SS corner
with the registers kept for sign-off. The first three rows come from those
runs, before the last changes to the crossbar and the uplink slice, and the
last from the frozen RTL. The requirement's 50,000
cells is an estimate, and the planned size in the specification's limits is
100,000 cells.

.. list-table::
   :header-rows: 1

   * - ``RACKS``
     - Clock gates
     - Cells
     - Registers
     - Cell area (um2)
   * - 64
     - as written (20)
     - 155,987
     - 30,115
     - 24,022
   * - 64
     - inferred for 16 bits or more
     - 134,850
     - not recorded
     - not recorded
   * - 48
     - inferred for 16 bits or more
     - 112,419
     - 26,464
     - 19,139
   * - 48, frozen RTL
     - inferred for 16 bits or more
     - 121,893
     - 28,943
     - 20,454

48 racks come nearest the estimate. About a quarter of the cells are the
inverters behind the kit's flops, which have only an inverted output, and the
block holds about 26,000 register bits: per-queue pointers and counts, credits
per uplink and destination, the offer, accept and transmit buffers of each
uplink slice, and the reservation tables. The design is therefore about twice
the estimate at its smallest allowed size, and nothing was cut to reach it.

Schedule
--------

The rack number ``R`` and the enable are registers. ``slot_pulse`` carries
``slot_id``, the global slot number modulo ``D``. In slot ``s`` uplink ``u``
is connected to

    neighbor(u, s) = (D*u + s - R) mod RACKS

The pairing is symmetric, because the neighbor computes ``R`` for the same
``u`` and ``s``. Every pair of racks meets once in ``D`` slots. In the one slot
of each cycle where ``(s - 2R) mod D`` is zero, one uplink meets the rack
itself. That uplink, the *self uplink*, is idle for the slot: it sends nothing,
and words that it receives are handled as on any other uplink.

The neighbor of uplink ``u`` lies in bank ``(u + k) mod 8`` with
``k = ((s - R) mod RACKS) / D``, so the eight neighbors always fall in eight
different banks, and relay and direct traffic of all eight uplinks needs the
single cyclic shift ``k`` between banks and uplinks.

Slot timing
-----------

``slot_pulse`` is a one-cycle strobe. Let ``P`` be the cycle in which it is
high. The port register samples it at the end of ``P``, the slot sequencer
computes the new slot in ``P+1``, and every unit sees the internal strobe
``slot_start`` in cycle ``P+2``. At the uplink ports the new slot begins in
cycle ``P+3``: a word accepted on ``up_tx`` up to ``P+2`` belongs to the old
slot and the old neighbor, and from ``P+3`` on to the new one. The first
offer word of the slot can appear on ``up_tx`` from ``P+4`` on. A word
accepted on ``up_rx`` is decoded in the next cycle at the earliest, and the
slot number changes at the end of ``P+1``, so the slot field of a control
word accepted from ``P+1`` on is judged against the new slot.

Slots are 40 to 100 cycles long. The block is not specified for a pulse less
than 40 cycles after the previous one. A pulse that arrives while the enable
is off ends the active slot, if there is one, and starts none. The first
pulse after the enable rises starts the first slot, unless a slot is still
active (:doc:`interface`, section Registers). Until then no uplink is
connected.

Uplink words
------------

.. list-table::
   :header-rows: 1

   * - Type [47:46]
     - Word
     - Fields
   * - 00
     - descriptor
     - destination [45:40], sender's slot [39:37], zero [36:34], descriptor [33:0]
   * - 01
     - offer
     - slot [45:43], bank [42:40], ``D`` five-bit counts [39:0], row ``r`` in [5r+4:5r]
   * - 10
     - accept
     - slot [45:43], bank [42:40], ``D`` five-bit grants [39:0], row ``r`` in [5r+4:5r]
   * - 11
     - link credit
     - slot [45:43], zero [42:4], delivery credits [3:0]

Unused bits are sent as zero and ignored on receipt. A received descriptor
whose destination is ``R`` is a *delivery*. Any other received descriptor is a
*relay* descriptor, which the block stores in the relay queue of its
destination. A descriptor that the block sends to its neighbor ``N`` with
destination ``N`` is of the delivery class at the receiver, and one with any
other destination is of the relay class.

Slot exchange
-------------

Offers
   In each slot every connected uplink sends eight offer words, bank 0 first.
   The count for destination ``d`` is the occupancy of local queue ``d`` as
   counted at the enqueue port (see `Local enqueue`_) in the cycle of
   ``slot_start``, and zero where ``d`` is a current neighbor or ``d`` is
   ``R``. Every connected uplink carries the same eight words.

Offer receipt
   An offer word is kept when its slot is the current or the next slot. A
   control word of the previous slot is normal at the slot boundary, where the
   neighbors' pulses are skewed, and is dropped without being counted. A
   control word of any other slot is dropped and counted. Each uplink keeps one word per bank. A
   word of the next slot, from a neighbor whose pulse leads, is kept and used
   once the local slot has advanced. ``DEADLINE`` plus 16 cycles must not
   exceed the slot length, so that a next-slot word never meets a current-slot
   word of the same bank that is still waiting for its grant. The reset value
   of 24 suits every allowed slot length. A current-slot word that arrives
   after its bank has been granted is not used.

   Control words are judged against the number of the latest
   ``slot_pulse``, which is the slot's number while a slot runs, and goes on
   with the pulses while none does. At every pulse, also one that starts no
   slot, each uplink keeps only the offer words of that pulse's slot. So the
   first slot after the enable rises uses only the words received for it
   since the pulse before it, among them those that leading neighbors send
   for it before its own pulse, and no word kept from an earlier slot of the
   same number. ``CNT_CONTROL`` counts the words received while no slot runs
   by the same rule.

Grants
   The grant engine handles one bank a cycle, in bank order. It starts bank
   ``b`` as soon as the word of bank ``b`` of the current slot is present from
   every connected uplink, or once ``DEADLINE`` cycles have passed since
   ``slot_start``, whichever comes first. A missing word counts as eight zero
   offers, and each missing word is counted. For each destination ``d`` of the
   bank, in uplink order,

       free = max(0, 16 - occupancy[d] - reserved_previous[d])

       g[u] = min(offer[u][d], free, CAP) for a connected uplink, else 0

       free = free - g[u]

   ``CAP`` is a register, 2 after reset. Without the cap a backlogged first
   neighbor would take all free space, and relay enqueue would then enter
   through one uplink only. The total ``G[d]`` becomes the reservation of the
   current slot for ``d``.

   In the first slot after the enable rises, every grant is zero. A core
   reset loses the reservations, while descriptors that neighbors send on
   grants from before the reset may still arrive, and new grants in that slot
   could then overfill a queue. That slot also drops the reservations of the
   slots before the enable was cleared, so that the second slot subtracts
   only the first slot's totals, which are zero.

Accepts
   For each bank, the grant engine sends accept word ``b`` on every connected
   uplink, holding the grants ``g[u]`` of that uplink, zero grants included.

Relay occupancy and reservations
   The relay occupancy of ``d`` counts a relay descriptor from the cycle its
   uplink accepts it at ``up_rx``, not from its SRAM write, and falls when a
   descriptor of the relay queue is accepted at ``up_tx``, or when a relay
   descriptor is dropped at its bank because the queue is full. Reservations
   are kept for two slots. A relay descriptor consumes one reservation of its
   destination in the slot named by its sender's slot field, when that slot is
   the current or the previous one and its reservation is above zero. When
   the grants of slot ``s`` are computed, the reservations left from slot
   ``s-2`` are released and the new totals take their place. ``free`` above
   subtracts the reservations left from slot ``s-1``.

   A descriptor that arrives after its reservation was released still finds
   space, because the reservation covered it until then. A descriptor sent
   without a grant is stored while its queue has space, and is dropped and
   counted otherwise. The queue never overflows and no stored descriptor is
   overwritten.

Credits
   An accept word of the current slot received on uplink ``u`` sets the
   credits of ``u`` for the ``D`` destinations of its bank. An accept word of
   any other slot is dropped and counted. Each indirect descriptor sent on
   ``u`` for destination ``d`` uses one credit of ``(u, d)``. Credits lapse at
   ``slot_start``.

Exchange latency
   Latency is counted from the cycle in which the last offer word of the slot
   is accepted at any ``up_rx`` port, or from the slot's pulse ``P`` if that
   is later, to the cycle in which the first accept word of the slot is
   presented at each connected ``up_tx`` port. It is at
   most 12 cycles without contention, that is with every ``up_tx_ready`` high
   and the neighbors' offers arriving within the deadline. The derivation is
   in `Pipeline and latency`_.

Timing assumptions
   The fabric keeps the skew between the racks' slot pulses, plus the link
   latency, under 16 cycles. The release of reservations two slots later and
   the 16-cycle life of ``promised_previous`` rest on this bound. Inside the
   block an acceptance at ``up_tx`` reaches its bank within four cycles, which
   the rewind at ``slot_start + 4`` relies on.

Uplinks out of service
----------------------

Release 1.1 adds ``UPLINK_OFF``, one bit per uplink, so that software can take
a failed uplink (a dead rotor port or link) out of service without stopping
the plane. The register is read at each slot start together with ``CTRL``,
through the same slot-start registers that hold the connected uplinks, so a
write changes nothing in the current slot. The slot-start registers are
loaded at the end of cycle ``P+1``, so a write that reaches ``UPLINK_OFF`` in
cycle ``P`` or earlier takes effect in the new slot, and a later one at the
next slot start. Writes cross the clock crossing, whose delay is not seen at
the ports, so software that must know the first affected slot waits for one
slot after the write completes on the bus.

An uplink whose bit was set at the slot start is not connected for that whole
slot, exactly as the self uplink is idle. It sends no word of any type, the
grant engine neither waits for its offer words nor counts them missing, its
grants are zero, and the dequeue network starts no read for it. With the bit
set, ``up_tx_valid`` of the uplink is low from ``P+3``, the first cycle of the
new slot at the port, until the first slot start after the bit is cleared.
Its first word after that is an offer word, from ``P'+4`` of that slot on. The
exchange latency is counted over the connected uplinks only.

Words received on an out-of-service uplink are handled as on the self uplink.
The neighbor may not know of the fault, and its descriptors are already
counted as sent, so nothing that it sends is refused:

- Offer words are kept but unused.
- Relay descriptors are stored in their relay queue, consuming a reservation
  where one is left, and are dropped and counted only when the queue is full.
- Deliveries go to the uplink's delivery FIFO. No link-credit word is sent on
  the uplink, so a neighbor that keeps the credit rule sends none, and one
  that does not is stopped by ``up_rx_ready`` while the FIFO is full.
- Accept and link-credit words set the uplink's credits as usual. The
  credits are never used, because nothing is sent, and lapse at the next slot
  start. The count of link credits promised to the neighbor never goes below
  zero, so a slot in which the uplink sends nothing leaves no debt.

A neighbor that is still alive sees this rack as silent. It waits for the
missing offer words until its ``DEADLINE`` and counts them missing, so its own
exchange in that slot can take longer than 12 cycles, and it grants this rack
nothing and sends it no relay descriptors.

Descriptors in flight at the boundary follow the slot boundary rule. Words
accepted at ``up_tx`` up to ``P+2`` belong to the old slot, and every read
that was not accepted by then is withdrawn and rewound at ``slot_start + 4``,
so it stays in its queue and leaves once later. Taking an uplink out or
returning it therefore never loses or repeats a descriptor.

Rack ``D*b + r`` is met on uplink ``(b + bank + c) mod 8`` in the slot whose
row is ``r``, where this rack is ``R = D*bank + row`` and ``c`` is 1 when
``r + row`` reaches ``D``. The relay queues of the ``D`` racks that an
out-of-service uplink meets can therefore drain only through it. In every
grant of a slot that starts with the uplink out of service, the relay space
of those ``D`` destinations reads as full (``free`` is zero), so no grant is
made for them, and neighbors keep that traffic and offer it to other racks.
Descriptors that were already in those queues, or that arrive on
reservations made before the bit was set, wait until the uplink returns, at
most 16 a queue. The per-slot registers ``bank_off`` (the out-of-service bit
of the uplink that meets each bank without carry) and ``row_carry`` are
loaded at the slot start with ``connected``, so the grant path only selects
from registers.

The local queue of the rack that an out-of-service uplink would meet is not
offered to the other neighbors in that slot. Offer words zero every current
neighbor's row in all banks, and a per-uplink exception would widen the
offer snapshot for one slot in ``D``. That rack's local queue is offered in
the other ``D - 1`` slots of the cycle, and its traffic leaves through relays
granted then.

Setting the bit of the self uplink changes nothing in the rack's own slot,
where that uplink is idle anyway, but blocks relay space for the racks that
the uplink meets in the other slots. With every bit set no uplink is
connected and nothing is granted, and the block only accepts local enqueue
until its queues fill. A core reset clears ``UPLINK_OFF``, so software writes
it again after each core reset, before it sets the enable in ``CTRL``.

With one uplink out of service the block loses the meetings of that uplink
with other racks in each cycle of ``D`` slots. An uplink that is never the
self uplink loses ``D``, and the capacity of relay drain falls from
``16 (RACKS - 1)`` to ``16 (RACKS - 1 - D)`` descriptors per cycle of slots,
656 instead of 752 at 48 racks, which is 1.71 per clock cycle with 64-cycle
slots. The uplink that is the self uplink in the rack's own slot loses
``D - 1``, which leaves 672, or 1.75 per cycle. Both stay above the one relay
descriptor per cycle that the workload offers. Relay enqueue is carried by at
most seven granted uplinks instead of eight, and dequeue by seven transmit
ports. `Throughput`_ gives the sustained workload measured with one uplink
out of service.

Link credits for deliveries
---------------------------

Deliveries leave through the two-lane delivery port, which the buffer manager
may stop. Each uplink slice holds a four-entry delivery FIFO. So that a full
delivery FIFO never stops ``up_rx`` for control words and relay descriptors,
the sender of a delivery-class descriptor needs a link credit from the
receiver.

- The sender's credit count for an uplink is zero at ``slot_start``, rises
  by the credits of each link-credit word of the current slot received on that
  uplink, and falls by one for each delivery-class descriptor sent. A
  delivery-class descriptor waits at the head of the uplink's transmit buffer
  until a credit is there. A link-credit word of the next slot is kept and
  applied at ``slot_start``, and one of any other slot is dropped and counted.
  As offer words are, link-credit words are judged by the latest pulse, and
  next-slot credits not loaded by the pulse after them are dropped there, so
  the first slot after the enable starts only with the credits received for
  it since the pulse before it.
- The receiver promises credits to the current neighbor: at any time
  ``4 - fifo_entries - promised - promised_previous`` more, sent in one word
  when that is above zero and the uplink has no offer or accept word to send.
  ``promised`` falls by one for each delivery that arrives with the current
  slot in its slot field, and ``promised_previous``, taken over from
  ``promised`` at ``slot_start``, falls for each delivery with the previous
  slot and is cleared 16 cycles after ``slot_start``.

A sender that ignores the credits still loses nothing: ``up_rx_ready`` then
falls while the FIFO is full.

Queue banks
-----------

Each bank holds the local and relay queues of its ``D`` destinations in one
``fakeram7_256x34``, with head, tail and counts in flops.

.. list-table:: Per-queue state
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``head``
     - 4
     - oldest entry not yet accepted at ``up_tx``
   * - ``tail``
     - 4
     - next entry to write
   * - ``count``
     - 5
     - written and not yet accepted
   * - ``unread``
     - 5
     - written and not yet read
   * - ``rd``
     - 4
     - next entry to read
   * - ``owner``
     - 3
     - uplink whose reads are in flight, valid while ``count > unread``

The single SRAM port serves one access a cycle. A read that the dequeue
network starts is never refused, so the shift that went with it stays valid.
Writes wait in a two-entry write buffer and take every cycle without a read.
A bank with a write that has waited two cycles, or with a full buffer, asks
the dequeue network to leave it out (``write_demand``), which bounds the wait
of a write to about four cycles.

A relay write into a queue whose ``count`` is 16 is dropped and counted. A
local write always finds space, because the enqueue port admits no descriptor
to a full local queue.

A read never overtakes a pending write of its queue, because only written
entries (``unread``) can be read.

Dequeue
-------

Speculative reads
   A read takes the entry at ``rd`` and lowers ``unread``. ``head`` and
   ``count`` move only when the word is accepted at ``up_tx``. A queue is read
   by one uplink at a time. Another uplink may read it only once none of the
   owner's words is in flight (``count == unread``), so words of one queue are
   accepted in the order they were read.

Slot boundary
   At ``slot_start`` every word of the old slot in the read pipeline or in a
   transmit buffer is discarded. Each read carries the slot epoch bit, and a
   transmit slice drops a word whose epoch is not the current one. The banks
   wait until every acceptance from before the slot boundary has reached
   them, then return ``rd`` to ``head`` and ``unread`` to ``count``, and
   release the owners. This happens in cycle ``slot_start + 4``, and the
   dequeue network starts no read from ``slot_start`` to ``slot_start + 4``.
   Waiting avoids a case where an acceptance still on its way moves ``head``
   after the rewind and one descriptor is sent twice while the next is lost.

Shift choice
   The network connects uplink ``u`` to bank ``(u + j) mod 8`` for the shift
   ``j`` chosen in each cycle. Relay and direct traffic need ``j = k``; indirect
   traffic for a destination in bank ``b`` needs ``j = (b - u) mod 8``. The
   network chooses ``k`` whenever some connected uplink with room in its
   transmit buffer has relay or direct work, and otherwise the shift with the
   most banks that have indirect work, ties broken by a rotating priority. It
   leaves out banks that asked for a write and uplinks without room. In a bank
   with ``j = k`` the uplink's relay queue for its neighbor goes first, then
   its local queue. In a bank with another shift the lowest row with a credit
   and a readable local queue is read. A cyclic shift never connects two
   uplinks to one bank, so reads never collide.

Transmit order
   Each uplink sends its eight offer words first, then accept words,
   link-credit words and descriptors in that order of priority. Descriptors
   leave in the order read.

Local enqueue
-------------

The enqueue port counts the occupancy of each local queue from admission out
of its two-entry input buffer to acceptance at ``up_tx``. Admission checks the
count in the same cycle, so the count never passes 16. A descriptor for a queue whose count is
16 waits in the port with ``enq_ready`` low, and none is overwritten or
dropped. ``enq_full[d]`` is high while the count of ``d`` is 12 or more. The
margin ``L = 4`` covers the flag's register, the two-entry input buffer and
one descriptor in flight, so a buffer manager that stops sending to ``d`` in
the cycle it sees the flag never meets a full queue. A descriptor whose
destination is ``R`` or is ``RACKS`` or above is dropped and counted.

Delivery
--------

Each uplink slice puts deliveries into its four-entry delivery FIFO. The
delivery port merges the eight FIFOs into two lanes, four uplinks to a lane
by rotating priority,
because in a uniformly loaded fabric a rack receives as much as it enqueues,
one descriptor per cycle, and the two lanes leave room for bursts.

Throughput
----------

The sustained workload runs local and relay enqueue at one descriptor per
cycle each and delivery at one per cycle, destinations uniform, tx ports
always ready. Dequeue then carries about two per cycle. A relay queue drains
only in its destination's slot, at most 16 entries, and one slot in each
cycle is the rack's own, so relay enqueue of one per cycle needs slots of at
most ``(RACKS-1)*16/D`` cycles: 125 for 48 racks and 126 for 64. The
specification's 40 to 100 cycles keep that margin, and the workload uses
64-cycle slots.

The testbench prints these FIGURE lines over a window that starts after eight
slots:

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Goal
   * - ``local_enqueue_per_cycle``
     - at least 1.0
   * - ``relay_enqueue_per_cycle``
     - at least 1.0
   * - ``dequeue_per_cycle``
     - at least 1.0
   * - ``exchange_latency_cycles``
     - at most 12, worst slot and uplink of the run
   * - ``delivery_per_cycle``
     - reported

The run ``workload_off`` takes the same traffic, from saturated neighbors,
in rack 5 with uplink 3 out of service from before the window. Relay enqueue
and dequeue keep the bound of one per cycle, since the relay drain stays
above one by the derivation in `Uplinks out of service`_, and the latency
keeps 12 cycles. The run also prints ``relay_drain_per_cycle``. The
testbench of ``rss`` holds its local enqueue to 0.98, a bound that `Local
enqueue with one uplink out of service`_ shows to be without basis. The RTL
of commit ``a514955`` measured, in bench runs of seed 1 at 1.176 ns:

.. list-table::
   :header-rows: 1

   * - FIGURE
     - ``workload``, every uplink in service
     - ``workload_off``, uplink 3 out of service
   * - ``local_enqueue_per_cycle``
     - 1.000
     - 1.000
   * - ``relay_enqueue_per_cycle``
     - 1.625
     - 1.404
   * - ``dequeue_per_cycle``
     - 2.434
     - 2.243
   * - ``exchange_latency_cycles``
     - 4
     - 4
   * - ``delivery_per_cycle``
     - 1.052
     - 0.931
   * - ``relay_drain_per_cycle``
     - not printed
     - 1.381

Local enqueue with one uplink out of service
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``workload_off`` the buffer manager offers one local descriptor per cycle
to a uniformly chosen destination and skips every destination whose
``enq_full`` is high. Local enqueue is measured over 16 slots of 64 cycles
after the first eight (cycles 609 to 1,633). Uplink 3 is never the self
uplink of rack 5 (uplink 1 is, in slot 4 at 48 racks and in slot 2 at 64),
so it loses all ``D`` of its meetings. The local queues of the racks that it
meets drain only on credits that other neighbors grant in the other
``D - 1`` slots, and they run fuller than the rest. Over seeds 1 to 10 at 48
racks their ``enq_full`` was high in 208 of the 1,024 cycles of the window
on average, against 29 for the other racks.

Fuller queues cause no enqueue stall in the window. A flagged destination is
skipped, and a descriptor already on its way meets a count of at most 15,
because the margin of `Local enqueue`_ covers the flag's register, the input
buffer and one descriptor in flight. The buffer manager runs out of
destinations only when every one is flagged, at a local occupancy of
``12 (RACKS - 1)``, and the window ends well before that at either size. The
queue depths and the schedule therefore bound local enqueue at 1.000 per
cycle at 48 and at 64 racks. Release 1.1 set 0.98 on the ground that the
fuller queues behind the uplink cause a few stalls. That reason is wrong,
and 0.98 has no basis in the queue depths.

.. list-table::
   :header-rows: 1

   * - Figure
     - 48 racks, release 1.1
     - 64 racks, release 1.1 function (six-entry buffers)
   * - racks met by uplink 3
     - 13 to 18
     - 19 to 26
   * - local occupancy at which every destination is flagged
     - 564
     - 756
   * - local occupancy at the end of the window, seed 1
     - 364
     - 299
   * - bound on local enqueue from queue depths and schedule
     - 1.000
     - 1.000
   * - ``workload_off``, lowest of 200 draws
     - 0.987
     - 0.971
   * - ``workload_off``, draws below 0.98
     - none
     - 2 (seeds 14 and 59)
   * - ``workload``, lowest of 200 draws
     - 0.980
     - 0.965

The stalls that the runs do show come from the local buffers of the enqueue
crossbar (:doc:`units`, section Enqueue crossbar ``rss_enq_xbar``). A bank
that takes relay writes gives a local write only one open write in four, and
``loc_ready`` falls for every bank while any one buffer is full, so
``enq_ready`` falls with the destination's count far below 16. In seed 1 at
48 racks, before the window, the buffer of bank 1 is full in cycles 354 to
357 while bank 1 takes relay writes, and a descriptor for rack 28, which
lives in bank 4, waits. These stalls depend on how many random destinations
fall in one bank during a relay burst, so the schedule sets no bound on
them, and they are more frequent with every uplink in service. The 200 draws
of the table are seeds 1 to 100 in each of the two draw orders described
below.

The testbench of ``rss`` keeps the bound of 0.98 in ``workload_off``. The
testbench at 64 racks holds the derived bound of 1.0. This is a weakness of
the testbench of ``rss``, since the bound is looser than the goal of 1.0 for
a reason that does not hold. The ``workload`` of releases 1.0 and 1.1 has a
weakness of its own: at
48 racks seed 1 reads a local enqueue of 1.000, but 29 of 100 seeds read
below the goal of 1.0 (lowest 0.985) in the draw order of the project's
simulator. At 64 racks the ten-entry buffers of ``rss64`` bring every one of
100 seeds of ``workload`` to 1.0 (`Enqueue crossbar at 64 racks`_).

Seed 1 of ``workload_off`` at 48 racks read 1.000 in the project's simulator
and in the sign-off's check of the testbench, but 0.996 in the baseline run
of the sign-off's mutants check. That run simulates the RTL in the flattened
form that the sign-off reads for mutation, with the same testbench. The
testbench's buffer manager and fabric model draw from one common random
state in the bench package, each in its own process on the same clock event
(the rising edge of ``tick_drive``), and the order of two processes on one
event is not defined. The RTL is simulated with the fabric model first, the
flattened form with the buffer manager first. The port traces of the two
forms are identical through cycle 98 and split at cycle 99 (``enq_dest`` 38
against 11), the first cycle in which both models draw. With a separate
random state and descriptor serial for the buffer manager the two forms, and
the RTL in both simulators, match at every port over all 2,372 cycles and
read 1.000. The design behaves the same in both forms, and the difference is
in the traffic, where one of the two draws put a crossbar stall inside the
window. The testbenches of releases 1.0 and 1.1 keep the common state. The
testbench at 64 racks gives each model its own (`Testbench at 64 racks`_).

The window measures before the local queues saturate under the testbench's
traffic, in which every neighbor is saturated and relay enqueue reads about
1.5 per cycle. Local dequeue then stays below one per cycle, so local
occupancy grows through the window. `Sustained throughput at 64 racks`_
measures both levels in steady state, at the rated load and saturated.

Pipeline and latency
--------------------

.. list-table:: Grant path, one bank
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - offer word accepted at ``up_rx`` into the port register
   * - 1
     - decoded and written into the uplink's offer buffer
   * - 2
     - presence bits registered toward the grant engine
   * - 3
     - bank chosen, every uplink's word of the bank selected
   * - 4
     - offers, occupancy and reservations registered in the grant engine
   * - 5 to 7
     - grant chain, uplinks 0 to 2, 3 to 5 and 6 to 7
   * - 8
     - accept words registered toward the uplinks
   * - 9
     - accept word in the uplink's accept buffer
   * - 10
     - accept word in the ``up_tx`` port register

Without contention the offers of one neighbor arrive on consecutive cycles,
so the word of bank 0 from the last neighbor arrives seven cycles before the
last word of all, and its accept leaves ten cycles after it arrived. The
latency is then about three cycles, and at most ten for a neighbor that sends
all eight words in one burst after the others.

An uplink sends its own eight offer words before any accept word. The
transmit port takes the word of bank 0 in ``P+3``, as the offer bus shows it
in the first cycle after ``slot_start``, so the offer words leave in ``P+4``
to ``P+11`` and the first accept word can leave in ``P+12``. Offers that come
in early, from neighbors whose pulses lead, therefore wait at most until
``P+12``, 12 cycles after ``P``, which is why the latency counts from ``P``
when the last offer word is earlier. With every offer word from ``P`` on, the
accept of bank 0 leaves by the later of ``P+12`` and ten cycles after the
last word, within 12 cycles of that word.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Unit
     - Content
   * - ``rss``
     - top
     - wiring only
   * - ``rss_slot``
     - slot sequencer
     - slot number, shift ``k``, neighbor table, self uplink, ``slot_start``
   * - ``rss_uplink`` (x8)
     - uplink slice
     - port registers, word decode, relay and delivery FIFOs, offer and accept
       buffers, link credits, transmit buffer and word mux
   * - ``rss_enq_xbar``
     - enqueue crossbar
     - nine sources to eight bank write ports, one write per bank per cycle
   * - ``rss_bank`` (x8)
     - queue bank
     - SRAM, queue state, credits, port arbitration
   * - ``rss_deq_net``
     - dequeue network
     - shift choice, 8 x 40-bit rotator, read pipeline
   * - ``rss_grant``
     - offer/accept engine
     - grant sequencer and chain, relay occupancy, reservations
   * - ``rss_local``
     - buffer manager port
     - enqueue port, local occupancy, ``enq_full``, offer words, delivery lanes
   * - ``rss_regs``
     - core registers
     - configuration and counters on ``clk``
   * - ``rss_ahb``
     - register slave
     - AHB-Lite on ``hclk``
   * - ``rss_cdc``
     - clock crossing
     - four-phase request and acknowledge, core reset flag
   * - ``rss_skid``
     - stream register
     - two-entry buffer with registered ready
   * - ``rss_sram``, ``rss_clock_gate``, ``rss_sync``, ``rss_reset``
     - wrappers
     - macro, ICG with test enable, two-flop synchroniser, reset pipeline

Every stream between units is a valid/ready pair whose ready is registered,
with a two-entry buffer at the receiver. An event (arrival, acceptance,
credit, counter) is a one-cycle strobe with its fields, registered at the
source.

The kit's simulation model of ``fakeram7_256x34`` ORs each write into the old
word. The project's own model of the macro (``rtl/fakeram7_256x34_model.v``)
replaces the word on a write, with the same ports and latency, and serves RTL
and gate simulation and sign-off.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.176 ns, 35 ps setup and 10 ps hold uncertainty
     - 10 ns
   * - fabric
     - ``hclk``
     - 3.333 ns, 100 ps setup and 10 ps hold uncertainty
     - 10 ns

The clocks are asynchronous. Resets are synchronous and active low:
``rst_n`` for ``clk`` and ``hresetn`` for ``hclk``. ``rst_n`` is registered
at the port and passes two more stages on the free clock, which gives the
synthesis tool room to buffer it across the die. ``hresetn`` has only its port
register, so that the AHB slave takes a transfer in the first cycle after
``hresetn`` rises, as an AHB master expects. Every clock gate's
enable includes its domain's reset, so a reset reaches registers behind an
idle gate.

Core reset alone
   No ``up_rx`` or ``enq`` transfer is accepted and no ``up_tx`` or
   ``dlv`` word is valid. All queues empty, credits, reservations and
   counters clear, and the configuration returns to its reset values.
   A flag toward ``hclk`` rises and stays until the AHB side has seen it.
   An AHB access to a core register that is pending, or starts while the flag
   is up, ends with the two-cycle ERROR response and may or may not have taken
   effect. After its reset the core takes a request only once it has seen the
   request low.

Fabric reset alone
   The core keeps running on its own configuration. ``hreadyout`` is high and
   ``irq`` low. The request and its payload registers are not reset by
   ``hresetn``, and after the reset no new request starts until the core's
   acknowledge of any abandoned request has fallen. A request that was in
   the core's synchroniser when ``hresetn`` rose is therefore completed with
   the payload it started with. ``XSTATUS[0]`` is cleared, and is set again
   while the core reset flag is still up.

Modes are ``func`` and ``shift``. In ``func`` ``scan_en`` is held at 0 by
case analysis. Full scan uses eight chains on ``clk`` and one on ``hclk``,
stitched by location after global placement. ASAP7's ``SDFHx1`` has only
``QN``, so the chains invert. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``rss_clock_gate``, with ``SE`` on ``scan_en``: one per bank, per uplink
slice, for the grant engine and for the core registers.

Derivative rss64
----------------

``rss64`` is the function of ``rss`` with ``RACKS`` set to 64, so ``D``
is 8, and with ten entries instead of six in each local buffer of the
enqueue crossbar. It is a hard macro of its own, synthesized and laid out
anew for the same grade, clocks, modes (``func``, ``shift``), port budgets
and throughput goals as ``rss``. The rules of every section above hold for
it with these values, and the figures that change with them are given here.
The RTL freeze of ``rss64`` is declared on this RTL.

Ports and registers at 64 racks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``enq_full`` grows to 64 bits, one per destination. No other port or
register field changes width, because the fields that carry a rack or slot
number were sized for 64 racks from the start. Their whole range is now in
use: rack numbers (``enq_dest``, the destination of a descriptor word, ``R``
in ``CTRL``) run from 0 to 63 and slot numbers (``slot_id``, the slot fields
of control words and descriptors, ``SLOT``) from 0 to 7. Offer and accept
words carry eight counts in bits [39:0], where ``rss`` uses six in [29:0]
and sends [39:30] as zero. Since a six-bit destination cannot reach 64, the
only descriptors dropped for their destination are local enqueues for ``R``.
On ``up_rx`` every destination is a rack, and a descriptor for ``R`` is a
delivery. The list of changes as seen from outside is in :doc:`interface`,
section Derivative rss64.

Schedule and slot length at 64 racks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cycle of the schedule has eight slots. Uplink ``u`` meets rack
``(8u + s - R) mod 64`` in slot ``s``, so the rack meets each of the other
63 racks once in a cycle, and the self uplink is idle in the slot where
``(s - 2R) mod 8`` is zero.

The bound on the slot length follows as in `Throughput`_. Each relay queue
drains at most 16 descriptors, its depth, in its destination's slot, so one
cycle of eight slots of ``T`` cycles drains at most 16 x 63 = 1,008 relay
descriptors. Relay enqueue of one per cycle needs 1,008 / (8 T) of at least
one, that is ``T`` of at most 126 cycles, with no remainder. At 48 racks the
same bound is 16 x 47 / 6 = 125.3, hence 125. The specification's longest
slot of 100 cycles leaves a margin of 26 cycles, and with the workload's
64-cycle slots the relay drain is at most 1.97 per cycle (1.96 at 48 racks).

Queue banks at 64 racks
~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds eight destinations, so every row of its SRAM is in use: 8 of
8 rows and all 256 words, against 6 rows and 192 words in ``rss``. The
per-queue state is unchanged, and the credits of a bank grow from 240 to 320
bits (five bits for each of eight uplinks and ``D`` rows).

Enqueue crossbar at 64 racks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's local buffer in the enqueue crossbar (:doc:`units`, section
Enqueue crossbar ``rss_enq_xbar``) holds ten entries in ``rss64``, and its
count and full level are four bits wide. ``rss`` keeps six entries.

Six entries were too few at 64 racks. The whole sign-off of run ``r64b``, on
the release 1.1 function at 64 racks, read a local enqueue of 0.988 per
cycle in ``workload`` against the goal of 1.0, and 45 of seeds 1 to 100 read
below 1.0 (lowest 0.965). In the 12 stalled cycles of the window
``enq_full`` was clear and the destination's local queue held 1 to 4
descriptors. The six-entry buffer of one bank was full while relay words of
eight neighbors held that bank's write port, so that a local write got about
one open write cycle in four, and a full buffer holds ``loc_ready`` low for
every bank. With ten entries none of 100 seeds reads below 1.0, and every
testbench run of ``rss64`` passes. The four added entries of 40 bits in each
of eight banks cost 1,280 flops, and the wider counts another eight.

Grant pipeline at 64 racks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant engine still takes one bank a cycle, and each uplink still sends
eight offer words a slot, one per bank, so the sequence of the exchange is
that of ``rss``. Inside a bank every row has its own lane through the stages
of `Pipeline and latency`_, and the lanes work side by side. Eight rows a
bank instead of six make the pipeline wider but no deeper. The RTL carries
eight lanes at either size: at 48 racks rows 6 and 7 are held at zero and
removed by synthesis, and at 64 they carry grants. The occupancy and
reservations of a row are chosen among the eight banks at either size, so
no stage gains logic depth. The pipeline keeps its ten cycles, and the
exchange latency without contention keeps the bound of 12 cycles that
`Pipeline and latency`_ derives for ``rss``.

Uplinks out of service at 64 racks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An uplink out of service meets ``D`` = 8 racks in each cycle of slots, where
it meets 6 in ``rss``, and the relay space of these eight destinations reads
as full. ``row_carry`` has one bit for each of the eight rows. The relay
drain capacity falls from ``16 (RACKS - 1)`` = 1,008 to
``16 (RACKS - 1 - D)`` = 880 descriptors per cycle of eight slots, which is
1.72 per clock cycle with 64-cycle slots (1.71 at 48 racks). The uplink that
is the self uplink in the rack's own slot loses ``D - 1`` = 7 meetings, which
leaves 896, or 1.75 per cycle as at 48 racks. Both stay above the one relay
descriptor per cycle of the workload. In ``workload_off`` the local traffic
of the eight racks behind uplink 3 leaves by relays alone.

Testbench at 64 racks
~~~~~~~~~~~~~~~~~~~~~

The testbench at 64 racks (``rss64/tb.patch``) holds every run of the
testbench of ``rss`` and differs from it as follows:

- The credit rounds of the ``reservation`` run take no more backlog
  in a slot than a 100-cycle slot can enqueue (``slot_period - 24``). At 64
  racks a round would otherwise queue more backlog than the buffer manager
  can enqueue before the slot ends.
- The stale-entry loop of the ``core_reset`` run covers every rack, where it
  covered 48.
- The ``errors`` run leaves out the uplink words for destinations past the
  last rack, which a six-bit field cannot reach at 64 racks.
- The relay drops of the ``errors`` run are aimed at destinations
  ``6D + 4``, 2, ``2D + 2`` and ``4D + 4`` (52, 2, 18 and 36), so that they
  fall in banks 6, 0, 2 and 4 as at 48 racks, and the run takes the rack
  number from ``+rack=N``. A second ``errors`` run as rack 14 reaches
  destination 36 through uplink 6, which racks 5 and 42 never do.
- The fabric model, the buffer manager and the rest of the testbench each
  draw from a random state and a descriptor serial of their own. The two
  models draw in processes of their own on one clock event, whose order a
  simulator may choose, and with one common state the traffic, not the
  design, differed between the RTL and its flattened form.
- ``workload`` runs at the rated load and measures in steady state, the
  16-slot window under saturated traffic becomes the run
  ``workload_window``, and the run ``workload_saturated`` measures the
  saturated traffic in steady state (`Sustained throughput at 64 racks`_).
- ``workload_off`` uses the saturated neighbors of ``workload_window``, and
  holds local enqueue to the derived bound of 1.0 in place of 0.98 (`Local
  enqueue with one uplink out of service`_).
- The run ``fill_drain`` enqueues, in every cycle of 16 slots, for the
  racks that the uplinks meet, so that local queues take writes while their
  direct words are accepted, and a write and an acceptance of one queue
  fall in the same cycle.

Sign-off's mutants check catches 30 of 30 mutants and 19 of 20 in control
logic with these runs. The survivor, ``reserved0[52]`` loading its next value
during a core reset, is proved to change no output of the grant engine
(``make rss64-mutant98``, described in the testbench runs of ``tests/``).

Sign-off allows twelve runs. They are ``workload``, ``workload_window``,
``slot_boundary`` with ``delivery_stall`` and ``reenable_grants``,
``offers`` with ``reservation`` and ``early_offers``, ``core_reset`` with
``fabric_reset``, ``enq_full`` with ``bank_burst`` and ``fill_drain``,
``registers`` with ``uplink_off_register``, ``uplink_out`` with
``kept_offers`` and ``kept_credits``, ``errors``,
``errors`` as rack 14, ``workload_off`` and ``random``. The run
``workload_saturated`` misses its bounds and is run by ``make
rss64-sustained`` outside sign-off, as a listed miss. Two tops of the
project's own sit beside the testbench outside sign-off and read it by
hierarchical names: ``tests/port_trace.sv`` writes every transfer at the
block's ports, and ``tests/rss64_port_usage.sv`` counts what each transmit
port does.

With the separate random states the port traces of ``workload``,
``workload_window`` and ``workload_off`` (seed 1) are equal, byte for byte,
for the RTL in the project's simulator, the RTL in Verilator and the RTL
flattened by Yosys in Verilator, the form that sign-off's mutants check
simulates (``make rss64-traces``, 3,858, 2,321 and 2,349 cycles). Traces of
seeds 1 and 2 differ (``make rss64-traces-bad``). The flattened form was not
run in the project's simulator, where it reads unknown descriptor values
from cycle 64 on.

The runs cost little in simulation. In the sign-off's Verilator build each
RTL run takes under half a second; a netlist run of the earlier 24-slot
``workload`` took 9.3 s of one core, so the 48-slot ``workload`` takes about
twice that, and the netlist simulation of all runs, from four start states
on two netlists, is dominated by its builds. The RTL runs in the project's
simulator take 1 to 3 s each.

Sustained throughput at 64 racks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement of one descriptor per cycle on local enqueue, relay enqueue
and dequeue is measured at the rated load in steady state. In a fabric of
identical racks at the rated load, a rack's relay enqueue is the indirect
share of the other racks' local traffic, at most about one per cycle. Three
runs carry sustained traffic. Each offers one local descriptor a cycle to a
uniformly chosen destination whose ``enq_full`` is low, delivers one
descriptor in seven cycles on each uplink, keeps every ``up_tx_ready`` high
and uses 64-cycle slots. They differ in what the neighbors offer.

.. list-table::
   :header-rows: 1

   * - Run
     - Neighbors' offers
     - Slots before the window
     - Window, slots
     - FIGURE names
   * - ``workload``
     - rated load: the eight neighbors together offer 75 descriptors a slot
       on average, one at a time, each to a destination that the neighbor
       does not meet, so relay enqueue can reach 1.17 per cycle
     - 16
     - 32
     - ``local_enqueue_per_cycle`` and the others of `Throughput`_, which
       the goals read, and ``local_occupancy``, ``relay_occupancy``
   * - ``workload_window``
     - saturated: 16 for every destination that the neighbor does not meet
     - 8
     - 16
     - ``window16_local_enqueue_per_cycle`` and so on
   * - ``workload_saturated``
     - saturated
     - 64
     - 32
     - ``saturated_local_enqueue_per_cycle`` and so on

In all three runs each neighbor starts its slot in ``P+3``, without skew,
and presents one word at a time, chosen in this order of priority:

1. its eight offer words, bank 0 first,
2. the accept word of the next bank, once this block's offer word of that
   bank has been accepted, with each count granted up to 2, as a rack with
   ``CAP`` of 2 and room in every relay queue would grant it,
3. a link-credit word, when two credits are free, or one and no relay
   descriptor is waiting,
4. a delivery, on a link credit of this block, at one in seven cycles from
   the slot start with up to four saved,
5. a relay descriptor for each grant in this block's accept words of the
   slot, without a gap. Grants not used by the end of the slot lapse.

A neighbor has four credits free at the start of its slot. It models no
delivery FIFO, so each delivery-class word of this block frees its credit
again in the cycle in which it is accepted at ``up_tx``.

Each run prints the local and relay occupancy at every slot. A run whose
mean occupancy over the last eight slots of its window exceeds that over the
first eight by more than 0.02 per cycle of the window (41.0 descriptors over
32 slots) fails, because its enqueue rates would then overstate the
sustained rates by as much.

.. list-table:: Occupancy at the slot boundary, bench runs of commit a514955, seed 1 (``make rss64-sustained``)
   :header-rows: 1

   * - Slot
     - 1
     - 8
     - 16
     - 24
     - 32
     - 48
     - 64
     - 80
     - 96
   * - ``workload``, local
     - 54
     - 43
     - 34
     - 46
     - 33
     - 35
     -
     -
     -
   * - ``workload``, relay
     - 0
     - 289
     - 307
     - 293
     - 324
     - 287
     -
     -
     -
   * - ``workload_saturated``, local
     - 54
     - 36
     - 41
     - 77
     - 83
     - 93
     - 115
     - 165
     - 187
   * - ``workload_saturated``, relay
     - 0
     - 373
     - 643
     - 771
     - 812
     - 824
     - 843
     - 831
     - 821

In these runs both levels settle within eight slots at the rated load.
Over the window the local occupancy lies between 33 and 50 (mean 43.2) and
the relay occupancy between 222 and 324 (mean 269.5). Saturated, the relay
occupancy levels off by slot 32 and lies between 710 and 844 over the window
(mean 742.1). The local occupancy stays far below the 12 (``RACKS`` - 1) =
756 at which every destination is flagged. Over the window it lies between
103 and 298 (mean 199.9) and rises and falls with a period of eight slots,
and in seed 1 it ends the window higher than it starts (`Saturated
traffic`_).

Rated load
^^^^^^^^^^

.. list-table:: ``workload``, bench runs of commit a514955 at 1.176 ns, window of slots 17 to 48 (``make rss64-sustained``, ``make rss64-seeds``)
   :header-rows: 1

   * - FIGURE
     - Seed 1
     - Seeds 1 to 100, lowest (seed), median, highest
   * - ``local_enqueue_per_cycle``
     - 1.000
     - 1.000, 1.000, 1.000
   * - ``relay_enqueue_per_cycle``
     - 1.154
     - 1.074 (32), 1.126, 1.188
   * - ``dequeue_per_cycle``
     - 2.164
     - 2.057 (32), 2.129, 2.188
   * - ``exchange_latency_cycles``
     - 4
     - 4 in every seed
   * - ``delivery_per_cycle``
     - 1.104
     - 1.100 (12), 1.103, 1.106

Every seed passes, so ``rss64`` sustains one descriptor per cycle on each of
the three paths at the rated load in steady state. In the same bench runs of
seeds 1 to 100 (``make rss64-seeds``), ``workload_off`` reads a local
enqueue of 1.000 in every seed (relay 1.434 to 1.536, dequeue 2.038 to
2.199), and so does ``workload_window`` (relay 1.446 to 1.651, dequeue 2.013
to 2.220). Both read an exchange latency of 4 cycles in every seed. Seed 50
stalls local enqueue in both runs, for three cycles of ``workload_off`` and
five of ``workload_window``, and still reads 1.000 over the window.

Saturated traffic
^^^^^^^^^^^^^^^^^

The bounds of ``workload_saturated`` follow from the schedule, the queue
depths, the dequeue order and the bank port:

1. A neighbor offers 16 for each destination, and the grant engine grants up
   to ``8 CAP`` = 16 for a destination in a slot, so every relay queue is
   full when its destination is met.
2. Each uplink sends its neighbor's relay queue first, then the local queue
   of that neighbor, then granted indirect words.
3. In a 64-cycle slot an uplink spends eight cycles on offer words, eight
   on accept words, at most 11 on link-credit words (one for each delivery
   received, at one in seven cycles, and one at the start) and one at the
   slot boundary, the cycle of ``slot_start``. The transmit port takes the
   offer word of bank 0 in ``P+3``, so the first offer word leaves in
   ``P+4`` (`Slot timing`_). That leaves 36 cycles for descriptors.
4. A local queue receives 64 D / (RACKS - 1) = 8.1 descriptors between two
   meetings on average, so a full relay queue and the local queue need
   about 24 cycles at a meeting, within the 36.
5. The neighbor's bank serves those 24 reads and at most 16 relay and 8
   local writes in a slot, 48 accesses in the 59 cycles that the boundary
   leaves for reads.
6. Every relay queue therefore drains its 16 entries at each meeting, which
   allows ``16 (RACKS - 1) / (64 D)`` = 1.969 relay descriptors per cycle
   at 64 racks (1.958 at 48). Every local queue drains at its meeting, so
   local enqueue keeps the offered one per cycle, and dequeue carries the
   sum.

The run holds local enqueue to at least 1.0, relay enqueue to the drain
capacity less 0.07 (1.899) and dequeue to the capacity plus 0.93 (2.899).
The 0.07 allows for the swing of the relay occupancy over the window.

.. list-table:: ``workload_saturated``, bench runs of commit a514955 at 1.176 ns, window of slots 65 to 96 (``make rss64-sustained``, ``make rss64-seeds``)
   :header-rows: 1

   * - FIGURE
     - Bound
     - Seed 1
     - Seeds 1 to 100, lowest (seed), median, highest
   * - ``saturated_local_enqueue_per_cycle``
     - 1.0
     - 1.000
     - 1.000, 1.000, 1.000
   * - ``saturated_relay_enqueue_per_cycle``
     - 1.899
     - 1.727
     - 1.690 (50), 1.721, 1.751
   * - ``saturated_dequeue_per_cycle``
     - 2.899
     - 2.702
     - 2.657 (19), 2.713, 2.762
   * - ``saturated_exchange_latency_cycles``
     -
     - 4
     - 4 in every seed
   * - ``saturated_delivery_per_cycle``
     -
     - 1.054
     - 1.034 (15), 1.048, 1.063
   * - ``saturated_local_occupancy``
     -
     - 199.9
     - 140.3 (3), 198.7, 281.2

Local enqueue meets its bound in every seed. Every seed misses the relay
bound, by 0.148 to 0.209 per cycle (0.172 in seed 1), and the dequeue bound,
by 0.137 to 0.242 (0.197 in seed 1). In 17 seeds the local occupancy also
grows by more than the 41.0 of the occupancy check, by 56.9 in seed 1 and at
most 86.6 (seed 100). Over the 100 seeds the change of the local level
runs from a fall of 79.9 (seed 12) to a rise of 86.6, with a median rise of
2.9. The miss is listed in ``signoff/pending`` as ``rss64_saturated``.

The derivation leaves out the link credits of delivery-class words, and
they cause the miss. A relay word for the neighbor and a direct word are
both of the delivery class at the neighbor, and such a word waits at the
head of the transmit buffer until a link credit is there. The counts below
come from ``make rss64-sustained``, which runs seed 1 of ``workload`` and
``workload_saturated`` with ``tests/rss64_port_usage.sv``, in bench runs of
commit a514955. They are cycles per uplink and slot over each window,
averaged over the eight uplinks, with the range over the uplinks.

.. list-table:: Transmit ports, cycles per uplink and slot, bench runs of commit a514955, seed 1 (``make rss64-sustained``)
   :header-rows: 1

   * - Count
     - ``workload``, slots 17 to 48
     - ``workload_saturated``, slots 65 to 96
   * - offer, accept and link-credit words
     - 7.88, 7.88, 9.80
     - 7.88, 7.88, 8.88
   * - relay words
     - 9.31
     - 13.90 (13.62 to 14.00)
   * - direct words
     - 1.59
     - 3.03 (2.12 to 3.62)
   * - indirect words
     - 6.40
     - 4.69 (2.72 to 7.56)
   * - idle, cycle of ``slot_start`` or self uplink
     - 1.98
     - 1.98
   * - idle, delivery-class word waits for a link credit
     - 1.84
     - 12.30 (6.97 to 17.09)
   * - idle, transmit buffer empty
     - 17.31
     - 3.47
   * - dequeue read refused, transmit buffer without room
     - 11.49
     - 21.43 (15.47 to 27.09)
   * - neighbor's descriptor held at ``up_rx``
     - 1.58
     - 3.93 (1.62 to 7.12)
   * - neighbor's link-credit word held at ``up_rx``
     - 0.73
     - 7.23 (1.97 to 10.97)
   * - mean occupancy at the slot start, local and relay
     - 42.9, 269.3
     - 193.8, 744.1

At the slot boundary an uplink is idle only in the cycle of ``slot_start``.
Uplink 1 is the self uplink in one slot of eight, which raises the mean of
that row from 1.00 to 1.98.

Under saturated relay traffic the receive port of an uplink holds a relay
word while the uplink's four-entry relay buffer toward the enqueue crossbar
is full, and the neighbor's next word, often its link-credit word, waits
behind it at ``up_rx``. The delivery-class word at the head of the transmit
buffer then waits for that credit, the buffer fills, and the dequeue network
gives the uplink no read. The waits grow from uplink 0 to uplink 7. Relay
words come first, so the relay queues send 13.9 of their 16 entries a
meeting, short of the 16 that the relay bound assumes. The local queues get
3.03 direct and 4.69 indirect words per uplink and slot, 0.965 local
descriptors per cycle against the 1.000 enqueued, so the local occupancy of
seed 1 grows through the window. At the rated load the same waits take 1.84
and 0.73 cycles a slot, and the ports stand idle for want of work 17.31
cycles a slot.

Saturated relay traffic is beyond the rated load, and the order of relay,
direct and indirect words is the requirement's. A design that met the
saturated bounds would have to let indirect words pass a delivery-class word
that waits for a credit, or keep credit words from waiting behind relay
words at the receive port. Both change the uplink slice and the dequeue
network, and the rated load needs neither, so the miss stays listed with its
cause.

One further limit comes from reasoning and is not measured. The bench's
neighbors return link credits without delay. A fabric link with a latency
of ``L`` cycles each way lets an uplink send at most four delivery-class
words per round trip of about ``2L + 5`` cycles, so that at ``L`` = 8 an
uplink could send about 12 a 64-cycle slot, close to the 10.9 relay and
direct words per slot that the rated load needs.

At 48 racks the same runs use a copy of ``rtl/`` and ``tb/`` with
``tests/cases/sustained48.patch`` applied to the testbench (``make
sustain48-sustained`` and ``make sustain48-seeds``). The saturated bounds
are 1.0, 1.888 and 2.888.

.. list-table:: 48 racks, bench runs of commit a514955 at 1.176 ns (``make sustain48-sustained``, ``make sustain48-seeds``)
   :header-rows: 1

   * - FIGURE
     - Seed 1
     - Seeds 1 to 100, lowest (seed), median, highest
   * - ``local_enqueue_per_cycle``
     - 1.000
     - 0.996 (14), 1.000, 1.000
   * - ``relay_enqueue_per_cycle``
     - 1.122
     - 1.070 (52), 1.117, 1.168
   * - ``dequeue_per_cycle``
     - 2.125
     - 2.083 (52), 2.125, 2.169
   * - ``exchange_latency_cycles``
     - 4
     - 4 in every seed
   * - ``delivery_per_cycle``
     - 1.097
     - 1.092 (12), 1.096, 1.100
   * - ``saturated_local_enqueue_per_cycle``
     - 0.998
     - 0.992 (9), 1.000, 1.000
   * - ``saturated_relay_enqueue_per_cycle``
     - 1.680
     - 1.632 (20), 1.663, 1.684
   * - ``saturated_dequeue_per_cycle``
     - 2.664
     - 2.608 (20), 2.650, 2.681
   * - ``saturated_exchange_latency_cycles``
     - 4
     - 4 in every seed

At the rated load 24 of 100 seeds read a local enqueue below 1.0 and fail,
six of them at 1.000 when rounded. They stall local enqueue for one to ten
cycles of the run. Each stalled cycle in the window follows one in which the
local stream waits on ``loc_ready`` of the enqueue crossbar, which is low
while any one of its six-entry local buffers is full, and none follows a
full queue count (`Local enqueue with one uplink out of service`_). With the
ten-entry buffers of ``rss64`` no seed of ``workload`` stalls at 64 racks
(`Enqueue crossbar at 64 racks`_).

Saturated, every seed misses the relay bound, by 0.204 to 0.256 per cycle
(0.208 in seed 1), and the dequeue bound, by 0.207 to 0.280 (0.224 in seed
1). Local enqueue misses its bound of 1.0 in 36 seeds, eight of them at
1.000 when rounded, and in seeds 1 and 9 its stalls are those of the
crossbar's local buffers. In seeds 13 and 69 the local occupancy grows by
more than 41.0. The transmit ports of seed 1 show the cause found at 64
racks, with 11.20 cycles per uplink and slot of credit wait (6.56 to
15.03), 6.67 of link-credit words held at ``up_rx`` and 19.96 of dequeue
reads refused for want of room.

Size of rss64
~~~~~~~~~~~~~

The table compares the frozen RTL of ``rss`` and its release 1.0 layout with
the first synthesis of the release 1.1 function at 64 racks, whose first
layout pass was run ``r64a``, and with the frozen RTL of ``rss64``, routed in
run ``r64c``. The routed cell area is the area of the standard cells of the
routed design without fill, decap, taps and macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rss``
     - First synthesis at 64 racks
     - ``rss64``, frozen RTL
     - Growth of ``rss64``
   * - Cells, synthesized
     - 121,893
     - 140,389
     - 145,099
     - 19.0%
   * - Registers
     - 28,943
     - 32,633
     - 33,921
     - 17.2%
   * - Cell area, synthesized (um2)
     - 20,454
     - 23,022.6
     - 23,677.9
     - 15.8%
   * - Cell area, routed (um2)
     - 26,327.5
     - 30,194.1 (``r64a``)
     - 31,194.1 (``r64c``)
     - 18.5%

The growth is in per-destination state: queue state and credits in the
banks, occupancy, reservations and pending counts in the grant engine, and
counts, flags and offer snapshots in the enqueue port, with the two grant
lanes that are idle at 48 racks. The ten-entry local buffers add the 1,288
registers between the two syntheses at 64 racks. The planned size of
``rss64`` in the specification's limits is 293,000 cells, twice the estimate
of 146,500 cells made for the derivative. The requirement's estimate of about
50,000 cells was made for the design at its planned size and does not hold
at 64 racks, where the per-destination state grows with the rack count. The
sign-off ceiling is half as much again, 439,500 synthesized cells. No cell
is added or removed to reach a count.

Floorplan and outline of rss64
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is that of ``rss`` at a larger size, made by the same layout
scripts, and the data flow is the same. The uplinks' pins lie on the south
edge in uplink order, the buffer manager's and the slot pulse's on the north
edge, the AHB slave's on the west edge and the scan pins on the east edge.
The banks stand upright in a row, in mirrored pairs about a 15.12 um channel,
with bank ``b`` above the slice of uplink ``b``. The placer puts the grant
engine's pipeline in the central columns of the southern band, among the
uplink slices that feed it, with its occupancy and reservation counters at
the west end of that band.

The outline was fixed twice. The first pass ``r64a``, on the release 1.1
function at 64 racks, was sized from the plan's estimate of 31,600 um2 of
routed cells, with a die of 320.976 x 200.880 um and a core of 316.656 x
196.560 um (62,241.9 um2). It routed 30,194.1 um2 of standard cells,
3,000.5 um2 of macros (8 x 375.06 um2) and 224.2 um2 of taps, 53.7% of the
core. The outline fixed from ``r64a`` for 56%, a die of 314.928 x 196.560
um, routed the same RTL at 56.2% (``r64b``) and the frozen RTL at 57.6%
(``r64c``, 31,194.1 um2 of standard cells). The outline of ``rss64`` is
therefore fixed from ``r64c``. With an allowance of 250 um2 for the taps,
the core needs

    (31,194.1 + 3,000.5 + 250) / 0.56 = 61,508 um2

For an aspect of 1.6 its height is sqrt(61,508 / 1.6) = 196.07 um, rounded
to whole steps of eight rows (2.16 um) to 196.560 um (91 steps). Its width
is 61,508 / 196.560 = 312.92 um, rounded to steps of eight sites (0.432 um)
to 312.768 um (724 steps). The die adds 2.16 um on each side. Run ``r64d``
routed the frozen RTL at this outline at 55.8%, and run ``r64f``, the
release 1.2 RTL at 64 racks, at 56.3%.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rss``
     - ``rss64``
   * - Die
     - 292.032 x 185.760 um (54,248 um2), 1.57:1
     - 317.088 x 200.880 um (63,697 um2), 1.58:1
   * - Core
     - 287.712 x 181.440 um (52,202 um2)
     - 312.768 x 196.560 um (61,478 um2)
   * - Core edge inside the die
     - 2.16 um on each side
     - 2.16 um on each side
   * - Uplink slice width (core width / 8)
     - 35.964 um
     - 39.096 um
   * - Bank row (40% of the core height)
     - 75.60 to 117.60 um
     - 79.92 to 121.92 um
   * - Routed utilization
     - 56.7% (``rss18``)
     - 56.3% (``r64f``)

Sources and build of the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are built from one checkout. ``rss`` is built from ``rtl/`` and
``tb/``, which hold the release 1.1 function with the repairs of release
1.2. ``rss64`` applies ``rss64/rtl.patch`` (top module renamed ``rss64``,
``RACKS`` = 64, ten-entry local buffers in ``rtl/rss_enq_xbar.v``),
``rss64/tb.patch`` (testbench at 64 racks) and ``rss64/sim.patch`` (scan and
reset benches) to a copy of these sources and benches in
``build/rss64/src``. Only the top module and the enqueue crossbar differ
from ``rss``, and every other unit is the same file. Its synthesis and
layout run the same flow scripts in ``build/rss64``, with the level's
settings (level name, routed cell area, utilization, aspect and bank row
height) in ``rss64/settings.tcl`` where those of ``rss`` are in
``flow/rss_settings.tcl``. The settings hold the routed cell area of
``r64c`` rounded to 31,200 um2, which gives the same outline. Its locked
limits are those of ``rss`` with two differences: the planned size of
293,000 cells (`Size of rss64`_) and the outline, held as a goal of a die
area of at most 63,697 um2.

Releases 1.0 and 1.1 are built at their own commits (``cd43365`` and
``56a2ff4``), where release 1.1 is the change of ``eco/`` made as an ECO on
the routed database of release 1.0. ``eco/`` stays in the tree for that
reason and is not part of the build.

``rss64`` carries no spare cells, as ``rss`` carries none. A later change
can be made as release 1.1's was, with the new cells placed in spans of fill
and decap on the routed database.
