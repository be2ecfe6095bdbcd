Hornshark-RSS interface
=======================

This document defines what is seen at the ports and registers of ``rss``,
fully enough to verify the block from. Behaviour behind it is in
:doc:`specification`. ``RACKS`` is 48 unless stated, so ``D`` is 6.

All ports except ``hclk``, ``scan_en``, ``scan_in`` and ``scan_out`` are
registered inside the block. Inputs are sampled on the rising edge of their
clock and outputs change only after it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - ``slot_pulse``
     - in
     - 1
     - clk
     - slot start strobe, one cycle
   * - ``slot_id``
     - in
     - 3
     - clk
     - global slot number modulo ``D``, valid with ``slot_pulse``
   * - ``up_rx_valid``, ``up_rx_ready``
     - in, out
     - 8, 8
     - clk
     - receive handshake of uplink ``u`` in bit ``u``
   * - ``up_rx_data``
     - in
     - 384
     - clk
     - receive word of uplink ``u`` in [48u+47:48u]
   * - ``up_tx_valid``, ``up_tx_ready``
     - out, in
     - 8, 8
     - clk
     - transmit handshake of uplink ``u``
   * - ``up_tx_data``
     - out
     - 384
     - clk
     - transmit word of uplink ``u`` in [48u+47:48u]
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - 1, 1
     - clk
     - local enqueue handshake
   * - ``enq_dest``
     - in
     - 6
     - clk
     - destination rack
   * - ``enq_desc``
     - in
     - 34
     - clk
     - descriptor
   * - ``enq_full``
     - out
     - ``RACKS``
     - clk
     - bit ``d`` high while local queue ``d`` holds 12 or more
   * - ``dlv_valid``, ``dlv_ready``
     - out, in
     - 2, 2
     - clk
     - delivery handshake, lane ``l`` in bit ``l``
   * - ``dlv_desc``
     - out
     - 68
     - clk
     - delivered descriptor of lane ``l`` in [34l+33:34l]
   * - ``dlv_uplink``
     - out
     - 6
     - clk
     - uplink that received lane ``l``'s descriptor, in [3l+2:3l]
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 300 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, synchronous, active low
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, high while any enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``hclk``

Handshakes
----------

Every valid/ready pair transfers in a cycle where both are high. A valid word
stays, with its data unchanged, until it is transferred, with one exception:
at the uplink slot boundary (cycle ``P+3`` below) ``up_tx_valid`` may fall
without a transfer, and the word is withdrawn. The block's inputs may do the
same on ``up_rx``.

Uplink words are defined in :doc:`specification`, section Uplink words.

Slot timing at the ports
------------------------

``slot_pulse`` is high for one cycle ``P`` with ``slot_id``. The new slot
begins at the uplink ports in cycle ``P+3``. Words accepted on ``up_tx`` up
to ``P+2`` belong to the old slot and the old neighbor, and from ``P+3`` on
to the new ones. A received word is judged by its slot field (see `Receive
rules`_). In slot ``s`` uplink ``u`` is connected to
``(D*u + s - R) mod RACKS``. The self uplink (the one connected to ``R``)
sends nothing for the slot, and neither does an uplink that is out of
service (``UPLINK_OFF``, release 1.1). The other uplinks are the connected
ones.

In each slot each connected uplink sends, in this order of priority:

1. eight offer words, bank 0 first,
2. eight accept words, bank 0 first,
3. link-credit words,
4. descriptors: relay descriptors for the neighbor, then local descriptors for
   the neighbor, then local descriptors for other destinations on the credits
   that the neighbor granted.

The first offer word can appear in ``P+4``, and no other word leaves before
the eighth offer word of the slot. While ``up_tx_ready`` is low, one
descriptor or link-credit word taken into the port before a control word
became due can go out ahead of it. No other word passes a due control word.

Relay and direct reads have priority whenever the neighbor's bank can be
read. An indirect word leaves ahead of a relay or direct word of the same
uplink only while that bank is held for a write, or in the few cycles after
the relay or direct word's entry is written. Descriptors of one queue leave
in the order they were enqueued, across all uplinks.

Exchange latency, counted from the later of the last offer word of the slot
accepted at any ``up_rx`` and cycle ``P``, to the first accept word presented
at each connected ``up_tx``, is
at most 12 cycles when every ``up_tx_ready`` is high.

Receive rules
-------------

The slot field of a control word accepted from ``P+1`` on is judged against
the new slot. The slot is that of the latest ``slot_pulse``, also while no
slot runs. At every pulse, also one that starts no slot, the uplink keeps only
the offer words of that pulse's slot, and loads or drops the link credits
kept for the next slot. So the first slot after the enable rises counts only
the words received for it since the pulse before it, and ``CNT_CONTROL``
counts words received while no slot runs as in any slot.

.. list-table::
   :header-rows: 1

   * - Word received on uplink ``u``
     - Outcome
   * - offer, slot current or next
     - kept as the offer of ``u`` for its bank; a later word of the same slot
       and bank replaces it
   * - offer, accept or link credit, previous slot
     - dropped without counting
   * - offer, other slot
     - dropped, ``CNT_CONTROL`` counts it
   * - accept, slot current
     - sets the credits of ``u`` for the ``D`` destinations of its bank
   * - accept, other slot
     - dropped, ``CNT_CONTROL``
   * - link credit, slot current
     - adds its credits to the delivery credits of ``u``
   * - link credit, slot next
     - kept and added at the next slot start
   * - link credit, other slot
     - dropped, ``CNT_CONTROL``
   * - descriptor, destination ``R``
     - delivered on a ``dlv`` lane with ``dlv_uplink = u``
   * - descriptor, destination ``RACKS`` or above
     - dropped, ``CNT_DEST``
   * - descriptor, other destination, relay queue not full when written
     - stored in the relay queue of its destination
   * - descriptor, other destination, relay queue full when written
     - dropped, ``CNT_RELAY_DROP``

Several uplinks may deliver relay descriptors for one destination in one
cycle. They are stored in an order that is free, as long as each uplink's own
descriptors keep their order.

Transmit rules
--------------

- An indirect descriptor for destination ``d`` on uplink ``u`` needs a credit
  of ``(u, d)``: the grant of the current slot's accept word from ``u``'s
  neighbor, less the descriptors already sent. Credits lapse at the slot
  boundary.
- A descriptor whose destination is the neighbor itself needs a link credit
  of ``u``. The block starts each slot with none.
- The block promises link credits to each neighbor for its four-entry
  delivery FIFO, and never more than it has space for. ``up_rx_ready`` is high
  whenever the uplink's relay FIFO has room and the neighbor keeps to its
  link credits.

Local enqueue
-------------

``enq_ready`` is low while the two-entry input buffer is full, and while the
block is in core reset. The occupancy of local queue ``d`` counts descriptors
admitted out of the input buffer and not yet accepted at ``up_tx``. A
descriptor for a local queue that holds 16 waits at the head of the buffer. A
descriptor for ``R`` or for ``RACKS`` or above is dropped and counted in
``CNT_DEST``. ``enq_full[d]`` rises at most two cycles after the 12th
descriptor for ``d`` is admitted, and falls at most four cycles after the
``up_tx`` acceptance that brings the occupancy below 12. Because an acceptance
can take four cycles to reach the count, a descriptor admitted in that time can
raise ``enq_full[d]`` for up to four cycles while the occupancy is 11. Offers
count the same occupancy. A buffer manager that sends no descriptor for
``d`` from the cycle in which it sees ``enq_full[d]`` high never sees
``enq_ready`` fall for a full queue.

Delivery
--------

Each lane holds its word until ``dlv_ready``. Words from one uplink leave in
the order received, on either lane. The lane of a word and the order between
uplinks are free.

Registers
---------

Registers are 32 bits, at word addresses. ``haddr[1:0]`` and ``hsize`` are
ignored, and a write takes all 32 bits of ``hwdata``. Unlisted addresses
read as zero and ignore writes with an OKAY response. Core registers are
reached through the clock crossing, so their accesses take several ``hclk``
cycles with ``hreadyout`` low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x5253_5301
     - identification
   * - 0x004
     - ``XSTATUS``
     - hclk
     - RO
     - 0
     - [0] core reset flag seen since the last read (clears on read)
   * - 0x100
     - ``CTRL``
     - clk
     - RW
     - 0
     - [0] enable, [13:8] rack number ``R``
   * - 0x104
     - ``DEADLINE``
     - clk
     - RW
     - 24
     - [7:0] offer deadline, cycles after the slot start
   * - 0x108
     - ``CAP``
     - clk
     - RW
     - 2
     - [4:0] grant cap per uplink and destination, 1 to 16; a write of 0 stores 1 and a write above 16 stores 16
   * - 0x10C
     - ``IRQ_ENABLE``
     - clk
     - RW
     - 0
     - one bit per ``IRQ_STATUS`` bit
   * - 0x110
     - ``IRQ_STATUS``
     - clk
     - RW1C
     - 0
     - [0] relay drop, [1] destination drop, [2] control drop, [3] missing offer
   * - 0x114
     - ``SLOT``
     - clk
     - RO
     - 0
     - [2:0] slot number, [6:4] shift ``k``, [8] slot active, [12] self uplink valid, [18:16] self uplink, valid only while [12] is set
   * - 0x118
     - ``UPLINK_OFF``
     - clk
     - RW
     - 0
     - [7:0] uplink ``u`` out of service from the next slot start, one bit per uplink (release 1.1)
   * - 0x120
     - ``CNT_RELAY_DROP``
     - clk
     - RC
     - 0
     - relay descriptors dropped for a full queue, saturating at 0xFFFF
   * - 0x124
     - ``CNT_DEST``
     - clk
     - RC
     - 0
     - descriptors dropped for a bad destination, saturating
   * - 0x128
     - ``CNT_CONTROL``
     - clk
     - RC
     - 0
     - control words dropped for their slot, saturating
   * - 0x12C
     - ``CNT_MISSING``
     - clk
     - RC
     - 0
     - offer words missing at the deadline, saturating
   * - 0x130
     - ``CNT_ENQ``
     - clk
     - RO
     - 0
     - descriptors accepted at the enqueue port, wrapping at 2^32
   * - 0x134
     - ``CNT_DLV``
     - clk
     - RO
     - 0
     - descriptors transferred on the ``dlv`` lanes, wrapping at 2^32

Bits outside the listed fields read as zero and are ignored on writes, so
``CAP`` clamps the value of [4:0]. RC counters clear when read. A counter
that counts in the same cycle as its read-clear keeps that cycle's count.
``IRQ_STATUS`` bit ``n`` is set in every cycle in which its counter counts,
and a write of 1 clears it unless it is set again in that cycle. ``irq`` is
``|(IRQ_STATUS & IRQ_ENABLE)``, passed through a two-flop synchroniser and a
register on ``hclk``.

``CTRL`` changes take effect at the next slot start. Clearing the enable lets
the current slot run to the next ``slot_pulse``, and no new slot starts. If
the enable is set again before that pulse, the pulse starts a normal slot,
not a first slot after the enable. ``R`` is set after a core reset before
local enqueue starts, and changed only after a core reset. Descriptors
already queued for the rack that becomes ``R`` are never sent.

A write to ``CAP`` or ``DEADLINE`` acts at once, and can apply to part of the
banks of the slot in which it arrives.

``UPLINK_OFF`` is new in release 1.1, and reads as zero in release 1.0. Its
changes take effect at the next slot start, as ``CTRL`` changes do. An uplink
out of service sends no word on ``up_tx`` from ``P+3`` of that slot until
the first slot start after its bit is cleared, and takes every word offered
on ``up_rx`` as in any other slot. A core reset clears the register, so
software writes it again before it sets the enable. The specification gives
what the block does with received words and with the racks that the uplink
would meet.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two uplinks and the local port write one bank in one cycle
     - one write a cycle; the order between sources is free, each source's
       own order is kept
   * - A read and a write of one queue in one cycle
     - the write is not seen by that read; a read returns only entries
       written in an earlier cycle
   * - ``slot_pulse`` while descriptors are in flight to ``up_tx``
     - words not yet accepted by ``P+2`` are withdrawn and read again later;
       every descriptor is accepted at ``up_tx`` exactly once
   * - Enqueue and ``up_tx`` acceptance of one local queue in one cycle
     - both take effect; the count moves by their sum
   * - AHB access to a core register while the core is in reset, or pending
       when the core reset starts
     - ERROR response (two cycles); a write may or may not have taken effect
   * - AHB access in the first cycle after ``rst_n`` rises
     - ERROR until the AHB side has seen the core reset flag, then OKAY
   * - AHB access in the first cycle after ``hresetn`` rises
     - waits with ``hreadyout`` low until any abandoned request has been
       acknowledged, then completes normally
   * - ``hresetn`` during a core register write
     - the write completes in the core with its original address and data, or
       does not happen; no other register changes
   * - ``UPLINK_OFF`` write that reaches the register near a slot start
       ``P`` (release 1.1)
     - in cycle ``P`` or earlier it applies from the new slot, in ``P+1`` or
       later from the slot after; the uplink's state never changes inside a
       slot
   * - Read-clear of a counter in a cycle in which it counts
     - the read returns the old value, the counter keeps that cycle's count

Derivative rss64
----------------

``rss64`` is the function of ``rss`` at 64 racks, so ``D`` is 8 (see
:doc:`specification`, section Derivative rss64). Its ports, registers,
handshakes and rules are those above, with ``UPLINK_OFF`` present, except
for what the table lists. ``enq_full`` is the only port whose width
changes. The other fields below keep their width and use their whole range.

.. list-table::
   :header-rows: 1

   * - Port, register or word
     - ``rss``
     - ``rss64``
   * - ``enq_full``
     - 48 bits
     - 64 bits, ``enq_full[63:0]``
   * - ``enq_dest`` (6 bits), destination of a descriptor word [45:40]
     - racks 0 to 47; 48 to 63 dropped, ``CNT_DEST``
     - racks 0 to 63, every value a rack
   * - ``slot_id`` (3 bits), slot fields of uplink words
     - 0 to 5
     - 0 to 7
   * - offer and accept counts
     - six rows in [29:0], [39:30] sent as zero
     - eight rows in [39:0]
   * - ``CTRL`` [13:8], rack number ``R``
     - 0 to 47
     - 0 to 63
   * - ``SLOT`` [2:0], slot number
     - 0 to 5
     - 0 to 7
   * - ``CNT_DEST``
     - local enqueues for ``R`` or for ``RACKS`` or above, and ``up_rx``
       descriptors for ``RACKS`` or above
     - local enqueues for ``R`` only (an ``up_rx`` descriptor for ``R`` is a
       delivery)
   * - racks met by one uplink in a cycle of slots, relay space blocked by
       its ``UPLINK_OFF`` bit
     - 6
     - 8
   * - ``ID``
     - 0x5253_5301
     - 0x5253_5301

In slot ``s`` uplink ``u`` is connected to ``(8u + s - R) mod 64``. The
receive rule for a destination of ``RACKS`` or above never applies, because
no six-bit destination reaches 64. ``ID`` reads the same value in both
levels, so software tells them apart by the chip's address map and not by
the register.

Inside the block, the enqueue crossbar of ``rss64`` buffers ten local
descriptors per bank where ``rss`` buffers six. No rule at the ports
changes with it. Under relay traffic the input buffer fills less often, so
``enq_ready`` is low in fewer cycles than it would be with six.
