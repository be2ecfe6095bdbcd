`timescale 1ns/1ps

module rss_ref
  import rss_tb_pkg::*;
(
  input logic tick,
  input longint cycle,
  input logic rst_n,
  input logic slot_pulse,
  input logic [2:0] slot_id,
  input logic [7:0] up_rx_valid,
  input logic [7:0] up_rx_ready,
  input logic [383:0] up_rx_data,
  input logic [7:0] up_tx_valid,
  input logic [7:0] up_tx_ready,
  input logic [383:0] up_tx_data,
  input logic enq_valid,
  input logic enq_ready,
  input logic [5:0] enq_dest,
  input logic [33:0] enq_desc,
  input logic [RACKS-1:0] enq_full,
  input logic [1:0] dlv_valid,
  input logic [1:0] dlv_ready,
  input logic [67:0] dlv_desc,
  input logic [5:0] dlv_uplink,
  input logic cfg_enable,
  input logic [5:0] cfg_rack,
  input logic [4:0] cfg_cap,
  input logic [7:0] cfg_deadline,
  input logic [7:0] cfg_uplink_off,
  input logic [7:0] uplink_off_next,
  input logic uplink_off_moving,
  input int uplink_off_serial
);

  // cycles from rst_n falling until the block is in reset at its ports
  localparam int RESET_LATENCY = 5;
  localparam int HIST = 64;
  localparam int LATENCY_GOAL = 12;
  // an offer word this many cycles before the deadline is surely used, and one this many after it surely missed
  localparam int MARGIN_BEFORE = 3;
  localparam int MARGIN_AFTER = 12;

  localparam int S_LOCAL = 1;
  localparam int S_RELAY = 2;
  localparam int S_DLV = 3;
  localparam int S_SENT = 4;
  localparam int S_FLUSHED = 5;
  localparam int S_DROPPED = 6;

  function automatic void fail(string text);
    bench_log::fail(cycle, text);
  endfunction

  // descriptors
  int status [logic [33:0]];
  int origin [logic [33:0]];
  bit maybe [logic [33:0]];
  logic [33:0] local_q [RACKS][$];
  logic [33:0] relay_q [RACKS][UPLINKS][$];
  logic [33:0] dlv_q [UPLINKS][$];
  int relay_count [RACKS];
  int local_maybe [RACKS];
  int relay_maybe [RACKS];
  int local_hist [RACKS][HIST];
  int local_low_hist [RACKS][HIST];
  int relay_hist [RACKS][HIST];

  // totals since the last core reset
  longint total_enq = 0;
  longint total_relay = 0;
  longint total_tx_desc = 0;
  longint total_relay_tx = 0;
  longint total_dlv = 0;
  longint total_dlv_rx = 0;
  int expect_relay_drop = 0;
  int expect_dest = 0;
  int expect_control_min = 0;
  int expect_control_max = 0;
  int expect_missing_min = 0;
  int expect_missing_max = 0;
  int unsolicited_stored = 0;

  // reset
  bit in_reset = 0;
  longint reset_fall = 0;
  bit flush_pending = 0;

  // port slot
  bit active = 0;
  int cur_slot = 0;
  int cur_rack = 0;
  longint slot_pulse_cycle = 0;
  longint slot_begin = 0;
  int slot_count = 0;
  int nb [UPLINKS];
  bit conn [UPLINKS];
  int self_uplink = 0;
  int connected_count = 0;
  bit pending = 0;
  bit pending_active = 0;

  // The block judges control words by the latest pulse, also one that starts
  // no slot, and at each pulse keeps only offer words of that pulse's slot.
  int pulse_slot = 0;
  longint tick_at = -1;
  int tick_slot = 0;
  longint pending_boundary = 0;
  longint pending_pulse = 0;
  int pending_slot = 0;
  int pending_rack = 0;

  // uplinks out of service, sampled in the cycle before slot_start
  // While a write to UPLINK_OFF is on its way through the clock crossing, its
  // landing cycle is not seen at the ports. A slot sampled in that window
  // takes either value, and the first words of the slot tell which: an uplink
  // that presents a word is in service, one silent for RESOLVE_WAIT cycles
  // after the boundary, or until the first accept word, is out. The block
  // shows its first offer word about nine cycles after the port boundary and
  // its first accept word some eight cycles later.
  localparam int RESOLVE_WAIT = 14;
  logic [7:0] pending_off_old;
  logic [7:0] pending_off_new;
  logic [7:0] pending_unsure;
  int pending_serial = 0;
  logic [7:0] slot_off_old;
  logic [7:0] slot_off_new;
  int slot_serial = 0;
  bit off_now [UPLINKS];
  bit off_unsure [UPLINKS];
  bit conn_unknown [UPLINKS];
  int resolve_state = -1;
  longint resolve_at = 0;
  int landed_serial = -1;
  int off_slots = 0;
  int blocked_checks = 0;
  int behind_sent = 0;
  int resolved_slots = 0;
  int off_rx_offer = 0;
  int off_rx_dlv = 0;
  int off_rx_relay = 0;

  // transmit side, per slot
  int offer_next [UPLINKS];
  logic [39:0] offer_first [8];
  bit offer_first_seen [8];
  int accept_next [UPLINKS];
  longint accept_first [UPLINKS];
  int accept_presented [8];
  longint accept_bank_first [8];
  int grant_sum [8][RACKS];
  int grant_now [UPLINKS][RACKS];
  int grant_prev [UPLINKS][RACKS];
  int relay_used_now [UPLINKS][RACKS];
  int relay_used_prev [UPLINKS][RACKS];
  bit ready_dip = 0;
  bit missing_done = 0;
  bit offers_clear = 0;

  // credits held by the block
  int icredit [UPLINKS][RACKS];
  int lcredit [UPLINKS];
  int lcredit_next [UPLINKS];
  int promised [UPLINKS];
  int promised_prev [UPLINKS];
  longint promised_prev_until = 0;

  // offers received, by slot tag
  logic [39:0] rx_offer [UPLINKS][8][8];
  longint rx_offer_time [UPLINKS][8][8];
  longint last_offer_time [8];

  // reservations
  int resv_cur [RACKS];
  int resv_prev [RACKS];
  int consumed_cur [RACKS];
  int consumed_prev [RACKS];
  longint consumed_prev_change [RACKS];
  longint consumed_cur_change [RACKS];
  bit resv_prev_known [8];
  bit resv_cur_known [8];

  // results
  int worst_latency = 0;
  int latency_slots = 0;
  int grant_exact_checks = 0;
  bit exact_enable = 1;
  // the first slot after the enable rises grants nothing
  bit first_slot = 0;
  bit latency_with_missing = 0;
  int missing_this_slot = 0;
  int grant_bound_checks = 0;

  // In a quiet slot every credit held for a local queue with a backlog is
  // used, because the dequeue network chooses a shift with indirect work
  // whenever no relay or direct work is waiting.
  bit credit_use_check = 0;
  int credit_given [UPLINKS][RACKS];
  int backlog_start [RACKS];
  bit credit_use_seen [UPLINKS][RACKS];
  int credit_use_pairs = 0;

  // With credits on one uplink only, each bank with work adds one to its own
  // shift, so the shifts tie and the rotating priority gives them turns. A
  // tied shift is passed over at most seven times, once by each other shift.
  // Waits are counted from 16 cycles after the credit was received, the time
  // that an accept word takes to show as a descriptor at up_tx.
  localparam int TURN_LIMIT = 7;
  localparam int TURN_GRACE = 16;
  longint credit_time [UPLINKS][RACKS];
  int turn_uplink = -1;
  int turn_wait [RACKS];
  int turn_worst = 0;
  int turn_sent = 0;

  // handshake history
  logic [7:0] tx_valid_q;
  logic [7:0] tx_ready_q;
  logic [383:0] tx_data_q;
  logic [1:0] dlv_valid_q;
  logic [1:0] dlv_ready_q;
  logic [67:0] dlv_desc_q;
  logic [5:0] dlv_uplink_q;
  bit enq_full_check = 0;
  longint enq_full_from = 0;

  int local_after [RACKS][4];
  int local_upper [RACKS][8];
  // acceptances of each local queue by cycle
  int local_pops [RACKS][HIST];
  // An acceptance may reach the local count up to four cycles late, so the
  // flag can still count it while a new admission is already counted.
  localparam int ACCEPT_LAG = 4;
  // the two newest enqueued destinations, which may still wait in the input
  // buffer and are then not yet counted by the block (-1: none or dropped)
  int recent_dest [2] = '{-1, -1};
  longint last_enq [RACKS];
  longint crossed [RACKS];

  int trace = -1;
  bit trace_control = 0;
  bit trace_off = 0;
  bit started = 0;

  // The enqueue port drops descriptors for the rack in force, which a CTRL
  // write changes only at the next slot start.
  int port_rack = 0;
  int port_rack_next = 0;
  longint port_rack_at = -1;
  int trace_dest = -1;

  initial begin
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("trace_dest=%d", trace_dest));
    trace_control = $test$plusargs("trace_control");
    trace_off = $test$plusargs("trace_off");
    restart();
  end

  // the model as at time zero, before the first reset of the block
  function automatic void restart();
    status.delete();
    origin.delete();
    maybe.delete();
    for (int d = 0; d < racks; d++) begin
      local_q[d] = {};
      for (int u = 0; u < uplinks; u++) relay_q[d][u] = {};
      relay_count[d] = 0;
      local_maybe[d] = 0;
      relay_maybe[d] = 0;
      last_enq[d] = -1;
      crossed[d] = -1;
      backlog_start[d] = 0;
      turn_wait[d] = 0;
      for (int t = 0; t < HIST; t++) begin
        local_hist[d][t] = 0;
        local_low_hist[d][t] = 0;
        relay_hist[d][t] = 0;
        local_pops[d][t] = 0;
      end
      for (int t = 0; t < 8; t++) local_upper[d][t] = 0;
      for (int t = 0; t < 4; t++) local_after[d][t] = 0;
    end
    for (int u = 0; u < uplinks; u++) begin
      dlv_q[u] = {};
      for (int d = 0; d < racks; d++) credit_use_seen[u][d] = 0;
    end
    for (int b = 0; b < banks; b++) offer_first[b] = '0;

    // slot, reset and write tracking
    in_reset = 0;
    reset_fall = 0;
    flush_pending = 0;
    started = 0;
    cur_rack = 0;
    slot_pulse_cycle = 0;
    slot_begin = 0;
    connected_count = 0;
    pending_active = 0;
    pending_boundary = 0;
    pending_pulse = 0;
    pending_slot = 0;
    pending_rack = 0;
    pending_serial = 0;
    slot_off_old = '0;
    slot_off_new = '0;
    slot_serial = 0;
    resolve_at = 0;
    port_rack = 0;
    port_rack_next = 0;
    port_rack_at = -1;
    recent_dest = '{-1, -1};
    enq_full_check = 0;
    enq_full_from = 0;
    tx_valid_q = '0;
    tx_ready_q = '0;
    tx_data_q = '0;
    dlv_valid_q = '0;
    dlv_ready_q = '0;
    dlv_desc_q = '0;
    dlv_uplink_q = '0;

    // results and test controls
    total_relay_tx = 0;
    off_slots = 0;
    blocked_checks = 0;
    behind_sent = 0;
    resolved_slots = 0;
    off_rx_offer = 0;
    off_rx_dlv = 0;
    off_rx_relay = 0;
    worst_latency = 0;
    latency_slots = 0;
    grant_exact_checks = 0;
    grant_bound_checks = 0;
    exact_enable = 1;
    first_slot = 0;
    latency_with_missing = 0;
    missing_this_slot = 0;
    credit_use_check = 0;
    credit_use_pairs = 0;
    turn_uplink = -1;
    turn_worst = 0;
    turn_sent = 0;
    clear_all();
  endfunction

  function automatic int cap_effective();
    if (cfg_cap == 0) return 1;
    if (cfg_cap > 16) return 16;
    return int'(cfg_cap);
  endfunction

  function automatic int local_count(int d);
    return local_q[d].size();
  endfunction

  function automatic void clear_slot_tracking();
    for (int u = 0; u < uplinks; u++) begin
      offer_next[u] = 0;
      accept_next[u] = 0;
      accept_first[u] = -1;
      lcredit[u] = 0;
      for (int d = 0; d < racks; d++) begin
        icredit[u][d] = 0;
        credit_given[u][d] = 0;
        credit_time[u][d] = 0;
        grant_prev[u][d] = grant_now[u][d];
        grant_now[u][d] = 0;
        relay_used_prev[u][d] = relay_used_now[u][d];
        relay_used_now[u][d] = 0;
      end
    end
    for (int b = 0; b < banks; b++) begin
      offer_first_seen[b] = 0;
      accept_presented[b] = 0;
      accept_bank_first[b] = -1;
      for (int d = 0; d < racks; d++) grant_sum[b][d] = 0;
    end
    ready_dip = 0;
    missing_done = 0;
    offers_clear = 0;
  endfunction

  function automatic void clear_all();
    active = 0;
    pending = 0;
    pulse_slot = 0;
    tick_at = -1;
    tick_slot = 0;
    cur_slot = -1;
    self_uplink = -1;
    slot_count = 0;
    resolve_state = -1;
    landed_serial = -1;
    pending_off_old = '0;
    pending_off_new = '0;
    pending_unsure = '0;
    for (int u = 0; u < uplinks; u++) begin
      conn[u] = 0;
      off_now[u] = 0;
      off_unsure[u] = 0;
      conn_unknown[u] = 0;
      nb[u] = -1;
      lcredit_next[u] = 0;
      promised[u] = 0;
      promised_prev[u] = 0;
      for (int d = 0; d < racks; d++) begin
        grant_now[u][d] = 0;
        relay_used_now[u][d] = 0;
      end
      for (int b = 0; b < banks; b++)
        for (int t = 0; t < banks; t++) begin
          rx_offer[u][b][t] = '0;
          rx_offer_time[u][b][t] = -1;
        end
    end
    for (int t = 0; t < banks; t++) begin
      last_offer_time[t] = -1;
      resv_prev_known[t] = 1;
      resv_cur_known[t] = 1;
    end
    for (int d = 0; d < racks; d++) begin
      resv_cur[d] = 0;
      resv_prev[d] = 0;
      consumed_cur[d] = 0;
      consumed_prev[d] = 0;
      consumed_prev_change[d] = -1000;
      consumed_cur_change[d] = -1000;
    end
    clear_slot_tracking();
    clear_slot_tracking();
    total_enq = 0;
    total_relay = 0;
    total_tx_desc = 0;
    total_dlv = 0;
    total_dlv_rx = 0;
    expect_relay_drop = 0;
    expect_dest = 0;
    expect_control_min = 0;
    expect_control_max = 0;
    expect_missing_min = 0;
    expect_missing_max = 0;
    unsolicited_stored = 0;
    promised_prev_until = -1;
  endfunction

  // core reset: entries accepted before rst_n fell are gone, later ones may survive
  function automatic void flush();
    logic [33:0] keep [$];
    for (int d = 0; d < racks; d++) begin
      keep = {};
      for (int i = 0; i < local_q[d].size(); i++) begin
        if (maybe.exists(local_q[d][i])) keep.push_back(local_q[d][i]);
        else status[local_q[d][i]] = S_FLUSHED;
      end
      local_q[d] = keep;
      for (int u = 0; u < uplinks; u++) begin
        keep = {};
        for (int i = 0; i < relay_q[d][u].size(); i++) begin
          if (maybe.exists(relay_q[d][u][i])) keep.push_back(relay_q[d][u][i]);
          else status[relay_q[d][u][i]] = S_FLUSHED;
        end
        relay_q[d][u] = keep;
      end
    end
    for (int u = 0; u < uplinks; u++) begin
      keep = {};
      for (int i = 0; i < dlv_q[u].size(); i++) begin
        if (maybe.exists(dlv_q[u][i])) keep.push_back(dlv_q[u][i]);
        else status[dlv_q[u][i]] = S_FLUSHED;
      end
      dlv_q[u] = keep;
    end
    recount();
    clear_all();
    enq_full_check = 0;
    enq_full_from = cycle + 6;
    port_rack = 0;
    port_rack_at = -1;
  endfunction

  function automatic void recount();
    for (int d = 0; d < racks; d++) begin
      relay_count[d] = 0;
      relay_maybe[d] = 0;
      local_maybe[d] = 0;
      for (int i = 0; i < local_q[d].size(); i++)
        if (maybe.exists(local_q[d][i])) local_maybe[d]++;
      for (int u = 0; u < uplinks; u++) begin
        relay_count[d] += relay_q[d][u].size();
        for (int i = 0; i < relay_q[d][u].size(); i++)
          if (maybe.exists(relay_q[d][u][i])) relay_maybe[d]++;
      end
    end
  endfunction

  function automatic void forget_maybe(logic [33:0] value);
    if (maybe.exists(value)) maybe.delete(value);
  endfunction

  // entries that a core reset may or may not have flushed are skipped when a later one leaves
  function automatic bit take_from(input int kind, input int d, input int u, input logic [33:0] value);
    logic [33:0] q [$];
    bit is_relay = 0;
    bit found = 0;
    is_relay = (kind == 1);
    case (kind)
      0: q = local_q[d];
      1: q = relay_q[d][u];
      default: q = dlv_q[u];
    endcase
    found = take_entry(q, value, is_relay, kind == 0 ? d : -1);
    if (found && kind == 0) local_pops[d][int'(cycle % HIST)]++;
    case (kind)
      0: local_q[d] = q;
      1: relay_q[d][u] = q;
      default: dlv_q[u] = q;
    endcase
    return found;
  endfunction

  function automatic bit take_entry(inout logic [33:0] q [$], input logic [33:0] value, input bit is_relay, input int d);
    while (q.size() > 0 && q[0] != value && maybe.exists(q[0])) begin
      status[q[0]] = S_FLUSHED;
      maybe.delete(q[0]);
      if (is_relay) begin
        relay_count[d]--;
        relay_maybe[d]--;
      end
      else if (d >= 0) local_maybe[d]--;
      void'(q.pop_front());
    end
    if (q.size() > 0 && q[0] == value) begin
      void'(q.pop_front());
      if (maybe.exists(value)) begin
        maybe.delete(value);
        if (is_relay) relay_maybe[d]--;
        else if (d >= 0) local_maybe[d]--;
      end
      return 1;
    end
    return 0;
  endfunction

  // window of a history ring: 0 local, 1 local without doubtful entries, 2 relay
  function automatic int hist_value(int which, int d, longint t);
    case (which)
      0: return local_hist[d][int'(t % HIST)];
      1: return local_low_hist[d][int'(t % HIST)];
      default: return relay_hist[d][int'(t % HIST)];
    endcase
  endfunction

  function automatic int hist_min(int which, int d, longint from, longint upto);
    int m = 0;
    m = 1000;
    for (longint t = from; t <= upto; t++)
      if (t >= 0 && cycle - t < HIST && hist_value(which, d, t) < m) m = hist_value(which, d, t);
    return m;
  endfunction

  function automatic int hist_max(int which, int d, longint from, longint upto);
    int m = 0;
    m = -1;
    for (longint t = from; t <= upto; t++)
      if (t >= 0 && cycle - t < HIST && hist_value(which, d, t) > m) m = hist_value(which, d, t);
    return m;
  endfunction

  // slot bookkeeping
  function automatic void count_missing();
    longint deadline_at = 0;
    int missing_sure = 0;
    int missing_maybe = 0;
    longint t_w = 0;
    missing_done = 1;
    deadline_at = slot_pulse_cycle + 2 + cfg_deadline;
    missing_sure = 0;
    missing_maybe = 0;
    for (int u = 0; u < uplinks; u++)
      if (conn[u])
        for (int b = 0; b < banks; b++) begin
          t_w = rx_offer_time[u][b][cur_slot];
          if (t_w < 0 || t_w > deadline_at + MARGIN_AFTER) begin
            missing_sure++;
            missing_maybe++;
          end
          else if (t_w > deadline_at - MARGIN_BEFORE) missing_maybe++;
        end
    expect_missing_min += missing_sure;
    expect_missing_max += missing_maybe;
    offers_clear = (missing_maybe == missing_sure);
    missing_this_slot = missing_sure;
  endfunction

  function automatic int backlog(int d);
    return local_q[d].size() - local_maybe[d];
  endfunction

  function automatic void check_credit_use();
    int given = 0;
    for (int d = 0; d < racks; d++) begin
      given = 0;
      for (int u = 0; u < uplinks; u++) given += credit_given[u][d];
      for (int u = 0; u < uplinks; u++) begin
        if (!conn[u]) continue;
        if (icredit[u][d] > 0 && backlog(d) > 0)
          fail($sformatf("slot %0d uplink %0d: %0d of %0d credits for %0d unused with %0d queued",
                         cur_slot, u, icredit[u][d], credit_given[u][d], d, backlog(d)));
        // only where the backlog covers every credit given must this uplink use its own
        if (credit_given[u][d] > 0 && given <= backlog_start[d] && !credit_use_seen[u][d]) begin
          credit_use_seen[u][d] = 1;
          credit_use_pairs++;
        end
      end
    end
  endfunction

  function automatic void end_slot();
    int lat = 0;
    bit all_offers = 0;
    if (!active) return;
    if (!missing_done) count_missing();
    all_offers = offers_clear;

    // exchange latency
    if (all_offers && !ready_dip && last_offer_time[cur_slot] >= 0 && (missing_this_slot == 0 || latency_with_missing)) begin
      for (int u = 0; u < uplinks; u++)
        if (conn[u]) begin
          if (accept_first[u] < 0) begin
            fail($sformatf("slot %0d: no accept word presented on uplink %0d", cur_slot, u));
          end
          else begin
            lat = int'(accept_first[u] - ((last_offer_time[cur_slot] > slot_pulse_cycle) ? last_offer_time[cur_slot] : slot_pulse_cycle));
            if (lat > worst_latency) worst_latency = lat;
            if (lat > LATENCY_GOAL)
              fail($sformatf("slot %0d uplink %0d: exchange latency %0d cycles", cur_slot, u, lat));
          end
        end
      latency_slots++;
    end

    if (credit_use_check) check_credit_use();

    // every connected uplink carried the whole exchange
    if (!ready_dip && all_offers)
      for (int u = 0; u < uplinks; u++)
        if (conn[u]) begin
          if (offer_next[u] != 8)
            fail($sformatf("slot %0d uplink %0d: %0d offer words sent", cur_slot, u, offer_next[u]));
          if (accept_next[u] != 8)
            fail($sformatf("slot %0d uplink %0d: %0d accept words sent", cur_slot, u, accept_next[u]));
        end
  endfunction

  function automatic void sample_uplink_off();
    pending_off_old = cfg_uplink_off;
    pending_off_new = cfg_uplink_off;
    pending_unsure = '0;
    pending_serial = uplink_off_serial;
    if (uplink_off_moving) begin
      pending_off_new = uplink_off_next;
      if (landed_serial == uplink_off_serial) pending_off_old = uplink_off_next;
      else pending_unsure = cfg_uplink_off ^ uplink_off_next;
    end
  endfunction

  // the slot took the written value (taken_new) or the one before
  function automatic void resolve_off(bit taken_new);
    if (resolve_state != 0) return;
    resolve_state = taken_new ? 2 : 1;
    resolved_slots++;
    if (taken_new) landed_serial = slot_serial;
    if (trace_off) $display("%0d slot %0d took the %s UPLINK_OFF value", cycle, cur_slot, taken_new ? "new" : "old");
    for (int u = 0; u < uplinks; u++) begin
      if (!off_unsure[u]) continue;
      off_now[u] = taken_new ? slot_off_new[u] : slot_off_old[u];
      off_unsure[u] = 0;
      if (conn_unknown[u]) begin
        conn_unknown[u] = 0;
        conn[u] = !off_now[u];
        if (conn[u]) connected_count++;
      end
    end
  endfunction

  function automatic void resolve_by_silence();
    for (int u = 0; u < uplinks; u++)
      if (conn_unknown[u]) begin
        resolve_off(slot_off_new[u]);
        break;
      end
    // only the self uplink's bit moved, which no word can show
    if (resolve_state == 0) resolve_state = 3;
  endfunction

  // relay space of d is held at zero while the one uplink that meets d is out
  function automatic bit blocked(int d);
    int mu = 0;
    if (d == cur_rack || d >= RACKS) return 0;
    mu = meeting_uplink(cur_rack, d);
    return off_now[mu] && !off_unsure[mu];
  endfunction

  function automatic bit block_unsure(int d);
    if (d == cur_rack || d >= RACKS) return 0;
    return off_unsure[meeting_uplink(cur_rack, d)];
  endfunction

  function automatic void start_slot();
    int prev_slot = 0;
    bit was_active = 0;
    end_slot();
    was_active = active;
    pending = 0;
    if (!pending_active) begin
      active = 0;
      slot_begin = cycle;
      for (int u = 0; u < uplinks; u++) begin
        conn[u] = 0;
        promised_prev[u] = promised[u];
        promised[u] = 0;
      end
      promised_prev_until = cycle - 3 + 2 + 16;
      return;
    end
    prev_slot = cur_slot;
    first_slot = !was_active;
    active = 1;
    slot_count++;
    cur_slot = pending_slot;
    cur_rack = pending_rack;
    slot_pulse_cycle = pending_pulse;
    slot_begin = cycle;
    self_uplink = -1;
    connected_count = 0;
    slot_off_old = pending_off_old;
    slot_off_new = pending_off_new;
    slot_serial = pending_serial;
    resolve_state = (pending_unsure != 0) ? 0 : -1;
    resolve_at = cycle + RESOLVE_WAIT;
    for (int u = 0; u < uplinks; u++) begin
      nb[u] = neighbor(u, cur_slot, cur_rack);
      off_now[u] = pending_off_old[u];
      off_unsure[u] = pending_unsure[u];
      conn[u] = (nb[u] != cur_rack) && !off_now[u] && !off_unsure[u];
      conn_unknown[u] = (nb[u] != cur_rack) && off_unsure[u];
      if (nb[u] == cur_rack) self_uplink = u;
      else if (conn[u]) connected_count++;
    end
    if (pending_off_old != 0 || pending_unsure != 0) off_slots++;
    if (trace_off)
      $display("%0d slot %0d starts, UPLINK_OFF %h, undecided %h toward %h", cycle, cur_slot, pending_off_old, pending_unsure, pending_off_new);
    clear_slot_tracking();
    for (int d = 0; d < racks; d++) backlog_start[d] = backlog(d);

    // reservations of the slot that just ended become the previous ones
    for (int d = 0; d < racks; d++) begin
      if (prev_slot >= 0 && modulo(cur_slot - prev_slot, D) == 1) begin
        resv_prev[d] = resv_cur[d];
        consumed_prev[d] = consumed_cur[d];
      end
      else begin
        resv_prev[d] = 0;
        consumed_prev[d] = 0;
      end
      consumed_prev_change[d] = consumed_cur_change[d];
      resv_cur[d] = 0;
      consumed_cur[d] = 0;
      consumed_cur_change[d] = -1000;
    end
    for (int b = 0; b < banks; b++) begin
      resv_prev_known[b] = (prev_slot >= 0 && modulo(cur_slot - prev_slot, D) == 1) ? resv_cur_known[b] : 1'b1;
      resv_cur_known[b] = 0;
    end
    last_offer_time[modulo(cur_slot + 1, D)] = -1;
    for (int u = 0; u < uplinks; u++)
      for (int b = 0; b < banks; b++)
        rx_offer_time[u][b][modulo(cur_slot + 1, D)] = -1;

    // promises
    for (int u = 0; u < uplinks; u++) begin
      promised_prev[u] = promised[u];
      promised[u] = 0;
    end
    promised_prev_until = slot_pulse_cycle + 2 + 16;
  endfunction

  // every pulse, after any slot start: offer words of other slots lapse, and
  // next-slot link credits become the current ones
  function automatic void age_words(int n);
    pulse_slot = n;
    for (int t = 0; t < banks; t++) begin
      if (t == n) continue;
      last_offer_time[t] = -1;
      for (int u = 0; u < uplinks; u++)
        for (int b = 0; b < banks; b++) rx_offer_time[u][b][t] = -1;
    end
    for (int u = 0; u < uplinks; u++) begin
      lcredit[u] = lcredit_next[u];
      lcredit_next[u] = 0;
    end
  endfunction

  // words presented by the block
  function automatic void check_offer(int u, logic [47:0] w);
    int b = 0;
    int d = 0;
    int count = 0;
    int low = 0;
    int high = 0;
    b = int'(w[42:40]);
    if (w[45:43] != 3'(cur_slot))
      fail($sformatf("uplink %0d: offer word with slot %0d in slot %0d", u, w[45:43], cur_slot));
    if (b != offer_next[u]) begin
      fail($sformatf("uplink %0d: offer word of bank %0d, expected bank %0d", u, b, offer_next[u]));
      return;
    end
    offer_next[u]++;
    if (offer_first_seen[b]) begin
      if (offer_first[b] != w[39:0])
        fail($sformatf("uplink %0d: offer word of bank %0d differs between uplinks", u, b));
      return;
    end
    offer_first_seen[b] = 1;
    offer_first[b] = w[39:0];
    for (int r = 0; r < rows; r++) begin
      d = D * b + r;
      count = field(w[39:0], r);
      if (d == cur_rack || meets(cur_rack, d, cur_slot)) begin
        if (count != 0)
          fail($sformatf("offer for destination %0d is %0d, must be zero in slot %0d", d, count, cur_slot));
      end
      else begin
        low = hist_min(1, d, slot_pulse_cycle - 4, slot_pulse_cycle + 2);
        high = hist_max(0, d, slot_pulse_cycle - 8, slot_pulse_cycle + 2);
        for (longint t = slot_pulse_cycle - 3; t <= slot_pulse_cycle + 2; t++)
          if (t >= 0 && cycle - t < HIST) high += local_pops[d][int'(t % HIST)];
        if (low > 16) low = 16;
        if (high > 16) high = 16;
        if (count < low || count > high)
          fail($sformatf("offer for destination %0d is %0d, local queue held %0d to %0d in cycles %0d to %0d (last enqueue %0d)",
                         d, count, low, high, slot_pulse_cycle - 4, slot_pulse_cycle + 2, last_enq[d]));
      end
    end
  endfunction

  function automatic bit offer_state(int u, int b, output logic [39:0] counts, output bit sure);
    longint t_w = 0;
    longint deadline_at = 0;
    longint all_present = 0;
    counts = '0;
    sure = 1;
    deadline_at = slot_pulse_cycle + 2 + cfg_deadline;
    all_present = -1;
    for (int v = 0; v < uplinks; v++)
      if (conn[v]) begin
        if (rx_offer_time[v][b][cur_slot] < 0) all_present = -2;
        else if (all_present != -2 && rx_offer_time[v][b][cur_slot] > all_present) all_present = rx_offer_time[v][b][cur_slot];
      end
    t_w = rx_offer_time[u][b][cur_slot];
    if (t_w < 0) return 0;
    counts = rx_offer[u][b][cur_slot];
    if (all_present >= 0 && all_present <= deadline_at - MARGIN_BEFORE) return 1;
    if (t_w <= deadline_at - MARGIN_BEFORE) return 1;
    sure = 0;
    return 1;
  endfunction

  function automatic void check_accept(int u, logic [47:0] w);
    int b = 0;
    int d = 0;
    int g = 0;
    logic [39:0] counts;
    bit present = 0;
    bit sure = 0;
    b = int'(w[42:40]);
    if (w[45:43] != 3'(cur_slot))
      fail($sformatf("uplink %0d: accept word with slot %0d in slot %0d", u, w[45:43], cur_slot));
    if (offer_next[u] < 8)
      fail($sformatf("uplink %0d: accept word before the eight offer words", u));
    if (b != accept_next[u]) begin
      fail($sformatf("uplink %0d: accept word of bank %0d, expected bank %0d", u, b, accept_next[u]));
      return;
    end
    accept_next[u]++;
    if (accept_first[u] < 0) accept_first[u] = cycle;
    if (accept_bank_first[b] < 0) accept_bank_first[b] = cycle;
    present = offer_state(u, b, counts, sure);
    for (int r = 0; r < rows; r++) begin
      d = D * b + r;
      g = field(w[39:0], r);
      grant_now[u][d] = g;
      grant_sum[b][d] += g;
      resv_cur[d] += g;
      if (g > cap_effective())
        fail($sformatf("uplink %0d: grant %0d for destination %0d above the cap %0d", u, g, d, cap_effective()));
      if (present && g > field(counts, r))
        fail($sformatf("uplink %0d: grant %0d for destination %0d above the offer %0d", u, g, d, field(counts, r)));
      if (!present && sure && g != 0)
        fail($sformatf("uplink %0d: grant %0d for destination %0d without an offer", u, g, d));
      if (blocked(d)) begin
        blocked_checks++;
        if (g != 0)
          fail($sformatf("slot %0d uplink %0d: grant %0d for destination %0d, met only on uplink %0d, which is out of service",
                         cur_slot, u, g, d, meeting_uplink(cur_rack, d)));
      end
    end
    accept_presented[b]++;
    if (accept_presented[b] == connected_count) check_grants(b);
  endfunction

  // the grant rule, applied once every connected uplink has shown bank b
  function automatic void check_grants(int b);
    int d = 0;
    int occ_low = 0;
    int occ_high = 0;
    int left_prev = 0;
    int free_bound = 0;
    int free = 0;
    int g = 0;
    bit exact = 0;
    logic [39:0] counts;
    bit present = 0;
    bit sure = 0;
    bit bank_sure = 0;
    longint from = 0;
    from = accept_bank_first[b] - 24;
    if (cycle - from >= HIST) begin
      resv_cur_known[b] = 0;
      return;
    end
    bank_sure = 1;
    resv_cur_known[b] = 1;
    for (int u = 0; u < uplinks; u++)
      if (conn[u]) begin
        present = offer_state(u, b, counts, sure);
        if (!sure) bank_sure = 0;
      end
    for (int r = 0; r < rows; r++) begin
      d = D * b + r;
      occ_low = hist_min(2, d, from, cycle);
      occ_high = hist_max(2, d, from, cycle);
      left_prev = resv_prev[d] - consumed_prev[d];
      if (left_prev < 0) left_prev = 0;
      free_bound = 16 - (occ_low - relay_maybe[d]) - left_prev;
      if (free_bound < 0 || blocked(d)) free_bound = 0;
      grant_bound_checks++;
      if (grant_sum[b][d] > free_bound)
        fail($sformatf("slot %0d: %0d granted for destination %0d with at most %0d free (relay %0d, reserved %0d)",
                       cur_slot, grant_sum[b][d], d, free_bound, occ_low, left_prev));
      exact = exact_enable && bank_sure && occ_low == occ_high && relay_maybe[d] == 0 && resv_prev_known[b]
              && consumed_prev_change[d] < from && !block_unsure(d);
      if (exact) begin
        grant_exact_checks++;
        free = 16 - occ_low - left_prev;
        if (free < 0 || blocked(d)) free = 0;
        for (int u = 0; u < uplinks; u++) begin
          g = 0;
          if (conn[u]) begin
            present = offer_state(u, b, counts, sure);
            g = present ? field(counts, r) : 0;
            if (g > free) g = free;
            if (g > cap_effective()) g = cap_effective();
            if (first_slot) g = 0;
            free -= g;
            if (grant_now[u][d] != g)
              fail($sformatf("slot %0d uplink %0d: grant %0d for destination %0d, rule gives %0d",
                             cur_slot, u, grant_now[u][d], d, g));
          end
        end
      end
    end
  endfunction

  function automatic void check_credit_word(int u, logic [47:0] w);
    int outstanding = 0;
    if (w[45:43] != 3'(cur_slot))
      fail($sformatf("uplink %0d: link credit word with slot %0d in slot %0d", u, w[45:43], cur_slot));
    if (w[42:4] != '0)
      fail($sformatf("uplink %0d: link credit word with nonzero bits %h", u, w));
    if (w[3:0] == 0)
      fail($sformatf("uplink %0d: link credit word with no credit", u));
    if (offer_next[u] < 8)
      fail($sformatf("uplink %0d: link credit word before the eight offer words", u));
    promised[u] += int'(w[3:0]);
    outstanding = promised[u] + (cycle <= promised_prev_until ? promised_prev[u] : 0);
    if (outstanding > 4)
      fail($sformatf("uplink %0d: %0d link credits outstanding", u, outstanding));
  endfunction

  function automatic void check_descriptor(int u, logic [47:0] w);
    logic [33:0] value;
    int d = 0;
    int st = 0;
    bit ok = 0;
    value = w[33:0];
    d = int'(w[45:40]);
    total_tx_desc++;
    if (w[39:37] != 3'(cur_slot))
      fail($sformatf("uplink %0d: descriptor %h with slot %0d in slot %0d", u, value, w[39:37], cur_slot));
    if (w[36:34] != 0)
      fail($sformatf("uplink %0d: descriptor %h with nonzero bits 36:34", u, value));
    if (offer_next[u] < 8)
      fail($sformatf("uplink %0d: descriptor %h sent before the eight offer words", u, value));
    if (!status.exists(value)) begin
      fail($sformatf("uplink %0d: unknown descriptor %h for %0d (corrupted or never enqueued)", u, value, d));
      return;
    end
    st = status[value];
    if (st == S_SENT) begin
      fail($sformatf("uplink %0d: descriptor %h sent twice", u, value));
      return;
    end
    if (st == S_FLUSHED) begin
      fail($sformatf("uplink %0d: descriptor %h from before a core reset", u, value));
      return;
    end
    if (st == S_DROPPED || st == S_DLV) begin
      fail($sformatf("uplink %0d: descriptor %h was dropped or delivered, state %0d", u, value, st));
      return;
    end
    if (d == cur_rack)
      fail($sformatf("uplink %0d: descriptor for the own rack", u));
    if (st == S_LOCAL) begin
      ok = take_from(0, d, 0, value);
      if (!ok) begin
        fail($sformatf("uplink %0d: local descriptor %h for %0d out of order or wrong queue (head %h)",
                       u, value, d, local_q[d].size() > 0 ? local_q[d][0] : 34'h0));
        return;
      end
    end
    else begin
      ok = take_from(1, d, origin[value], value);
      if (!ok) begin
        fail($sformatf("uplink %0d: relay descriptor %h for %0d out of order or wrong queue", u, value, d));
        return;
      end
      relay_count[d]--;
      total_relay_tx++;
    end
    status[value] = S_SENT;
    if (st == S_LOCAL && blocked(d)) behind_sent++;
    if (d == nb[u]) begin
      if (lcredit[u] <= 0) fail($sformatf("uplink %0d: descriptor %h for the neighbor %0d without a link credit", u, value, d));
      lcredit[u]--;
    end
    else begin
      if (st == S_RELAY)
        fail($sformatf("uplink %0d: relay descriptor %h for %0d sent to rack %0d", u, value, d, nb[u]));
      if (icredit[u][d] <= 0)
        fail($sformatf("uplink %0d: descriptor %h for %0d sent to rack %0d without a grant", u, value, d, nb[u]));
      icredit[u][d]--;
      if (u == turn_uplink) check_turn(u, d);
    end
  endfunction

  function automatic void arm_credit_use();
    credit_use_check = 1;
    credit_use_pairs = 0;
    for (int u = 0; u < uplinks; u++)
      for (int d = 0; d < racks; d++) credit_use_seen[u][d] = 0;
  endfunction

  function automatic void arm_turns(int u);
    turn_uplink = u;
    turn_worst = 0;
    turn_sent = 0;
    for (int d = 0; d < racks; d++) turn_wait[d] = 0;
  endfunction

  function automatic void check_turn(int u, int d);
    turn_sent++;
    turn_wait[d] = 0;
    for (int e = 0; e < racks; e++) begin
      if (e / D == d / D || icredit[u][e] <= 0 || backlog(e) <= 0 || cycle < credit_time[u][e] + TURN_GRACE) continue;
      turn_wait[e]++;
      if (turn_wait[e] > turn_worst) turn_worst = turn_wait[e];
      if (turn_wait[e] == TURN_LIMIT + 1)
        fail($sformatf("uplink %0d: %0d descriptors of other banks while %0d in bank %0d held %0d credits and %0d queued",
                       u, turn_wait[e], e, e / D, icredit[u][e], backlog(e)));
    end
  endfunction

  function automatic void observe_tx();
    logic [47:0] w;
    logic [47:0] w_q;
    bit presented_new = 0;
    for (int u = 0; u < uplinks; u++) begin
      w = up_tx_data[48*u +: 48];
      w_q = tx_data_q[48*u +: 48];

      // handshake
      if (tx_valid_q[u] && !tx_ready_q[u] && !(active && cycle == slot_begin) && !flush_pending && rst_n) begin
        if (!up_tx_valid[u]) fail($sformatf("uplink %0d: up_tx_valid fell without a transfer", u));
        else if (w != w_q) fail($sformatf("uplink %0d: up_tx_data changed while waiting", u));
      end
      if (!up_tx_valid[u]) continue;
      if ($isunknown(w)) fail($sformatf("uplink %0d: unknown bits in up_tx_data", u));
      if (active && conn_unknown[u]) resolve_off(!slot_off_new[u]);
      if (active && off_now[u] && nb[u] != cur_rack) begin
        fail($sformatf("uplink %0d: word %h presented while out of service in slot %0d", u, w, cur_slot));
        continue;
      end
      if (!active || !conn[u]) begin
        fail($sformatf("uplink %0d: word %h presented with no connected neighbor", u, w));
        continue;
      end
      if (cycle == slot_begin)
        fail($sformatf("uplink %0d: word presented at the slot boundary cycle", u));
      presented_new = !(tx_valid_q[u] && !tx_ready_q[u]) || cycle == slot_begin;
      if (presented_new && w[47:46] == WORD_ACCEPT) begin
      if (resolve_state == 0) resolve_by_silence();
      check_accept(u, w);
    end
      if (!up_tx_ready[u]) continue;
      if (u == trace || (trace_dest >= 0 && w[47:46] == WORD_DESC && int'(w[45:40]) == trace_dest))
        $display("%0d tx %0d %h", cycle, u, w);
      case (w[47:46])
        WORD_OFFER: check_offer(u, w);
        WORD_ACCEPT: ;
        WORD_CREDIT: check_credit_word(u, w);
        default: check_descriptor(u, w);
      endcase
    end
  endfunction

  function automatic void observe_dlv();
    logic [33:0] value [2];
    int source [2];
    int n = 0;
    n = 0;
    for (int l = 0; l < lanes; l++) begin
      if (dlv_valid_q[l] && !dlv_ready_q[l] && !flush_pending && rst_n) begin
        if (!dlv_valid[l]) fail($sformatf("delivery lane %0d: dlv_valid fell without a transfer", l));
        else if (dlv_desc[34*l +: 34] != dlv_desc_q[34*l +: 34] || dlv_uplink[3*l +: 3] != dlv_uplink_q[3*l +: 3])
          fail($sformatf("delivery lane %0d: word changed while waiting", l));
      end
      if (dlv_valid[l] && dlv_ready[l]) begin
        value[n] = dlv_desc[34*l +: 34];
        source[n] = int'(dlv_uplink[3*l +: 3]);
        n++;
      end
    end
    if (n == 2 && source[0] == source[1] && dlv_q[source[0]].size() >= 2
        && value[0] == dlv_q[source[0]][1] && value[1] == dlv_q[source[0]][0]) begin
      value[0] = dlv_q[source[0]][0];
      value[1] = dlv_q[source[0]][1];
    end
    for (int i = 0; i < n; i++) begin
      total_dlv++;
      if (!status.exists(value[i])) begin
        fail($sformatf("delivery %h unknown", value[i]));
        continue;
      end
      if (status[value[i]] != S_DLV) begin
        fail($sformatf("delivery %h in state %0d", value[i], status[value[i]]));
        continue;
      end
      if (origin[value[i]] != source[i]) begin
        fail($sformatf("delivery %h on dlv_uplink %0d, received on uplink %0d", value[i], source[i], origin[value[i]]));
        continue;
      end
      if (!take_from(2, 0, source[i], value[i])) begin
        fail($sformatf("delivery %h from uplink %0d out of order", value[i], source[i]));
        continue;
      end
      status[value[i]] = S_SENT;
    end
  endfunction

  // words up to P+2 belong to the old slot, so the port slot decides
  function automatic void control_drop(bit drop);
    if (!drop) return;
    if (trace_control) $display("%0d control word dropped", cycle);
    expect_control_min++;
    expect_control_max++;
  endfunction

  function automatic void observe_rx();
    logic [47:0] w;
    int tag = 0;
    int b = 0;
    int d = 0;
    int next_slot = 0;
    int prev_slot = 0;
    int judged = 0;
    bit solicited = 0;
    logic [33:0] value;
    for (int u = 0; u < uplinks; u++) begin
      if (!(up_rx_valid[u] && up_rx_ready[u])) continue;
      w = up_rx_data[48*u +: 48];
      if (u == trace) $display("%0d rx %0d %h", cycle, u, w);
      if (!active && !flush_pending && w[47:46] == WORD_DESC) begin
        fail($sformatf("uplink %0d: bench descriptor accepted with no slot", u));
        continue;
      end
      // control words while no slot runs are judged by the latest pulse
      judged = active ? cur_slot : pulse_slot;
      tag = int'(w[45:43]);
      next_slot = modulo(judged + 1, D);
      prev_slot = modulo(judged - 1, D);
      if (active && off_now[u] && nb[u] != cur_rack)
        case (w[47:46])
          WORD_OFFER: off_rx_offer++;
          WORD_DESC: if (int'(w[45:40]) == cur_rack) off_rx_dlv++; else off_rx_relay++;
          default: ;
        endcase
      case (w[47:46])
        WORD_OFFER: begin
          b = int'(w[42:40]);
          control_drop(tag != judged && tag != next_slot && tag != prev_slot);
          if (tag == judged || tag == next_slot) begin
            rx_offer[u][b][tag] = w[39:0];
            rx_offer_time[u][b][tag] = cycle;
            if (cycle > last_offer_time[tag]) last_offer_time[tag] = cycle;
          end
        end
        WORD_ACCEPT: begin
          b = int'(w[42:40]);
          control_drop(tag != judged && tag != prev_slot);
          if (active && tag == cur_slot)
            for (int r = 0; r < rows; r++) begin
              icredit[u][D * b + r] = field(w[39:0], r);
              credit_given[u][D * b + r] = field(w[39:0], r);
              credit_time[u][D * b + r] = cycle;
            end
        end
        WORD_CREDIT: begin
          control_drop(tag != judged && tag != next_slot && tag != prev_slot);
          if (tag == judged) lcredit[u] += int'(w[3:0]);
          else if (tag == next_slot) lcredit_next[u] += int'(w[3:0]);
        end
        default: begin
          value = w[33:0];
          d = int'(w[45:40]);
          tag = int'(w[39:37]);
          if (status.exists(value)) begin
            fail($sformatf("bench reused descriptor %h", value));
            continue;
          end
          origin[value] = u;
          if (flush_pending) maybe[value] = 1;
          if (d >= RACKS) begin
            status[value] = S_DROPPED;
            expect_dest++;
          end
          else if (d == cur_rack) begin
            status[value] = S_DLV;
            dlv_q[u].push_back(value);
            total_dlv_rx++;
            if (tag == cur_slot && promised[u] > 0) promised[u]--;
            else if (tag == modulo(cur_slot - 1, D) && promised_prev[u] > 0) promised_prev[u]--;
          end
          else begin
            total_relay++;
            solicited = 0;
            if (tag == cur_slot && relay_used_now[u][d] < grant_now[u][d]) begin
              solicited = 1;
              relay_used_now[u][d]++;
            end
            else if (tag == modulo(cur_slot - 1, D) && relay_used_prev[u][d] < grant_prev[u][d]) begin
              solicited = 1;
              relay_used_prev[u][d]++;
            end
            if (tag == cur_slot && consumed_cur[d] < resv_cur[d]) begin
              consumed_cur[d]++;
              consumed_cur_change[d] = cycle;
            end
            else if (tag == modulo(cur_slot - 1, D) && consumed_prev[d] < resv_prev[d]) begin
              consumed_prev[d]++;
              consumed_prev_change[d] = cycle;
            end
            if (relay_count[d] - relay_maybe[d] >= 16) begin
              if (solicited)
                fail($sformatf("uplink %0d: granted relay descriptor for %0d finds %0d stored", u, d, relay_count[d]));
              status[value] = S_DROPPED;
              expect_relay_drop++;
            end
            else begin
              if (!solicited) unsolicited_stored++;
              status[value] = S_RELAY;
              // A queue in an array whose size is not a power of two loses its
              // old entries on push_back in Verilator 5.046, so the queue is
              // copied, grown and written back.
              begin
                logic [33:0] grown [$];
                grown = relay_q[d][u];
                grown.push_back(value);
                relay_q[d][u] = grown;
              end
              relay_count[d]++;
              if (flush_pending) relay_maybe[d]++;
            end
          end
        end
      endcase
    end
  endfunction

  function automatic void observe_enq();
    logic [33:0] value;
    int d = 0;
    if (!(enq_valid && enq_ready)) return;
    value = enq_desc;
    d = int'(enq_dest);
    if (status.exists(value)) begin
      fail($sformatf("bench reused descriptor %h", value));
      return;
    end
    total_enq++;
    origin[value] = -1;
    if (flush_pending) maybe[value] = 1;
    if (d == port_rack || d >= RACKS) begin
      recent_dest[1] = recent_dest[0];
      recent_dest[0] = -1;
      status[value] = S_DROPPED;
      expect_dest++;
      return;
    end
    recent_dest[1] = recent_dest[0];
    recent_dest[0] = d;
    status[value] = S_LOCAL;
    begin
      logic [33:0] grown [$];
      grown = local_q[d];
      grown.push_back(value);
      local_q[d] = grown;
    end
    last_enq[d] = cycle;
    if (d == trace_dest) $display("%0d enq %0d %h", cycle, d, value);
    if (flush_pending) local_maybe[d]++;
  endfunction

  function automatic int unadmitted(int d);
    return int'(recent_dest[0] == d) + int'(recent_dest[1] == d);
  endfunction

  function automatic void check_enq_full();
    int a = 0;
    int b = 0;
    if (in_reset || flush_pending) enq_full_check = 0;
    if (!enq_full_check) begin
      if (cycle >= enq_full_from && !flush_pending) enq_full_check = 1;
      return;
    end
    for (int d = 0; d < racks; d++) begin
      a = local_after[d][int'((cycle - 1) % 4)];
      b = local_after[d][int'((cycle - 2) % 4)];
      if ((a >= 12) != (b >= 12)) crossed[d] = cycle - 1;
      if (a >= 12 && b >= 12 && !enq_full[d])
        fail($sformatf("enq_full[%0d] low with %0d queued since cycle %0d", d, a, crossed[d]));
      if (enq_full[d] && local_maybe[d] == 0) begin
        int recent = 0;
        recent = 0;
        for (longint t = cycle - ACCEPT_LAG + 1; t < cycle; t++) recent += local_pops[d][int'(t % HIST)];
        if (local_upper[d][int'((cycle - 1) % 8)] + recent < 12)
          fail($sformatf("enq_full[%0d] high with %0d queued and %0d accepted in the last %0d cycles",
                         d, local_upper[d][int'((cycle - 1) % 8)], recent, ACCEPT_LAG - 1));
      end
    end
  endfunction

  function automatic void check_reset_window();
    if (rst_n || !in_reset || cycle < reset_fall + RESET_LATENCY) return;
    if (up_rx_ready != 0) fail($sformatf("up_rx_ready %b during core reset", up_rx_ready));
    if (enq_ready) fail("enq_ready high during core reset");
    if (up_tx_valid != 0) fail($sformatf("up_tx_valid %b during core reset", up_tx_valid));
    if (dlv_valid != 0) fail($sformatf("dlv_valid %b during core reset", dlv_valid));
  endfunction

  function automatic void check_unknown();
    if (flush_pending || in_reset) return;
    if ($isunknown(up_tx_valid)) fail("up_tx_valid unknown");
    if ($isunknown(up_rx_ready)) fail("up_rx_ready unknown");
    if ($isunknown(enq_ready)) fail("enq_ready unknown");
    if ($isunknown(enq_full)) fail("enq_full unknown");
    if ($isunknown(dlv_valid)) fail("dlv_valid unknown");
    for (int l = 0; l < lanes; l++)
      if (dlv_valid[l] === 1'b1 && ($isunknown(dlv_desc[34*l +: 34]) || $isunknown(dlv_uplink[3*l +: 3])))
        fail($sformatf("delivery lane %0d: unknown data", l));
  endfunction

  always @(posedge tick) begin
    // reset
    if (!rst_n && !in_reset) begin
      in_reset = 1;
      reset_fall = cycle;
      flush_pending = 1;
      recent_dest = '{-1, -1};
    end
    if (rst_n) in_reset = 0;
    if (flush_pending && rst_n && cycle >= reset_fall + RESET_LATENCY) begin
      flush_pending = 0;
      started = 1;
      flush();
    end
    check_reset_window();

    // slot boundaries
    if (slot_pulse && rst_n && !flush_pending && (cfg_enable || active)) begin
      port_rack_next = int'(cfg_rack);
      port_rack_at = cycle + 1;
    end
    if (cycle == port_rack_at) port_rack = port_rack_next;
    if (slot_pulse && rst_n && !flush_pending) begin
      tick_at = cycle + 3;
      tick_slot = int'(slot_id);
      if (cfg_enable) begin
        pending = 1;
        pending_active = 1;
        pending_boundary = cycle + 3;
        pending_pulse = cycle;
        pending_slot = int'(slot_id);
        pending_rack = int'(cfg_rack);
      end
      else if (active) begin
        pending = 1;
        pending_active = 0;
        pending_boundary = cycle + 3;
      end
    end
    if (pending && pending_active && cycle == pending_pulse + 1) sample_uplink_off();
    if (pending && cycle == pending_boundary) start_slot();
    if (cycle == tick_at) age_words(tick_slot);
    if (active && resolve_state == 0 && cycle >= resolve_at) resolve_by_silence();
    if (active && !missing_done && cycle >= slot_pulse_cycle + 2 + cfg_deadline + MARGIN_AFTER + 8) count_missing();
    if (active && up_tx_ready != 8'hFF) ready_dip = 1;

    if (started) begin
      check_unknown();
      observe_tx();
      observe_dlv();
      observe_rx();
      observe_enq();
    end

    for (int d = 0; d < racks; d++) begin
      local_hist[d][int'(cycle % HIST)] = local_q[d].size();
      local_low_hist[d][int'(cycle % HIST)] = local_q[d].size() - local_maybe[d] - unadmitted(d);
      relay_hist[d][int'(cycle % HIST)] = relay_count[d];
      local_after[d][int'(cycle % 4)] = local_q[d].size() - local_maybe[d] - unadmitted(d);
      local_upper[d][int'(cycle % 8)] = local_q[d].size();
      local_pops[d][int'((cycle + 1) % HIST)] = 0;
    end
    check_enq_full();

    tx_valid_q = up_tx_valid;
    tx_ready_q = up_tx_ready;
    tx_data_q = up_tx_data;
    dlv_valid_q = dlv_valid;
    dlv_ready_q = dlv_ready;
    dlv_desc_q = dlv_desc;
    dlv_uplink_q = dlv_uplink;
  end

  // queries from the test sequences
  function automatic int queued();
    int n = 0;
    n = 0;
    for (int d = 0; d < racks; d++) begin
      n += local_q[d].size() - local_maybe[d];
      n += relay_count[d] - relay_maybe[d];
    end
    for (int u = 0; u < uplinks; u++) n += dlv_q[u].size();
    return n;
  endfunction

  function automatic int local_queued(int d);
    return local_q[d].size();
  endfunction

  function automatic int relay_queued(int d);
    return relay_count[d];
  endfunction

  function automatic void final_check();
    int left = 0;
    end_slot();
    active = 0;
    left = 0;
    for (int d = 0; d < racks; d++) begin
      if (local_q[d].size() - local_maybe[d] > 0) begin
        left++;
        fail($sformatf("local queue %0d still holds %0d descriptors", d, local_q[d].size()));
      end
      if (relay_count[d] - relay_maybe[d] > 0) begin
        left++;
        fail($sformatf("relay queue %0d still holds %0d descriptors", d, relay_count[d]));
      end
    end
    for (int u = 0; u < uplinks; u++)
      if (dlv_q[u].size() > 0) begin
        int real_left = 0;
        real_left = 0;
        for (int i = 0; i < dlv_q[u].size(); i++) if (!maybe.exists(dlv_q[u][i])) real_left++;
        if (real_left > 0) fail($sformatf("%0d deliveries from uplink %0d never left", real_left, u));
      end
  endfunction

endmodule
