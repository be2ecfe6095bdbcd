diff -ruN a/tb/rss_bm.sv b/tb/rss_bm.sv
--- a/tb/rss_bm.sv
+++ b/tb/rss_bm.sv
@@ -28,7 +28,17 @@
   longint accepted = 0;
   longint ready_low_cycles = 0;
 
-  initial begin
+  initial restart();
+
+  function automatic void restart();
+    mode = 0;
+    percent = 100;
+    obey = 1;
+    bad_percent = 0;
+    bank = -1;
+    dest_q = {};
+    ready_mode = 0;
+    ready_percent = 70;
     enq_valid = 0;
     holding = 0;
     enq_dest = '0;
@@ -36,7 +46,7 @@
     dlv_ready = 2'b11;
     accepted = 0;
     ready_low_cycles = 0;
-  end
+  endfunction
 
   // a bad destination has no flag, and reading one past the vector gives an unknown bit
   function automatic bit flagged(int d);
diff -ruN a/tb/rss_fabric.sv b/tb/rss_fabric.sv
--- a/tb/rss_fabric.sv
+++ b/tb/rss_fabric.sv
@@ -32,6 +32,9 @@
   real deliver_rate = 1.0 / 7.0;
   int idle_percent = 0;
   bit silent [UPLINKS];
+  // a neighbor that has not heard of the fault: deliveries without link
+  // credits and one relay descriptor a slot that nobody granted
+  bit blind [UPLINKS];
   // grants by slot tag, uplink and destination, where the test chooses them
   bit grant_pairs_on = 0;
   bit grant_pair [8][UPLINKS][RACKS];
@@ -75,16 +78,41 @@
   bit in_reset = 0;
   longint reset_fall = 0;
 
-  initial begin
+  initial restart();
+
+  function automatic void restart();
+    offer_mode = 1;
+    grant_mode = 0;
+    neighbor_cap = 2;
+    relay_on = 1;
+    relay_gap = 0;
+    deliver_on = 1;
+    deliver_rate = 1.0 / 7.0;
+    idle_percent = 0;
+    grant_pairs_on = 0;
+    skew_random = 0;
+    ready_percent = 80;
     for (int u = 0; u < uplinks; u++) begin
       silent[u] = 0;
+      blind[u] = 0;
       offer_banks[u] = 8;
       skew[u] = 0;
       ready_mode[u] = 0;
+      inject_q[u] = {};
       presented[u] = 0;
+      word[u] = '0;
       session_on[u] = 0;
       session_slot[u] = -1;
+      session_rack[u] = 0;
       late_start[u] = -1;
+      offers_sent[u] = 0;
+      accept_next[u] = 0;
+      promised[u] = 0;
+      budget[u] = 0.0;
+      relay_wait[u] = 0;
+      relay_todo[u] = {};
+      for (int b = 0; b < banks; b++)
+        for (int t = 0; t < banks; t++) dut_offer[u][b][t] = '0;
     end
     clear_words();
     for (int t = 0; t < 8; t++) clear_pairs(t);
@@ -92,12 +120,16 @@
     up_rx_valid = '0;
     up_rx_data = '0;
     up_tx_ready = '1;
+    dut_active = 0;
     boundary_at = -1;
+    boundary_slot = 0;
+    boundary_active = 0;
     last_pulse = -1;
-    dut_active = 0;
+    last_pulse_slot = 0;
     in_reset = 0;
+    reset_fall = 0;
     clear_racks();
-  end
+  endfunction
 
   function automatic void clear_words();
     for (int u = 0; u < uplinks; u++)
@@ -138,6 +170,8 @@
     promised[u] = 0;
     budget[u] = 0.0;
     relay_wait[u] = 0;
+    if (blind[u] && neighbor(u, modulo(s + 1, D), rack) != rack)
+      relay_todo[u].push_back(neighbor(u, modulo(s + 1, D), rack));
   endfunction
 
   // a rack sends its relay queue for d out when it meets d
@@ -211,9 +245,9 @@
       promised[u] += avail;
       return 1;
     end
-    if (deliver_on && dut_credit[u][s] > 0 && budget[u] >= 1.0) begin
+    if (deliver_on && (dut_credit[u][s] > 0 || blind[u]) && budget[u] >= 1.0) begin
       w = desc_word(int'(cfg_rack), s, fresh_desc());
-      dut_credit[u][s]--;
+      if (dut_credit[u][s] > 0) dut_credit[u][s]--;
       budget[u] -= 1.0;
       return 1;
     end
diff -ruN a/tb/rss_ref.sv b/tb/rss_ref.sv
--- a/tb/rss_ref.sv
+++ b/tb/rss_ref.sv
@@ -26,7 +26,11 @@
   input logic cfg_enable,
   input logic [5:0] cfg_rack,
   input logic [4:0] cfg_cap,
-  input logic [7:0] cfg_deadline
+  input logic [7:0] cfg_deadline,
+  input logic [7:0] cfg_uplink_off,
+  input logic [7:0] uplink_off_next,
+  input logic uplink_off_moving,
+  input int uplink_off_serial
 );
 
   // cycles from rst_n falling until the block is in reset at its ports
@@ -66,6 +70,7 @@
   longint total_enq = 0;
   longint total_relay = 0;
   longint total_tx_desc = 0;
+  longint total_relay_tx = 0;
   longint total_dlv = 0;
   longint total_dlv_rx = 0;
   int expect_relay_drop = 0;
@@ -99,6 +104,36 @@
   int pending_slot = 0;
   int pending_rack = 0;
 
+  // uplinks out of service, sampled in the cycle before slot_start
+  // While a write to UPLINK_OFF is on its way through the clock crossing, its
+  // landing cycle is not seen at the ports. A slot sampled in that window
+  // takes either value, and the first words of the slot tell which: an uplink
+  // that presents a word is in service, one silent for RESOLVE_WAIT cycles
+  // after the boundary, or until the first accept word, is out. The block
+  // shows its first offer word about nine cycles after the port boundary and
+  // its first accept word some eight cycles later.
+  localparam int RESOLVE_WAIT = 14;
+  logic [7:0] pending_off_old;
+  logic [7:0] pending_off_new;
+  logic [7:0] pending_unsure;
+  int pending_serial = 0;
+  logic [7:0] slot_off_old;
+  logic [7:0] slot_off_new;
+  int slot_serial = 0;
+  bit off_now [UPLINKS];
+  bit off_unsure [UPLINKS];
+  bit conn_unknown [UPLINKS];
+  int resolve_state = -1;
+  longint resolve_at = 0;
+  int landed_serial = -1;
+  int off_slots = 0;
+  int blocked_checks = 0;
+  int behind_sent = 0;
+  int resolved_slots = 0;
+  int off_rx_offer = 0;
+  int off_rx_dlv = 0;
+  int off_rx_relay = 0;
+
   // transmit side, per slot
   int offer_next [UPLINKS];
   logic [39:0] offer_first [8];
@@ -198,6 +233,7 @@
 
   int trace = -1;
   bit trace_control = 0;
+  bit trace_off = 0;
   bit started = 0;
 
   // The enqueue port drops descriptors for the rack in force, which a CTRL
@@ -211,11 +247,25 @@
     void'($value$plusargs("trace=%d", trace));
     void'($value$plusargs("trace_dest=%d", trace_dest));
     trace_control = $test$plusargs("trace_control");
-    worst_latency = 0;
+    trace_off = $test$plusargs("trace_off");
+    restart();
+  end
+
+  // the model as at time zero, before the first reset of the block
+  function automatic void restart();
+    status.delete();
+    origin.delete();
+    maybe.delete();
     for (int d = 0; d < racks; d++) begin
+      local_q[d] = {};
+      for (int u = 0; u < uplinks; u++) relay_q[d][u] = {};
+      relay_count[d] = 0;
+      local_maybe[d] = 0;
+      relay_maybe[d] = 0;
       last_enq[d] = -1;
       crossed[d] = -1;
       backlog_start[d] = 0;
+      turn_wait[d] = 0;
       for (int t = 0; t < HIST; t++) begin
         local_hist[d][t] = 0;
         local_low_hist[d][t] = 0;
@@ -225,8 +275,69 @@
       for (int t = 0; t < 8; t++) local_upper[d][t] = 0;
       for (int t = 0; t < 4; t++) local_after[d][t] = 0;
     end
+    for (int u = 0; u < uplinks; u++) begin
+      dlv_q[u] = {};
+      for (int d = 0; d < racks; d++) credit_use_seen[u][d] = 0;
+    end
+    for (int b = 0; b < banks; b++) offer_first[b] = '0;
+
+    // slot, reset and write tracking
+    in_reset = 0;
+    reset_fall = 0;
+    flush_pending = 0;
+    started = 0;
+    cur_rack = 0;
+    slot_pulse_cycle = 0;
+    slot_begin = 0;
+    connected_count = 0;
+    pending_active = 0;
+    pending_boundary = 0;
+    pending_pulse = 0;
+    pending_slot = 0;
+    pending_rack = 0;
+    pending_serial = 0;
+    slot_off_old = '0;
+    slot_off_new = '0;
+    slot_serial = 0;
+    resolve_at = 0;
+    port_rack = 0;
+    port_rack_next = 0;
+    port_rack_at = -1;
+    recent_dest = '{-1, -1};
+    enq_full_check = 0;
+    enq_full_from = 0;
+    tx_valid_q = '0;
+    tx_ready_q = '0;
+    tx_data_q = '0;
+    dlv_valid_q = '0;
+    dlv_ready_q = '0;
+    dlv_desc_q = '0;
+    dlv_uplink_q = '0;
+
+    // results and test controls
+    total_relay_tx = 0;
+    off_slots = 0;
+    blocked_checks = 0;
+    behind_sent = 0;
+    resolved_slots = 0;
+    off_rx_offer = 0;
+    off_rx_dlv = 0;
+    off_rx_relay = 0;
+    worst_latency = 0;
+    latency_slots = 0;
+    grant_exact_checks = 0;
+    grant_bound_checks = 0;
+    exact_enable = 1;
+    first_slot = 0;
+    latency_with_missing = 0;
+    missing_this_slot = 0;
+    credit_use_check = 0;
+    credit_use_pairs = 0;
+    turn_uplink = -1;
+    turn_worst = 0;
+    turn_sent = 0;
     clear_all();
-  end
+  endfunction
 
   function automatic int cap_effective();
     if (cfg_cap == 0) return 1;
@@ -271,8 +382,16 @@
     cur_slot = -1;
     self_uplink = -1;
     slot_count = 0;
+    resolve_state = -1;
+    landed_serial = -1;
+    pending_off_old = '0;
+    pending_off_new = '0;
+    pending_unsure = '0;
     for (int u = 0; u < uplinks; u++) begin
       conn[u] = 0;
+      off_now[u] = 0;
+      off_unsure[u] = 0;
+      conn_unknown[u] = 0;
       nb[u] = -1;
       lcredit_next[u] = 0;
       promised[u] = 0;
@@ -526,6 +645,60 @@
         end
   endfunction
 
+  function automatic void sample_uplink_off();
+    pending_off_old = cfg_uplink_off;
+    pending_off_new = cfg_uplink_off;
+    pending_unsure = '0;
+    pending_serial = uplink_off_serial;
+    if (uplink_off_moving) begin
+      pending_off_new = uplink_off_next;
+      if (landed_serial == uplink_off_serial) pending_off_old = uplink_off_next;
+      else pending_unsure = cfg_uplink_off ^ uplink_off_next;
+    end
+  endfunction
+
+  // the slot took the written value (taken_new) or the one before
+  function automatic void resolve_off(bit taken_new);
+    if (resolve_state != 0) return;
+    resolve_state = taken_new ? 2 : 1;
+    resolved_slots++;
+    if (taken_new) landed_serial = slot_serial;
+    if (trace_off) $display("%0d slot %0d took the %s UPLINK_OFF value", cycle, cur_slot, taken_new ? "new" : "old");
+    for (int u = 0; u < uplinks; u++) begin
+      if (!off_unsure[u]) continue;
+      off_now[u] = taken_new ? slot_off_new[u] : slot_off_old[u];
+      off_unsure[u] = 0;
+      if (conn_unknown[u]) begin
+        conn_unknown[u] = 0;
+        conn[u] = !off_now[u];
+        if (conn[u]) connected_count++;
+      end
+    end
+  endfunction
+
+  function automatic void resolve_by_silence();
+    for (int u = 0; u < uplinks; u++)
+      if (conn_unknown[u]) begin
+        resolve_off(slot_off_new[u]);
+        break;
+      end
+    // only the self uplink's bit moved, which no word can show
+    if (resolve_state == 0) resolve_state = 3;
+  endfunction
+
+  // relay space of d is held at zero while the one uplink that meets d is out
+  function automatic bit blocked(int d);
+    int mu = 0;
+    if (d == cur_rack || d >= RACKS) return 0;
+    mu = meeting_uplink(cur_rack, d);
+    return off_now[mu] && !off_unsure[mu];
+  endfunction
+
+  function automatic bit block_unsure(int d);
+    if (d == cur_rack || d >= RACKS) return 0;
+    return off_unsure[meeting_uplink(cur_rack, d)];
+  endfunction
+
   function automatic void start_slot();
     int prev_slot = 0;
     bit was_active = 0;
@@ -548,12 +721,23 @@
     slot_begin = cycle;
     self_uplink = -1;
     connected_count = 0;
+    slot_off_old = pending_off_old;
+    slot_off_new = pending_off_new;
+    slot_serial = pending_serial;
+    resolve_state = (pending_unsure != 0) ? 0 : -1;
+    resolve_at = cycle + RESOLVE_WAIT;
     for (int u = 0; u < uplinks; u++) begin
       nb[u] = neighbor(u, cur_slot, cur_rack);
-      conn[u] = (nb[u] != cur_rack);
-      if (!conn[u]) self_uplink = u;
-      else connected_count++;
-    end
+      off_now[u] = pending_off_old[u];
+      off_unsure[u] = pending_unsure[u];
+      conn[u] = (nb[u] != cur_rack) && !off_now[u] && !off_unsure[u];
+      conn_unknown[u] = (nb[u] != cur_rack) && off_unsure[u];
+      if (nb[u] == cur_rack) self_uplink = u;
+      else if (conn[u]) connected_count++;
+    end
+    if (pending_off_old != 0 || pending_unsure != 0) off_slots++;
+    if (trace_off)
+      $display("%0d slot %0d starts, UPLINK_OFF %h, undecided %h toward %h", cycle, cur_slot, pending_off_old, pending_unsure, pending_off_new);
     clear_slot_tracking();
     for (int d = 0; d < racks; d++) backlog_start[d] = backlog(d);
 
@@ -688,6 +872,12 @@
         fail($sformatf("uplink %0d: grant %0d for destination %0d above the offer %0d", u, g, d, field(counts, r)));
       if (!present && sure && g != 0)
         fail($sformatf("uplink %0d: grant %0d for destination %0d without an offer", u, g, d));
+      if (blocked(d)) begin
+        blocked_checks++;
+        if (g != 0)
+          fail($sformatf("slot %0d uplink %0d: grant %0d for destination %0d, met only on uplink %0d, which is out of service",
+                         cur_slot, u, g, d, meeting_uplink(cur_rack, d)));
+      end
     end
     accept_presented[b]++;
     if (accept_presented[b] == connected_count) check_grants(b);
@@ -727,17 +917,17 @@
       left_prev = resv_prev[d] - consumed_prev[d];
       if (left_prev < 0) left_prev = 0;
       free_bound = 16 - (occ_low - relay_maybe[d]) - left_prev;
-      if (free_bound < 0) free_bound = 0;
+      if (free_bound < 0 || blocked(d)) free_bound = 0;
       grant_bound_checks++;
       if (grant_sum[b][d] > free_bound)
         fail($sformatf("slot %0d: %0d granted for destination %0d with at most %0d free (relay %0d, reserved %0d)",
                        cur_slot, grant_sum[b][d], d, free_bound, occ_low, left_prev));
       exact = exact_enable && bank_sure && occ_low == occ_high && relay_maybe[d] == 0 && resv_prev_known[b]
-              && consumed_prev_change[d] < from;
+              && consumed_prev_change[d] < from && !block_unsure(d);
       if (exact) begin
         grant_exact_checks++;
         free = 16 - occ_low - left_prev;
-        if (free < 0) free = 0;
+        if (free < 0 || blocked(d)) free = 0;
         for (int u = 0; u < uplinks; u++) begin
           g = 0;
           if (conn[u]) begin
@@ -820,8 +1010,10 @@
         return;
       end
       relay_count[d]--;
+      total_relay_tx++;
     end
     status[value] = S_SENT;
+    if (st == S_LOCAL && blocked(d)) behind_sent++;
     if (d == nb[u]) begin
       if (lcredit[u] <= 0) fail($sformatf("uplink %0d: descriptor %h for the neighbor %0d without a link credit", u, value, d));
       lcredit[u]--;
@@ -878,6 +1070,11 @@
       end
       if (!up_tx_valid[u]) continue;
       if ($isunknown(w)) fail($sformatf("uplink %0d: unknown bits in up_tx_data", u));
+      if (active && conn_unknown[u]) resolve_off(!slot_off_new[u]);
+      if (active && off_now[u] && nb[u] != cur_rack) begin
+        fail($sformatf("uplink %0d: word %h presented while out of service in slot %0d", u, w, cur_slot));
+        continue;
+      end
       if (!active || !conn[u]) begin
         fail($sformatf("uplink %0d: word %h presented with no connected neighbor", u, w));
         continue;
@@ -885,7 +1082,10 @@
       if (cycle == slot_begin)
         fail($sformatf("uplink %0d: word presented at the slot boundary cycle", u));
       presented_new = !(tx_valid_q[u] && !tx_ready_q[u]) || cycle == slot_begin;
-      if (presented_new && w[47:46] == WORD_ACCEPT) check_accept(u, w);
+      if (presented_new && w[47:46] == WORD_ACCEPT) begin
+      if (resolve_state == 0) resolve_by_silence();
+      check_accept(u, w);
+    end
       if (!up_tx_ready[u]) continue;
       if (u == trace || (trace_dest >= 0 && w[47:46] == WORD_DESC && int'(w[45:40]) == trace_dest))
         $display("%0d tx %0d %h", cycle, u, w);
@@ -970,6 +1170,12 @@
       tag = int'(w[45:43]);
       next_slot = modulo(cur_slot + 1, D);
       prev_slot = modulo(cur_slot - 1, D);
+      if (active && off_now[u] && nb[u] != cur_rack)
+        case (w[47:46])
+          WORD_OFFER: off_rx_offer++;
+          WORD_DESC: if (int'(w[45:40]) == cur_rack) off_rx_dlv++; else off_rx_relay++;
+          default: ;
+        endcase
       case (w[47:46])
         WORD_OFFER: begin
           b = int'(w[42:40]);
@@ -1182,7 +1388,9 @@
         pending_boundary = cycle + 3;
       end
     end
+    if (pending && pending_active && cycle == pending_pulse + 1) sample_uplink_off();
     if (pending && cycle == pending_boundary) start_slot();
+    if (active && resolve_state == 0 && cycle >= resolve_at) resolve_by_silence();
     if (active && !missing_done && cycle >= slot_pulse_cycle + 2 + cfg_deadline + MARGIN_AFTER + 8) count_missing();
     if (active && up_tx_ready != 8'hFF) ready_dip = 1;
 
diff -ruN a/tb/rss_tb.sv b/tb/rss_tb.sv
--- a/tb/rss_tb.sv
+++ b/tb/rss_tb.sv
@@ -16,14 +16,40 @@
   logic tick_drive = 0;
   logic tick_observe = 0;
 
+  // between the tests of one run both clocks stop low and start again
+  // together, so that each test sees the same clock phases as alone
+  bit clocks_held = 0;
+  bit clk_parked = 0;
+  bit hclk_parked = 0;
+
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period));
-    forever #(clk_period / 2.0) clk = ~clk;
+    forever begin
+      clk_parked = 0;
+      forever begin
+        #(clk_period / 2.0);
+        if (clocks_held) break;
+        clk = ~clk;
+      end
+      clk = 0;
+      clk_parked = 1;
+      wait (!clocks_held);
+    end
   end
 
   initial begin
-    #0.731;
-    forever #(hclk_period / 2.0) hclk = ~hclk;
+    forever begin
+      hclk_parked = 0;
+      #0.731;
+      forever begin
+        #(hclk_period / 2.0);
+        if (clocks_held) break;
+        hclk = ~hclk;
+      end
+      hclk = 0;
+      hclk_parked = 1;
+      wait (!clocks_held);
+    end
   end
 
   // inputs change a fifth of a period after the edge and outputs are read before the next one
@@ -119,6 +145,14 @@
   logic [4:0] cfg_cap;
   logic [7:0] cfg_deadline;
 
+  // UPLINK_OFF as written, and the write still on its way to the core
+  logic [7:0] cfg_uplink_off = '0;
+  logic [7:0] uplink_off_next = '0;
+  bit uplink_off_moving = 0;
+  int uplink_off_serial = 0;
+  longint uplink_off_issued = -1;
+  longint uplink_off_landed = -1;
+
   // slot pulses
   bit pulses_on = 0;
   int slot_period = 64;
@@ -127,6 +161,7 @@
   int next_slot = 3;
   longint last_pulse = -1;
   int pulse_count = 0;
+  longint pulse_log [$];
 
   rss_ref ref_model (
     .tick(tick_observe),
@@ -152,7 +187,11 @@
     .cfg_enable(cfg_enable),
     .cfg_rack(cfg_rack),
     .cfg_cap(cfg_cap),
-    .cfg_deadline(cfg_deadline)
+    .cfg_deadline(cfg_deadline),
+    .cfg_uplink_off(cfg_uplink_off),
+    .uplink_off_next(uplink_off_next),
+    .uplink_off_moving(uplink_off_moving),
+    .uplink_off_serial(uplink_off_serial)
   );
 
   rss_fabric fabric (
@@ -194,12 +233,16 @@
     bench_log::fail(cycle, text);
   endfunction
 
-  task automatic finish();
-    int total = 0;
-    total = bench_log::errors;
+  task automatic test_summary();
     $display("checks: %0d exact and %0d bounded grant checks, %0d slots timed, worst exchange latency %0d",
              ref_model.grant_exact_checks, ref_model.grant_bound_checks, ref_model.latency_slots,
              ref_model.worst_latency);
+    $display("run ends at cycle %0d, %0.1f ns", cycle, real'(cycle) * clk_period);
+  endtask
+
+  task automatic finish();
+    int total = 0;
+    total = bench_log::errors;
     if (total == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", total);
     $finish;
@@ -226,6 +269,7 @@
       slot_pulse = 1;
       slot_id = 3'(next_slot);
       last_pulse = cycle;
+      pulse_log.push_back(cycle);
       pulse_count++;
       next_slot = modulo(next_slot + 1, D);
       next_pulse = cycle + slot_period + (period_spread > 0 ? random_below(2 * period_spread + 1) - period_spread : 0);
@@ -425,6 +469,9 @@
     cfg_rack = 0;
     cfg_cap = 2;
     cfg_deadline = 24;
+    cfg_uplink_off = '0;
+    uplink_off_next = '0;
+    uplink_off_moving = 0;
   endtask
 
   task automatic write_ctrl(int rack, bit enable);
@@ -443,6 +490,33 @@
     cfg_deadline = 8'(deadline);
   endtask
 
+  task automatic write_uplink_off(logic [7:0] value);
+    uplink_off_next = value;
+    uplink_off_serial++;
+    uplink_off_issued = cycle;
+    uplink_off_landed = -1;
+    uplink_off_moving = 1;
+    reg_write(ADDR_UPLINK_OFF, 32'(value));
+    cfg_uplink_off = value;
+    uplink_off_moving = 0;
+  endtask
+
+`ifdef RSS_TB_REGISTER_PROBE
+  // landing cycle of an UPLINK_OFF write, taken from the core register port
+  // This reaches into the RTL hierarchy and so is left out of netlist runs.
+  bit probe_hit = 0;
+
+  always @(posedge tick_tb) begin
+    if (probe_hit && uplink_off_moving) begin
+      cfg_uplink_off = uplink_off_next;
+      uplink_off_moving = 0;
+      uplink_off_landed = cycle;
+    end
+    probe_hit = rst_n === 1'b1 && dut.registers.creq_valid === 1'b1 && dut.registers.creq_write === 1'b1
+                && dut.registers.creq_addr === ADDR_UPLINK_OFF[11:2];
+  end
+`endif
+
   task automatic power_on();
     rst_n = 0;
     hresetn = 0;
@@ -487,6 +561,7 @@
     for (int u = 0; u < uplinks; u++) begin
       fabric.ready_mode[u] = 0;
       fabric.silent[u] = 0;
+      fabric.blind[u] = 0;
       fabric.offer_banks[u] = 8;
     end
     fabric.grant_pairs_on = 0;
@@ -557,7 +632,7 @@
     drain(12);
     check_counters();
     ref_model.final_check();
-    finish();
+    test_summary();
   endtask
 
   task automatic full_traffic();
@@ -1134,7 +1209,7 @@
     logic [31:0] wd [$];
     logic [31:0] rd [$];
     bit er [$];
-    logic [11:0] unmapped [7] = '{12'h008, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h200, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h008, 12'h0FC, 12'h11C, 12'h138, 12'h200, 12'hFFC};
     int exact_before = 0;
     bit error = 0;
 
@@ -1415,16 +1490,437 @@
     period_spread = 0;
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    void'($value$plusargs("seed=%d", seed));
-    begin
-      int prints = 0;
-      if ($value$plusargs("errors=%d", prints)) bench_log::prints = prints;
+  // UPLINK_OFF register
+  task automatic expect_uplink_off(logic [7:0] value, string what);
+    reg_expect(ADDR_UPLINK_OFF, 32'(value), 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic expect_others(string what);
+    reg_expect(ADDR_CTRL, 32'h2A00, 32'h3F01, {what, ": CTRL"});
+    reg_expect(ADDR_DEADLINE, 32'h31, 32'hFF, {what, ": DEADLINE"});
+    reg_expect(ADDR_CAP, 32'h7, 32'h1F, {what, ": CAP"});
+    reg_expect(ADDR_IRQ_ENABLE, 32'h5, 32'hF, {what, ": IRQ_ENABLE"});
+    reg_expect(12'h11C, 32'h0, 32'hFFFF_FFFF, {what, ": unmapped 11C"});
+  endtask
+
+  // first access after rst_n rises: ERROR until the flag is seen, then the reset value
+  task automatic uplink_off_after_core_reset(bit write, string what);
+    logic [31:0] data;
+    bit error = 0;
+    int errors_seen = 0;
+    bit okay = 0;
+    for (int attempt = 0; attempt < access_attempts && !okay; attempt++) begin
+      ahb_request(write, ADDR_UPLINK_OFF, 32'h69, 2, 0, data, error);
+      if (error) errors_seen++;
+      else okay = 1;
+    end
+    if (!okay) fail($sformatf("%s: no OKAY response after core reset", what));
+    if (okay && !write && data != 32'h0) fail($sformatf("%s: UPLINK_OFF reads %h after core reset", what, data));
+    if (write) expect_uplink_off(8'h69, {what, ": written in the first access"});
+    reg_expect(ADDR_XSTATUS, 32'h1, 32'h1, {what, ": XSTATUS"});
+    $display("%s: %0d ERROR responses before OKAY", what, errors_seen);
+  endtask
+
+  task automatic test_uplink_off_register();
+    logic [31:0] data;
+    logic [31:0] rdata;
+    bit error = 0;
+    bit wr [$];
+    logic [11:0] ad [$];
+    logic [31:0] wd [$];
+    logic [31:0] rd [$];
+    bit er [$];
+    logic [7:0] patterns [6] = '{8'hA5, 8'h5A, 8'hFF, 8'h01, 8'h80, 8'h00};
+    logic [7:0] now_value;
+
+    watchdog = 9000;
+    power_on();
+
+    // reset value
+    reg_read(ADDR_XSTATUS, data);
+    expect_uplink_off(8'h00, "UPLINK_OFF reset");
+
+    // read back as written, neighbors unaffected
+    reg_write(ADDR_CTRL, 32'h2A00);
+    reg_write(ADDR_DEADLINE, 32'h31);
+    reg_write(ADDR_CAP, 32'h7);
+    reg_write(ADDR_IRQ_ENABLE, 32'h5);
+    foreach (patterns[i]) begin
+      reg_write(ADDR_UPLINK_OFF, 32'(patterns[i]));
+      expect_uplink_off(patterns[i], $sformatf("UPLINK_OFF after writing %h", patterns[i]));
+      expect_others($sformatf("after UPLINK_OFF %h", patterns[i]));
+    end
+    reg_write(ADDR_UPLINK_OFF, 32'hFFFF_FF3C);
+    expect_uplink_off(8'h3C, "UPLINK_OFF after a write with upper bits set");
+
+    // writes elsewhere leave it alone
+    reg_write(12'h11C, 32'hFFFF_FFFF);
+    reg_write(ADDR_SLOT, 32'hFFFF_FFFF);
+    reg_write(ADDR_CNT_RELAY_DROP, 32'hFFFF_FFFF);
+    reg_write(ADDR_CAP, 32'h7);
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    expect_uplink_off(8'h3C, "UPLINK_OFF after writes to other addresses");
+    expect_others("after writes to other addresses");
+
+    // byte and halfword accesses act on the whole word
+    reg_write(ADDR_UPLINK_OFF + 12'h1, 32'h0000_0066, 0);
+    expect_uplink_off(8'h66, "UPLINK_OFF after a byte write");
+    reg_write(ADDR_UPLINK_OFF + 12'h2, 32'h0000_0099, 1);
+    expect_uplink_off(8'h99, "UPLINK_OFF after a halfword write");
+    reg_read(ADDR_UPLINK_OFF + 12'h3, data, 0);
+    if (data != 32'h99) fail($sformatf("byte read of UPLINK_OFF gives %h", data));
+
+    // back to back through the crossing
+    wr = '{1, 0, 1, 0, 1, 0, 0};
+    ad = '{ADDR_UPLINK_OFF, ADDR_UPLINK_OFF, ADDR_CAP, ADDR_UPLINK_OFF, ADDR_UPLINK_OFF, ADDR_CAP, ADDR_UPLINK_OFF};
+    wd = '{32'h96, 32'h0, 32'h3, 32'h0, 32'h0F, 32'h0, 32'h0};
+    ahb_cycle();
+    ahb_pipelined(wr, ad, wd, rd, er);
+    foreach (er[i]) if (er[i]) fail($sformatf("back-to-back access %0d ends with ERROR", i));
+    if (rd.size() == 7) begin
+      if (rd[1] != 32'h96) fail($sformatf("back-to-back UPLINK_OFF reads %h, expected 96", rd[1]));
+      if (rd[3] != 32'h96) fail($sformatf("back-to-back UPLINK_OFF reads %h after a CAP write, expected 96", rd[3]));
+      if (rd[5][4:0] != 5'h3) fail($sformatf("back-to-back CAP reads %h after UPLINK_OFF writes", rd[5]));
+      if (rd[6] != 32'h0F) fail($sformatf("back-to-back UPLINK_OFF reads %h, expected 0F", rd[6]));
+    end
+    reg_write(ADDR_CAP, 32'h7);
+
+    // first access after hresetn, with the core keeping its value
+    ahb_cycle();
+    hresetn = 0;
+    repeat (10) ahb_cycle();
+    hresetn = 1;
+    ahb_request(0, ADDR_UPLINK_OFF, 32'h0, 2, 0, rdata, error);
+    if (error) fail("ERROR on the first UPLINK_OFF read after hresetn");
+    if (rdata != 32'h0F) fail($sformatf("UPLINK_OFF %h after hresetn, expected 0F", rdata));
+    ahb_cycle();
+    hresetn = 0;
+    repeat (10) ahb_cycle();
+    hresetn = 1;
+    ahb_request(1, ADDR_UPLINK_OFF, 32'hE7, 2, 0, rdata, error);
+    if (error) fail("ERROR on the first UPLINK_OFF write after hresetn");
+    expect_uplink_off(8'hE7, "UPLINK_OFF written in the first access after hresetn");
+    expect_others("after hresetn");
+
+    // hresetn cutting a write: the old value or the new one, nothing else
+    now_value = 8'hE7;
+    for (int offset = 0; offset < 6; offset++) begin
+      logic [7:0] cut_value;
+      cut_value = 8'(8'h11 * (offset + 1));
+      ahb_abort = 0;
+      fork
+        ahb_request(1, ADDR_UPLINK_OFF, 32'(cut_value), 2, 0, rdata, error);
+        begin
+          ahb_cycle();
+          repeat (offset / 2) ahb_cycle();
+          step(offset % 3);
+          hresetn = 0;
+          ahb_abort = 1;
+        end
+      join
+      hsel = 0;
+      htrans = 0;
+      repeat (3) ahb_cycle();
+      hresetn = 1;
+      ahb_abort = 0;
+      reg_read(ADDR_UPLINK_OFF, rdata);
+      if (rdata != 32'(now_value) && rdata != 32'(cut_value))
+        fail($sformatf("offset %0d: UPLINK_OFF %h, neither the old %h nor the cut write %h", offset, rdata, now_value, cut_value));
+      now_value = rdata[7:0];
+    end
+    expect_others("after cut writes");
+
+    // a core reset clears it, read and written in the first access after rst_n rises
+    reg_write(ADDR_UPLINK_OFF, 32'hC3);
+    expect_uplink_off(8'hC3, "UPLINK_OFF before core reset");
+    core_reset(4);
+    uplink_off_after_core_reset(0, "read after core reset");
+    reg_write(ADDR_UPLINK_OFF, 32'h5A);
+    core_reset(1);
+    uplink_off_after_core_reset(1, "write after core reset");
+    reg_expect(ADDR_CAP, 32'h2, 32'h1F, "CAP after core reset");
+    reg_expect(ADDR_CTRL, 32'h0, 32'h3F01, "CTRL after core reset");
+
+    // readable while slots run, back to zero for the drain
+    reg_write(ADDR_UPLINK_OFF, 32'h0);
+    cfg_uplink_off = '0;
+    configure(RACK_MAIN, 2, 24);
+    full_traffic();
+    start_slots(64);
+    wait_pulses(1);
+    wait_after_pulse(20);
+    write_uplink_off(8'h24);
+    expect_uplink_off(8'h24, "UPLINK_OFF while slots run");
+    wait_pulses(2);
+    write_uplink_off(8'h00);
+    expect_uplink_off(8'h00, "UPLINK_OFF cleared while slots run");
+    wait_pulses(1);
+  endtask
+
+  // uplinks out of service in mid-traffic
+  int near_cover [4] = '{default: 0};
+
+  // an offset from a pulse with its sign always shown, as in P+1 or P-1
+  function automatic string signed_text(longint value);
+    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
+  endfunction
+
+  function automatic longint nearest_pulse(longint t);
+    longint best = -1;
+    foreach (pulse_log[i])
+      if (best < 0 || (pulse_log[i] - t) * (pulse_log[i] - t) < (best - t) * (best - t)) best = pulse_log[i];
+    return best;
+  endfunction
+
+  task automatic out_for(int u, int slots, string what);
+    int behind0 = 0;
+    int blocked0 = 0;
+    int dlv0 = 0;
+    int relay0 = 0;
+    wait_after_pulse(10);
+    write_uplink_off(8'(1 << u));
+    wait_pulses(1);
+    behind0 = ref_model.behind_sent;
+    blocked0 = ref_model.blocked_checks;
+    dlv0 = ref_model.off_rx_dlv;
+    relay0 = ref_model.off_rx_relay;
+    wait_pulses(slots);
+    wait_after_pulse(10);
+    write_uplink_off(8'h00);
+    $display("%s: uplink %0d out for %0d slots, %0d local descriptors for the racks behind it left on relays, %0d zero grants checked, %0d deliveries and %0d relay descriptors received on it",
+             what, u, slots, ref_model.behind_sent - behind0, ref_model.blocked_checks - blocked0,
+             ref_model.off_rx_dlv - dlv0, ref_model.off_rx_relay - relay0);
+    if (ref_model.behind_sent == behind0) fail($sformatf("%s: no local descriptor for the racks behind uplink %0d left", what, u));
+    if (ref_model.blocked_checks == blocked0) fail($sformatf("%s: no grant checked for the racks behind uplink %0d", what, u));
+    if (fabric.blind[u] && (ref_model.off_rx_dlv == dlv0 || ref_model.off_rx_relay == relay0))
+      fail($sformatf("%s: the neighbor's deliveries or relay descriptors never reached uplink %0d", what, u));
+  endtask
+
+  task automatic test_uplink_out();
+    int self_slot = 0;
+    int self_u = 0;
+    int lead = 0;
+    longint enq0 = 0;
+    logic [7:0] toggles [8] = '{8'h10, 8'h81, 8'h00, 8'h42, 8'h18, 8'h00, 8'h07, 8'h00};
+
+    watchdog = 14000;
+    // a write lands 15 to 17 cycles after it is issued
+    if (!$value$plusargs("lead=%d", lead)) lead = 19;
+    power_on();
+    configure(RACK_MAIN, 2, 24);
+    full_traffic();
+    start_slots(64);
+    wait_pulses(3);
+
+    // dead link, then a neighbor that keeps sending
+    fabric.silent[3] = 1;
+    out_for(3, D + 2, "dead link");
+    fabric.silent[3] = 0;
+    wait_pulses(2);
+    fabric.blind[6] = 1;
+    out_for(6, D + 2, "neighbor unaware");
+    fabric.blind[6] = 0;
+    wait_pulses(2);
+
+    // writes landing around the slot start, uplink 2 out and back in turn
+    for (int i = 0; i < 16; i++) begin
+      longint at = 0;
+      longint p = 0;
+      wait_after_pulse(8);
+      at = next_pulse - lead + i % 8;
+      while (cycle < at) step(1);
+      write_uplink_off((i % 2 == 0) ? 8'h04 : 8'h00);
+      if (uplink_off_landed >= 0) begin
+        p = nearest_pulse(uplink_off_landed);
+        if (uplink_off_landed - p >= -1 && uplink_off_landed - p <= 2) near_cover[int'(uplink_off_landed - p + 1)]++;
+        $display("write %0d issued at P%0d, landed at P%s", i, at - p, signed_text(uplink_off_landed - p));
+      end
+      else $display("write %0d issued %0d cycles before a pulse, done at P%s", i, lead - i % 8,
+                    signed_text(cycle - nearest_pulse(cycle)));
+      wait_pulses(1);
+    end
+    wait_pulses(1);
+`ifdef RSS_TB_REGISTER_PROBE
+    $display("writes landing at P-1, P, P+1, P+2: %0d %0d %0d %0d", near_cover[0], near_cover[1], near_cover[2], near_cover[3]);
+    foreach (near_cover[i])
+      if (near_cover[i] == 0) fail($sformatf("no write landed at P%s", signed_text(i - 1)));
+`endif
+    $display("slots sampled during a write: %0d, resolved from the words of the slot", ref_model.resolved_slots);
+
+    // core reset with bits set
+    wait_after_pulse(10);
+    write_uplink_off(8'h24);
+    wait_pulses(2);
+    wait_after_pulse(30);
+    bm.mode = 0;
+    core_reset(4);
+    access_after_core_reset("core reset with uplinks 2 and 5 out");
+    expect_uplink_off(8'h00, "UPLINK_OFF after core reset with bits set");
+    configure(RACK_MAIN, 2, 24);
+    full_traffic();
+    start_slots(64);
+    wait_pulses(3);
+
+    // the bit of the self uplink, set for the self slot alone
+    self_slot = 0;
+    while (modulo(self_slot - 2 * RACK_MAIN, D) != 0) self_slot++;
+    self_u = 0;
+    while (neighbor(self_u, self_slot, RACK_MAIN) != RACK_MAIN) self_u++;
+    wait_after_pulse(10);
+    while (ref_model.cur_slot != modulo(self_slot - 1, D)) begin
+      wait_pulses(1);
+      wait_after_pulse(10);
+    end
+    write_uplink_off(8'(1 << self_u));
+    wait_pulses(1);
+    wait_after_pulse(10);
+    if (ref_model.cur_slot != self_slot || ref_model.self_uplink != self_u || !ref_model.off_now[self_u])
+      fail($sformatf("slot %0d: the bit of self uplink %0d is not in force", ref_model.cur_slot, self_u));
+    write_uplink_off(8'h00);
+    wait_pulses(2);
+
+    // every bit set: nothing leaves, local enqueue goes on
+    wait_after_pulse(10);
+    enq0 = ref_model.total_enq;
+    write_uplink_off(8'hFF);
+    wait_pulses(3);
+    wait_after_pulse(10);
+    $display("every uplink out: %0d descriptors enqueued", ref_model.total_enq - enq0);
+    if (ref_model.total_enq == enq0) fail("no local enqueue with every uplink out");
+    write_uplink_off(8'h00);
+    wait_pulses(2);
+
+    // a new value every slot
+    foreach (toggles[i]) begin
+      wait_after_pulse(12);
+      write_uplink_off(toggles[i]);
+      if (cycle >= next_pulse) fail($sformatf("toggle %0d done only after the next pulse", i));
+      wait_pulses(1);
+    end
+    wait_pulses(2);
+    $display("slots with an uplink out: %0d, zero grants checked: %0d", ref_model.off_slots, ref_model.blocked_checks);
+  endtask
+
+  // sustained workload with one uplink out
+  task automatic test_workload_off();
+    localparam int OUT = 3;
+    longint start_cycle = 0;
+    longint enq0, relay0, tx0, dlv0, drain0;
+    real cycles;
+    real local_rate, relay_rate, dequeue_rate, delivery_rate, drain_rate;
+    real drain_capacity;
+
+    watchdog = 5500;
+    power_on();
+    configure(RACK_MAIN, 2, 24);
+    full_traffic();
+    fabric.silent[OUT] = 1;
+    write_uplink_off(8'(1 << OUT));
+    start_slots(64);
+    wait_pulses(8);
+    start_cycle = cycle;
+    enq0 = ref_model.total_enq;
+    relay0 = ref_model.total_relay;
+    tx0 = ref_model.total_tx_desc;
+    dlv0 = ref_model.total_dlv;
+    drain0 = ref_model.total_relay_tx;
+    wait_pulses(16);
+    cycles = real'(cycle - start_cycle);
+    local_rate = real'(ref_model.total_enq - enq0) / cycles;
+    relay_rate = real'(ref_model.total_relay - relay0) / cycles;
+    dequeue_rate = real'(ref_model.total_tx_desc - tx0) / cycles;
+    delivery_rate = real'(ref_model.total_dlv - dlv0) / cycles;
+    drain_rate = real'(ref_model.total_relay_tx - drain0) / cycles;
+    drain_capacity = 16.0 * real'(RACKS - 1 - D) / (real'(D) * real'(slot_period));
+    $display("FIGURE local_enqueue_per_cycle %0.3f", local_rate);
+    $display("FIGURE relay_enqueue_per_cycle %0.3f", relay_rate);
+    $display("FIGURE dequeue_per_cycle %0.3f", dequeue_rate);
+    $display("FIGURE exchange_latency_cycles %0d", ref_model.worst_latency);
+    $display("FIGURE delivery_per_cycle %0.3f", delivery_rate);
+    $display("FIGURE relay_drain_per_cycle %0.3f", drain_rate);
+    $display("FIGURE window_start_ns %0d", longint'(real'(start_cycle) * clk_period));
+    $display("FIGURE window_end_ns %0d", longint'(real'(cycle) * clk_period));
+    $display("enq_ready low in %0d cycles with a descriptor waiting", bm.ready_low_cycles);
+
+    $display("relay drain capacity with uplink %0d out: %0.3f per cycle", OUT, drain_capacity);
+
+    // bounds
+    // With one uplink out the drain capacity is 16 (RACKS - 1 - D) per cycle
+    // of D slots, 1.71 a cycle at 64-cycle slots, still above one, so relay
+    // enqueue and dequeue keep the goal of one a cycle. Local traffic for the
+    // D racks behind the uplink leaves by relays alone, so their local queues
+    // run fuller and a window of 16 slots can see a few enqueue stalls: local
+    // enqueue is held to 0.98. Relay enqueue is not bounded from above by the
+    // drain capacity over a window of 16 slots, because the relay queues can
+    // take up to 16 RACKS descriptors more than they give.
+    if (local_rate < 0.98) fail($sformatf("local enqueue %0.3f per cycle with uplink %0d out, bound 0.98", local_rate, OUT));
+    if (relay_rate < 1.0) fail($sformatf("relay enqueue %0.3f per cycle with uplink %0d out, bound 1.0", relay_rate, OUT));
+    if (dequeue_rate < 1.0) fail($sformatf("dequeue %0.3f per cycle with uplink %0d out, bound 1.0", dequeue_rate, OUT));
+    if (ref_model.latency_slots < 16) fail($sformatf("exchange latency timed in %0d slots only", ref_model.latency_slots));
+    if (ref_model.worst_latency > 12) fail($sformatf("exchange latency %0d cycles, goal 12", ref_model.worst_latency));
+
+    write_uplink_off(8'h00);
+    fabric.silent[OUT] = 0;
+    wait_pulses(1);
+  endtask
+
+  // every bench process back to its state at time zero, with the clocks stopped
+  task automatic restart_bench();
+    clocks_held = 1;
+    wait (clk_parked && hclk_parked);
+
+    // let the last tick sequence and AHB check end
+    #(2.0 * clk_period);
+
+    // cycle count and bench controls
+    cycle = 0;
+    tick_tb = 0;
+    tick_drive = 0;
+    tick_observe = 0;
+    watchdog = 20000;
+    ahb_abort = 0;
+    hreset_low = 0;
+
+    // mirror and slot pulses
+    mirror_reset();
+    uplink_off_serial = 0;
+    uplink_off_issued = -1;
+    uplink_off_landed = -1;
+    pulses_on = 0;
+    slot_period = 64;
+    period_spread = 0;
+    next_pulse = -1;
+    next_slot = 3;
+    last_pulse = -1;
+    pulse_count = 0;
+    pulse_log = {};
+    clear_counted();
+
+    // test state
+    stress_on = 0;
+    rx_ready_watch = 0;
+    enq_ready_watch = 0;
+    rx_stall_watch = 0;
+    rx_stall_worst = 0;
+    for (int u = 0; u < uplinks; u++) begin
+      rx_stall[u] = 0;
+      assigned[u] = 0;
+      for (int d = 0; d < racks; d++) planned[u][d] = 0;
     end
-    random_seed(seed);
-    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
-    case (test_name)
+    foreach (near_cover[i]) near_cover[i] = 0;
+`ifdef RSS_TB_REGISTER_PROBE
+    probe_hit = 0;
+`endif
+
+    ref_model.restart();
+    fabric.restart();
+    bm.restart();
+    rss_tb_pkg::serial = 0;
+    clocks_held = 0;
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "slot_boundary": test_slot_boundary();
       "reservation": test_reservation();
@@ -1437,12 +1933,48 @@
       "registers": test_registers();
       "errors": test_errors();
       "random": test_random();
+      "uplink_off_register": test_uplink_off_register();
+      "uplink_out": test_uplink_out();
+      "workload_off": test_workload_off();
       default: begin
-        fail($sformatf("unknown test %s", test_name));
+        fail($sformatf("unknown test %s", name));
         finish();
       end
     endcase
-    wrap_up();
+  endtask
+
+  // +test=name or +test=name1,name2: the tests run in turn, each from a full restart
+  initial begin
+    string test_list;
+    string names [$];
+    int first;
+    int errors_before;
+    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
+    void'($value$plusargs("seed=%d", seed));
+    begin
+      int prints = 0;
+      if ($value$plusargs("errors=%d", prints)) bench_log::prints = prints;
+    end
+
+    first = 0;
+    for (int i = 0; i <= test_list.len(); i++)
+      if (i == test_list.len() || test_list[i] == ",") begin
+        names.push_back(test_list.substr(first, i - 1));
+        first = i + 1;
+      end
+
+    foreach (names[i]) begin
+      if (i > 0) restart_bench();
+      test_name = names[i];
+      errors_before = bench_log::errors;
+      random_seed(seed);
+      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
+      run_test(test_name);
+      wrap_up();
+      if (names.size() > 1)
+        $display("test %s ends with %0d errors", test_name, bench_log::errors - errors_before);
+    end
+    finish();
   end
 
 endmodule
diff -ruN a/tb/rss_tb_pkg.sv b/tb/rss_tb_pkg.sv
--- a/tb/rss_tb_pkg.sv
+++ b/tb/rss_tb_pkg.sv
@@ -28,6 +28,7 @@
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h10C;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h110;
   localparam logic [11:0] ADDR_SLOT = 12'h114;
+  localparam logic [11:0] ADDR_UPLINK_OFF = 12'h118;
   localparam logic [11:0] ADDR_CNT_RELAY_DROP = 12'h120;
   localparam logic [11:0] ADDR_CNT_DEST = 12'h124;
   localparam logic [11:0] ADDR_CNT_CONTROL = 12'h128;
@@ -59,6 +60,14 @@
     return 0;
   endfunction
 
+  // the uplink on which rack meets other, once in each cycle of D slots
+  function automatic int meeting_uplink(int rack, int other);
+    for (int s = 0; s < D; s++)
+      for (int u = 0; u < uplinks; u++)
+        if (neighbor(u, s, rack) == other) return u;
+    return -1;
+  endfunction
+
   // uplink words
   function automatic logic [47:0] desc_word(int dest, int slot, logic [33:0] desc);
     logic [47:0] w;
