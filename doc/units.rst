Hornshark-RSS unit interfaces
=============================

The units of :doc:`specification` meet at the signals below. All run on
``clk`` except ``rss_ahb`` and the fabric half of ``rss_cdc``. An output
marked *reg* leaves a flop of its unit. Streams are valid/ready with the
ready registered at the receiver, which holds a two-entry ``rss_skid``.
Events are one-cycle strobes with their fields. Vectors over uplinks or banks
put element ``i`` at ``[W*i+W-1:W*i]``. ``core_reset`` is the active-high
output of the core reset pipeline.

Slot information (``rss_slot``, reg, to every core unit)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot_start``
     - 1
     - strobe in cycle ``P+2``; the fields below take their new values in
       the same cycle
   * - ``slot_num``
     - 3
     - current slot ``s``
   * - ``slot_prev``
     - 3
     - previous slot number (``s-1`` modulo ``D``)
   * - ``slot_next``
     - 3
     - next slot number (``s+1`` modulo ``D``)
   * - ``slot_shift``
     - 3
     - ``k``
   * - ``slot_active``
     - 1
     - a slot has started since the enable rose
   * - ``slot_epoch``
     - 1
     - toggles at each ``slot_start``
   * - ``self_valid``, ``self_uplink``
     - 1, 3
     - the self uplink of this slot
   * - ``connected``
     - 8
     - ``slot_active`` and not the self uplink
   * - ``neighbor``
     - 48
     - neighbor rack of each uplink, 6 bits each
   * - ``pulse_tick``
     - 1
     - strobe in cycle ``P+2`` of every ``slot_pulse``, also one that starts
       no slot
   * - ``pulse_num``, ``pulse_prev``, ``pulse_next``
     - 3 each
     - number of the latest pulse and its neighbors modulo ``D``; equal to
       ``slot_num``, ``slot_prev`` and ``slot_next`` while a slot runs. The
       uplinks take these in place of the slot numbers

Configuration (``rss_regs``, reg)
---------------------------------

``cfg_enable``, ``cfg_rack[5:0]``, ``cfg_deadline[7:0]``, ``cfg_cap[4:0]``
(already limited to 1 to 16).

Counter events (to ``rss_regs``)
--------------------------------

Each is a per-cycle count: ``evt_relay_drop[3:0]`` (banks),
``evt_dest_drop[3:0]`` (uplinks and enqueue port), ``evt_control_drop[3:0]``
(uplinks), ``evt_missing[3:0]`` (grant engine), ``evt_enq`` (enqueue port,
one bit), ``evt_dlv[1:0]`` (delivery lanes). The top sums the per-unit
strobes into these counts.

Uplink slice ``rss_uplink`` (instance ``u``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rel_valid``, ``rel_ready``, ``rel_dest``, ``rel_tag``, ``rel_desc``
     - out, in, out, out, out
     - 1, 1, 6, 3, 34
     - relay FIFO head toward the crossbar (stream)
   * - ``arr_valid``, ``arr_dest``, ``arr_tag``
     - out reg
     - 1, 6, 3
     - event: a relay descriptor was accepted at ``up_rx`` one cycle before
   * - ``dlvq_valid``, ``dlvq_ready``, ``dlvq_desc``
     - out, in, out
     - 1, 1, 34
     - delivery FIFO head toward the delivery lanes (stream)
   * - ``ofr_present``
     - out reg
     - 8
     - offer word of bank ``b`` of the current slot is held
   * - ``ofr_sel``
     - in
     - 3
     - bank chosen by the grant engine
   * - ``ofr_word``
     - out reg
     - 40
     - the counts of bank ``ofr_sel`` one cycle later (zero when absent)
   * - ``crd_valid``, ``crd_bank``, ``crd_grants``
     - out reg
     - 1, 3, 40
     - event: an accept word of the current slot was received
   * - ``ofb_valid``, ``ofb_bank``, ``ofb_slot``, ``ofb_counts``
     - in
     - 1, 3, 3, 40
     - offer bus from the enqueue port, cycling banks 0 to 7
   * - ``gnt_valid``, ``gnt_bank``, ``gnt_slot``, ``gnt_word``
     - in
     - 1, 3, 3, 40
     - this uplink's accept word from the grant engine
   * - ``txd_valid``, ``txd_desc``, ``txd_dest``, ``txd_bank``, ``txd_row``, ``txd_queue``, ``txd_epoch``
     - in
     - 1, 34, 6, 3, 3, 1, 1
     - descriptor from the rotator; pushed without handshake
   * - ``tx_room``
     - out reg
     - 1
     - the transmit buffer can take the words of every read that the
       dequeue network may start before it sees this bit fall
   * - ``tacc_valid``, ``tacc_bank``, ``tacc_row``, ``tacc_queue``, ``tacc_dest``
     - out reg
     - 1, 3, 3, 1, 6
     - event: a descriptor was accepted at ``up_tx`` one cycle before
   * - ``evt_dest_drop``, ``evt_control_drop``
     - out reg
     - 1, 1
     - counter strobes

A control word in the second entry of the receive buffer is decoded past a
descriptor that waits for room in its FIFO, so that offers and accepts are
not held up behind relay traffic.

The offer bus is valid from the cycle after ``slot_start`` until the next
``slot_start``, and shows bank ``(n mod 8)`` in the ``n``-th cycle. A slice
takes bank ``b`` into its transmit port register when it has sent banks 0 to
``b-1`` of the slot and the register is free, so it sends them in order. The
port register is emptied at ``slot_start`` with its ready held high, so it
takes bank 0 in the first cycle of the bus and the offer words leave in
``P+4`` to ``P+11``. Offer words kept by the slice and the link credits kept
for the next slot age at every ``pulse_tick``.

``gnt_valid`` comes once per bank and slot, and the slice keeps the word until
it is sent. A word for a slice that is not connected is ignored.

Grant engine ``rss_grant``
--------------------------

Inputs: slot information, ``cfg_deadline``, ``cfg_cap``, every slice's
``ofr_present`` and ``ofr_word``, every slice's ``arr_*``, every slice's
``tacc_*`` (relay queue only), and each bank's ``rdrop_valid``/``rdrop_dest``
(relay write dropped for a full queue). Outputs: ``ofr_sel`` (reg),
``gnt_valid``, ``gnt_bank``, ``gnt_slot`` and eight ``gnt_word`` (reg), and
``evt_missing``.

Enqueue port ``rss_local``
--------------------------

Ports ``enq_*``, ``enq_full`` and ``dlv_*``. Delivery lane 0 carries the
deliveries of uplinks 0 to 3 and lane 1 those of uplinks 4 to 7, each by
rotating priority, so the words of one uplink keep their order whatever the
lanes' ready inputs do. The lane buffers are the port registers. Outputs ``loc_valid``,
``loc_dest``, ``loc_desc`` toward the crossbar with ``loc_ready`` back
(stream). Inputs every slice's ``tacc_*`` (local queue only) and
``dlvq_*`` streams. Drives the offer bus ``ofb_*``.

Enqueue crossbar ``rss_enq_xbar``
---------------------------------

Sources: ``loc_*`` and eight ``rel_*`` streams. Per bank a write stream
``wr_valid``, ``wr_ready``, ``wr_row[2:0]``, ``wr_queue``, ``wr_dest[5:0]``,
``wr_desc[33:0]``. Local descriptors wait in a queue for each bank, so a
local write that waits for one bank holds up no other, and ``loc_ready``
falls while any of these queues is full. The queues hold six entries in
releases 1.0 and 1.1 and ten in ``rss64``, where the relay words of eight
neighbors can hold one bank's write port long enough to fill six. Per bank a
write goes to the local queue unless a relay source has waited two cycles,
then to the relay source that has waited longest, ties in uplink order. A
local write that has waited through three open writes of its bank takes the
next one before any relay source, which leaves relay sources at least three
writes in four. The wait counts the bank's open writes and not cycles,
because a bank under reads takes a write only every second or third cycle.

Queue bank ``rss_bank`` (instance ``b``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``wr_*``
     - in
     -
     - write stream
   * - ``rd_go``, ``rd_shift``
     - in
     - 1, 3
     - start a read for uplink ``(b - rd_shift) mod 8`` in this cycle
   * - ``hint_k``
     - out reg
     - 1
     - relay or direct work for uplink ``(b - k) mod 8``
   * - ``hint_ind``
     - out reg
     - 8
     - bit ``j``: indirect work for uplink ``(b - j) mod 8``
   * - ``write_demand``
     - out reg
     - 1
     - leave this bank out of the next reads
   * - ``rdo_valid``, ``rdo_desc``, ``rdo_row``, ``rdo_queue``, ``rdo_epoch``
     - out
     - 1, 34, 3, 1, 1
     - read word, one cycle after ``rd_go``; the data comes straight from the
       macro's output register
   * - every slice's ``tacc_*``
     - in
     -
     - acceptances; those of this bank move ``head`` and ``count``
   * - every slice's ``crd_*``
     - in
     -
     - credits; those of this bank set the credits of that uplink
   * - ``rdrop_valid``, ``rdrop_dest``
     - out reg
     - 1, 6
     - relay write dropped for a full queue

The rewind happens in cycle ``slot_start + 4``. ``rd_go`` may be high with
nothing left to read (the hints are a cycle old); the bank then reads nothing
and ``rdo_valid`` stays low.

Dequeue network ``rss_deq_net``
-------------------------------

Inputs: slot information, every bank's hints, ``write_demand`` and ``rdo_*``,
every slice's ``tx_room``. Outputs: ``rd_go[7:0]``, ``rd_shift`` (reg), and the
rotator's ``txd_*`` for each slice (reg), one cycle after ``rdo_*``. It starts
no read from ``slot_start`` to ``slot_start + 4``.

Core registers ``rss_regs`` and clock crossing
----------------------------------------------

``rss_regs`` holds the core registers of :doc:`interface` and the counters.
Its request interface from ``rss_cdc`` on the core side is ``creq_valid``
(one-cycle strobe), ``creq_write``, ``creq_addr[11:2]``, ``creq_wdata[31:0]``,
answered in the next cycle by ``creq_rdata[31:0]``. ``rss_cdc`` carries a
request from ``hclk`` with a four-phase handshake and raises the core reset
flag toward ``hclk``.
