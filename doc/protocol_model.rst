Protocol models
===============

Two Murphi models check the slot-exchange protocol of Hornshark-RSS with the
rumur model checker. ``model/exchange.m`` holds the messages between racks,
one step per message. ``model/pipeline.m`` holds the grant tables and the
dequeue read and acceptance path of one bank, one step per clock cycle. Both
are explored exhaustively at the sizes below. ``make model`` builds and runs
them, together with the variants that reproduce each counterexample, into
``build/model``. It needs ``rumur`` (Debian package) and a C compiler, and
each verifier runs on two threads.

Exchange model
--------------

Rack 0 is the grantor. It holds the relay queue of one destination rack,
receives offers on two uplinks from racks 1 and 2, grants with the rule and
``CAP`` of the specification (section Slot exchange) and keeps reservations
per slot. Racks 1 and 2 hold local queues for the destination, offer their
occupancy at each slot start and send on the credits of the current slot's
accept word. The destination rack is modelled by its receive side only: a
delivery FIFO that drains at any time, and link credits promised with
``promised`` and ``promised_previous`` (section Link credits for deliveries).

Each pair of units that exchanges words is joined by one lossless link per
direction that keeps word order and holds at most ``LINK`` words. A word is
received in the state the receiver is in when it arrives, and the receive
rules of the Hornshark-RSS interface (section Receive rules) apply to it. A word that no state expects (a link credit on a peer link, a
control word toward the destination, a delivery without a link credit) ends
the run with an error.

The cycle has three slots. Rack ``r`` meets the destination in slot ``r``, so
in slot 0 both senders offer and their requests collide at the grantor, and in
slots 1 and 2 one sender sends direct. Each unit takes its own slot pulse.
Pulses may be skewed by one slot at most, and the destination pulses with the
grantor. The offer deadline is not timed: the grantor may grant at any step
after its slot start, and a word that has not arrived counts as zero offers.

The grantor can take one core reset at any step. Its queue and reservations
are lost, words that reach it while it is disabled are dropped, and it is
enabled again at a later slot pulse. A sender's reset only empties its own
local queue and is not modelled.

.. list-table:: Exchange model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - racks exchanging offers and accepts
     - 3, plus the destination
     - 64
   * - uplinks offering to the grantor
     - 2
     - up to 8
   * - slots in the cycle
     - 3
     - ``D``
   * - relay and local queue depth
     - 2
     - 16
   * - ``CAP``
     - 1
     - 2
   * - delivery FIFO
     - 1
     - 4
   * - words in flight per link
     - 2
     -
   * - descriptors injected per run
     - 2
     -
   * - core resets per run
     - 1
     -

``CAP`` is scaled with the depth so that ``CAP`` times the offering uplinks
equals the depth, as it does in the design (2 x 8 = 16).

Two timing facts that the specification relies on are constants of the model,
and the variants in `Findings`_ turn them off:

- ``WORDS_WITHIN_SLOT``: every word sent in slot ``s`` has arrived before any
  unit enters slot ``s+2``, and every delivery of slot ``s`` has arrived
  before the destination clears ``promised_previous``.
- ``DEADLINE_BEFORE_PULSE``: the grantor has granted slot ``s`` before any
  neighbour takes the pulse of slot ``s+1``.

Pipeline model
--------------

The pipeline model contains one relay queue in bank 0 with its flop state
(``head``, ``tail``, ``count``, ``unread``, ``rd``, ``owner``), the SRAM
entries, the two-entry write buffer with ``write_demand``, the receive FIFO in
front of the enqueue crossbar, the macro output register, a two-entry
transmit buffer per uplink and the acceptance events back to the bank. One
neighbour fills the queue on the grants of the grant engine, whose relay
occupancy and reservations are kept as in the specification (section Relay
occupancy and reservations). Two uplinks read the queue, which is harder than
the design's case for a relay queue (one reader a slot) and the same as the
case for a local queue.

Every input is free in every cycle: the shift, whether the network starts a
read of bank 0, ``up_tx_ready`` of both uplinks, an arrival on the
neighbour's remaining credit, a crossbar transfer and an early lapse of the
neighbour's credits. The slot is 12 cycles long. Cycle 0 is ``slot_start``
(``P+2``), so cycle 0 is the last one in which a word of the old slot can
transfer at ``up_tx``.

.. list-table:: Pipeline model timing, cycles after slot start
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - old-slot words may still transfer; at its end every old-epoch word in
       the read pipeline and the transmit buffers is discarded
   * - 0 to 4
     - no read is started
   * - 2
     - grant chain reads occupancy and the previous slot's reservations
   * - 4
     - ``rd`` returns to ``head``, ``unread`` to ``count``, owners released
   * - 6
     - grant totals written, reservations of slot ``s-2`` released
   * - 10 onward
     - neighbour's granted descriptors may arrive, until cycle 2 of the next
       slot (tagged with the previous slot by then)
   * - read + 1, read + 2
     - macro output register, then rotated into the transmit buffer
   * - transfer + 2
     - acceptance reaches the bank (``head``, ``count``) and the grant engine
       (occupancy); ``ACCEPT_DELAY`` sets the 2

Grants take the whole free space (``min`` with an offer that is always
larger), which is the worst case for overflow. Descriptor numbers run modulo
4, which is enough to see a duplicate or a skipped descriptor at the transmit
port.

What the models leave out
-------------------------

- More than one destination, and the bank order of the grant engine. Grants
  of different destinations do not interact.
- Offers from the grantor to the senders and grants in that direction, and
  relay traffic held by the senders.
- Local enqueue into the pipeline model's queue, ``enq_full`` and the local
  port's occupancy, the other seven banks and the rotating priority of the
  shift choice, which the model replaces by a free choice of shift.
- Core reset in the pipeline model, sender resets, and the AHB side.
- Exact cycle counts in the exchange model, and slots of realistic length in
  the pipeline model.
- Core reset together with three descriptors. That run exceeds five
  minutes, so three descriptors (needed for one uplink to offer the whole
  queue while the other offers too) are checked without a reset.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Form
   * - no relay queue over its depth, no granted descriptor dropped
     - both
     - error on a relay write into a full queue
   * - relay queue and its reservations of the current and previous slot
       within the depth
     - exchange
     - invariant
   * - relay occupancy plus reservations within the depth, occupancy equals
       the descriptors arrived and not accepted
     - pipeline
     - invariants
   * - no descriptor lost or duplicated
     - exchange
     - invariant over every queue and link, with the descriptor's recorded
       place, and an error on a second delivery
   * - every descriptor accepted at ``up_tx`` exactly once and in queue order
     - pipeline
     - assertion at every transfer against the next expected number
   * - order within a queue
     - both
     - invariant on local queues, and on relay entries from one sender
   * - no read of an unwritten entry, no write over a stored entry
     - pipeline
     - assertions
   * - read data leaves on the uplink that started the read
     - pipeline
     - assertion
   * - grant share: with free space for every offering uplink, each gets a
       grant
     - exchange
     - assertion in the grant step
   * - delivery FIFO never overrun, every delivery covered by a link credit
     - exchange
     - errors
   * - some step is always possible
     - both
     - deadlock check (``stuck``)
   * - every descriptor is eventually delivered, or lost in a core reset
     - exchange
     - liveness: reachable from every state
   * - accepts, credits and offers only in the states that expect them
     - exchange
     - errors

The pipeline model also reports seven cover properties (queue full, reads by
each uplink, an old word sent in the slot start cycle, an acceptance landing
after the slot start, a write left waiting, an arrival using the previous
slot's reservation), all of which are reached.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``exchange``
     - 4,476,766
     - 121 s
     - pass, liveness included
   * - ``exchange_share`` (three descriptors, no reset)
     - 3,653,215
     - 112 s
     - pass, liveness included
   * - ``exchange_reset`` (depth 1, no grants in the first slot after enable)
     - 3,400,616
     - 82 s
     - pass, liveness included
   * - ``pipeline``
     - 57,840
     - 6 s
     - pass, every cover reached
   * - ``pipeline_delay4`` (acceptances four cycles after the transfer)
     - 94,224
     - 11 s
     - pass, every cover reached

Times are wall-clock on two threads, for the check alone. Generating and
compiling each verifier takes a few seconds more.

Findings
--------

Each variant below changes one or two constants of a model and stops at the
first error, within a few seconds and a few hundred thousand states at most.
With two threads the trace found can differ from run to run, and the traces
below are typical ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Error
   * - ``exchange_nocap``
     - ``CAP`` equal to the depth, three descriptors, no reset
     - grant share
   * - ``exchange_firstslot``
     - depth 1, grants in the first slot after enable
     - relay queue over its reservations
   * - ``exchange_deadline``
     - a neighbour's pulse may come before the grant
     - next-slot offer while the current one waits
   * - ``exchange_late``
     - words may arrive later than one slot
     - delivery without a link credit
   * - ``pipeline_rewind``
     - rewind at ``slot_start``, reads from the next cycle
     - read of an unwritten entry
   * - ``pipeline_refuse``
     - a bank with a pending write may refuse a read and serve it a cycle
       later
     - read data under another uplink's shift
   * - ``pipeline_delay5``
     - acceptances reach the bank five cycles after the transfer
     - read of an unwritten entry

Grant without a cap
   Sender 1 holds two descriptors and sender 2 one. In slot 0 both offer,
   the relay queue is empty, and uplink 0 takes both free entries. Uplink 1
   gets nothing, and does so in every slot in which uplink 0 offers the free
   space. With the cap of the specification each offering uplink gets a
   grant whenever the queue is empty (``exchange_share``). Note that with
   less free space than ``CAP`` times the offering uplinks, the fixed uplink
   order still decides and the lowest uplinks take it.

Grants in the first slot after a core reset
   The grantor grants one entry to sender 2 in slot 1 and then takes a core
   reset, which clears its reservations. Sender 2 still holds the credit and
   sends. The grantor is enabled at the next pulse, finds the queue empty
   and no reservation, and grants the whole queue to sender 1 in slot 2.
   Sender 2's descriptor, tagged with slot 1, then arrives and is stored
   without a reservation, so a granted descriptor of sender 1 will find the
   queue full and be dropped. This is a fault of the specification. The
   model with the change below passes.

Next-slot offer before the grant
   Sender 1 takes the pulse of slot 1 before the grantor has granted slot 0.
   Its offer of slot 0 is still waiting in the single offer buffer of that
   uplink and bank when its offer of slot 1 arrives. The specification keeps
   one word per bank and has no rule for this case. ``DEADLINE`` can be set
   to 255 cycles while slots are as short as 40, so it can happen in the
   design. This is a fault of the specification.

Late words
   The destination promises a link credit to rack 1 in slot 1 and then
   takes its next pulse while rack 1 is still in slot 1. Rack 1 sends a
   delivery on the credit, and the destination clears ``promised_previous``
   before it arrives. The delivery then has no credit, and the FIFO can be
   overrun, which in the design stops ``up_rx``. Reservations rest on the same
   timing: a descriptor of slot ``s`` that arrives after the grants of slot
   ``s+2`` were computed is not covered. The specification relies on bounded
   pulse skew and link latency without stating the bound.

Rewind at the slot boundary
   Descriptor 0 is accepted at ``up_tx`` in the last cycle of a slot. The
   queue is rewound at ``slot_start`` while the acceptance is still on its
   way, so ``rd`` returns to the old ``head`` and ``unread`` to the old
   ``count``. The acceptance lands a cycle later and moves ``head`` past the
   entry, but ``unread`` still counts it. The next read takes the entry that
   was already sent. In the design the SRAM still holds it, so it is sent a
   second time and its acceptance moves ``head`` over the next descriptor,
   which is lost. The specification's rule (rewind at ``slot_start + 4``, no
   reads from ``slot_start``) removes it, and the model passes with it.

Slow acceptance events
   With ``ACCEPT_DELAY`` of 4 the model passes. With 5, an acceptance made
   in the ``slot_start`` cycle lands in ``slot_start + 5``, after the rewind,
   and the trace is the one of the rewind at the boundary. The RTL must bring
   every acceptance to its bank within four cycles of the transfer, counting
   every register on the way. The specification states the rewind cycle but
   not this bound.

Refused reads
   The network starts a read of bank 0 for uplink 0 under shift 0 while the
   bank has a write pending. A bank that served the write first and the read
   a cycle later would send the data through the rotator under the next
   cycle's shift, here 1, so it would leave on uplink 1. The specification's
   rule that a started read is never refused removes it.

Specification changes
---------------------

The model runs suggest these additions to the Hornshark-RSS specification:

- Core reset (section Clocks, resets and modes, and section Slot exchange):
  in the first slot after the enable rises, every accept word carries zero
  grants, because descriptors granted before the reset may still arrive
  without a reservation.
- Offer receipt (section Slot exchange): an offer word of the current slot
  that arrives after its bank has been granted is dropped and counted in
  ``CNT_CONTROL``. Every bank must be granted before a next-slot word for it
  can arrive, so ``DEADLINE`` plus 10 cycles (seven for the bank order and
  three to the grant chain) plus the largest lead of a neighbour's pulse must
  stay below the shortest slot of 40 cycles. The reset value 24 leaves about
  six cycles for the lead, and the register's range of 255 must be limited
  accordingly. Keeping a second word per bank for the next slot would remove
  the limit instead.
- Dequeue (section Slot boundary): an acceptance at ``up_tx`` reaches its
  bank at most four cycles after the transfer.
- Slot timing (section Slot timing): the largest skew between the pulses of
  two racks, plus the link latency, must be less than 16 cycles. The release
  of reservations two slots later and the clearing of ``promised_previous``
  both rest on it.

Decisions not stated in the specification
-----------------------------------------

- Reservations are kept per slot number in the exchange model, and as
  current and previous in the pipeline model. Two registers per destination
  indexed by ``slot_id[0]`` would break for odd ``D`` (7 for 56 racks) at the
  wrap of ``slot_id``, so the index must be a toggle kept by the block.
- Words that reach a rack between its core reset and its first slot are
  taken and dropped.
- A rack is enabled again at a pulse after the slot of its reset, never in
  the same slot.
- The rewind in ``slot_start + 4`` uses ``head`` and ``count`` after the
  acceptances that land in that cycle.
- Acceptance events reach the bank and the grant engine in the same cycle,
  two cycles after the transfer.
- The relay drop check uses ``count`` before an acceptance in the same
  cycle.
- A write's wait for ``write_demand`` restarts after every write.
- A word of the old slot in the transmit buffer may still transfer in the
  ``slot_start`` cycle and is discarded at its end.
- The grantor's offer buffer takes a next-slot word over a current-slot word
  whose bank has been granted.
