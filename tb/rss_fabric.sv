`timescale 1ns/1ps

module rss_fabric
  import rss_tb_pkg::*;
(
  input logic tick_drive,
  input logic tick_observe,
  input longint cycle,
  input logic rst_n,
  input logic slot_pulse,
  input logic [2:0] slot_id,
  input longint next_pulse,
  input int next_slot,
  input logic cfg_enable,
  input logic [5:0] cfg_rack,
  output logic [7:0] up_rx_valid,
  output logic [383:0] up_rx_data,
  input logic [7:0] up_rx_ready,
  input logic [7:0] up_tx_valid,
  input logic [383:0] up_tx_data,
  output logic [7:0] up_tx_ready
);

  // test controls
  int offer_mode = 1;
  int offer_table [RACKS];
  int grant_mode = 0;
  int neighbor_cap = 2;
  bit relay_on = 1;
  int relay_gap = 0;
  bit deliver_on = 1;
  real deliver_rate = 1.0 / 7.0;
  int idle_percent = 0;
  bit silent [UPLINKS];
  // a neighbor that has not heard of the fault: deliveries without link
  // credits and one relay descriptor a slot that nobody granted
  bit blind [UPLINKS];
  // grants by slot tag, uplink and destination, where the test chooses them
  bit grant_pairs_on = 0;
  bit grant_pair [8][UPLINKS][RACKS];
  int offer_banks [UPLINKS];
  int skew [UPLINKS];
  int skew_random = 0;
  int ready_mode [UPLINKS];
  int ready_percent = 80;
  logic [47:0] inject_q [UPLINKS][$];
  // words presented whether or not a session runs, ahead of any other
  logic [47:0] raw_q [UPLINKS][$];
  // leading neighbors keep their schedule while the block's enable is clear
  bit lead_through_disable = 0;

  // neighbor sessions
  bit dut_active = 0;
  longint boundary_at = 0;
  int boundary_slot = 0;
  bit boundary_active = 0;
  longint last_pulse = 0;
  int last_pulse_slot = 0;
  bit session_on [UPLINKS];
  int session_slot [UPLINKS];
  int session_rack [UPLINKS];
  longint late_start [UPLINKS];
  int offers_sent [UPLINKS];
  int accept_next [UPLINKS];
  int promised [UPLINKS];
  real budget [UPLINKS];
  int relay_wait [UPLINKS];
  int relay_todo [UPLINKS][$];

  // words of the block, by slot tag
  logic [39:0] dut_offer [UPLINKS][8][8];
  bit dut_offer_seen [UPLINKS][8][8];
  int dut_credit [UPLINKS][8];

  // relay space of every rack, for its grants
  int held [RACKS][RACKS];

  // words presented
  bit presented [UPLINKS];
  logic [47:0] word [UPLINKS];

  bit in_reset = 0;
  longint reset_fall = 0;

  initial restart();

  function automatic void restart();
    offer_mode = 1;
    grant_mode = 0;
    neighbor_cap = 2;
    relay_on = 1;
    relay_gap = 0;
    deliver_on = 1;
    deliver_rate = 1.0 / 7.0;
    idle_percent = 0;
    grant_pairs_on = 0;
    lead_through_disable = 0;
    skew_random = 0;
    ready_percent = 80;
    for (int u = 0; u < uplinks; u++) begin
      silent[u] = 0;
      blind[u] = 0;
      offer_banks[u] = 8;
      skew[u] = 0;
      ready_mode[u] = 0;
      inject_q[u] = {};
      raw_q[u] = {};
      presented[u] = 0;
      word[u] = '0;
      session_on[u] = 0;
      session_slot[u] = -1;
      session_rack[u] = 0;
      late_start[u] = -1;
      offers_sent[u] = 0;
      accept_next[u] = 0;
      promised[u] = 0;
      budget[u] = 0.0;
      relay_wait[u] = 0;
      relay_todo[u] = {};
      for (int b = 0; b < banks; b++)
        for (int t = 0; t < banks; t++) dut_offer[u][b][t] = '0;
    end
    clear_words();
    for (int t = 0; t < 8; t++) clear_pairs(t);
    for (int d = 0; d < racks; d++) offer_table[d] = 0;
    up_rx_valid = '0;
    up_rx_data = '0;
    up_tx_ready = '1;
    dut_active = 0;
    boundary_at = -1;
    boundary_slot = 0;
    boundary_active = 0;
    last_pulse = -1;
    last_pulse_slot = 0;
    in_reset = 0;
    reset_fall = 0;
    clear_racks();
  endfunction

  function automatic void clear_words();
    for (int u = 0; u < uplinks; u++)
      for (int t = 0; t < banks; t++) begin
        dut_credit[u][t] = 0;
        for (int b = 0; b < banks; b++) dut_offer_seen[u][b][t] = 0;
      end
  endfunction

  function automatic void clear_pairs(int s);
    for (int u = 0; u < uplinks; u++)
      for (int d = 0; d < racks; d++) grant_pair[s][u][d] = 0;
  endfunction

  function automatic void clear_racks();
    for (int n = 0; n < racks; n++)
      for (int d = 0; d < racks; d++) held[n][d] = 0;
  endfunction

  function automatic void end_session(int u);
    session_on[u] = 0;
    presented[u] = 0;
    relay_todo[u] = {};
  endfunction

  function automatic void start_session(int u, int s);
    int rack = 0;
    end_session(u);
    rack = int'(cfg_rack);
    session_slot[u] = s;
    session_rack[u] = neighbor(u, s, rack);
    dut_credit[u][modulo(s + 1, D)] = 0;
    for (int b = 0; b < banks; b++) dut_offer_seen[u][b][modulo(s + 1, D)] = 0;
    if (session_rack[u] == rack) return;
    session_on[u] = 1;
    offers_sent[u] = 0;
    accept_next[u] = 0;
    promised[u] = 0;
    budget[u] = 0.0;
    relay_wait[u] = 0;
    if (blind[u] && neighbor(u, modulo(s + 1, D), rack) != rack)
      relay_todo[u].push_back(neighbor(u, modulo(s + 1, D), rack));
  endfunction

  // a rack sends its relay queue for d out when it meets d
  function automatic void drain_racks(int s);
    for (int n = 0; n < racks; n++)
      for (int u = 0; u < uplinks; u++) held[n][neighbor(u, s, n)] = 0;
  endfunction

  function automatic int offer_count(int u, int d);
    int rack = 0;
    int s = 0;
    rack = session_rack[u];
    s = session_slot[u];
    if (d == rack || meets(rack, d, s)) return 0;
    case (offer_mode)
      1: return 16;
      2: return random_below(17);
      3: return offer_table[d];
      default: return 0;
    endcase
  endfunction

  function automatic logic [39:0] grants(int u, logic [39:0] counts, int b);
    logic [39:0] g;
    int rack = 0;
    int d = 0;
    int o = 0;
    int f = 0;
    g = '0;
    rack = session_rack[u];
    for (int r = 0; r < rows; r++) begin
      d = D * b + r;
      o = field(counts, r);
      f = (grant_mode == 2) ? 16 : 16 - held[rack][d];
      if (grant_mode == 1 || d == rack) f = 0;
      if (grant_pairs_on && !grant_pair[session_slot[u]][u][d]) f = 0;
      if (o > f) o = f;
      if (o > neighbor_cap) o = neighbor_cap;
      if (o < 0) o = 0;
      held[rack][d] += o;
      g[5*r +: 5] = 5'(o);
    end
    return g;
  endfunction

  function automatic bit next_word(int u, output logic [47:0] w);
    int s = 0;
    int avail = 0;
    logic [39:0] counts;
    s = session_slot[u];
    if (inject_q[u].size() > 0) begin
      w = inject_q[u].pop_front();
      return 1;
    end
    if (offers_sent[u] < offer_banks[u]) begin
      counts = '0;
      for (int r = 0; r < rows; r++) counts[5*r +: 5] = 5'(offer_count(u, D * offers_sent[u] + r));
      w = count_word(WORD_OFFER, s, offers_sent[u], counts);
      offers_sent[u]++;
      return 1;
    end
    if (accept_next[u] < 8 && dut_offer_seen[u][accept_next[u]][s]) begin
      counts = grants(u, dut_offer[u][accept_next[u]][s], accept_next[u]);
      w = count_word(WORD_ACCEPT, s, accept_next[u], counts);
      accept_next[u]++;
      return 1;
    end
    avail = 4 - promised[u];
    if (avail >= 2 || (avail >= 1 && relay_todo[u].size() == 0)) begin
      w = credit_word(s, avail);
      promised[u] += avail;
      return 1;
    end
    if (deliver_on && (dut_credit[u][s] > 0 || blind[u]) && budget[u] >= 1.0) begin
      w = desc_word(int'(cfg_rack), s, fresh_desc());
      if (dut_credit[u][s] > 0) dut_credit[u][s]--;
      budget[u] -= 1.0;
      return 1;
    end
    if (relay_on && relay_todo[u].size() > 0 && relay_wait[u] == 0) begin
      w = desc_word(relay_todo[u].pop_front(), s, fresh_desc());
      relay_wait[u] = relay_gap;
      return 1;
    end
    return 0;
  endfunction

  function automatic void sessions();
    bit pulse_now = 0;
    pulse_now = slot_pulse && rst_n && !in_reset;
    if (pulse_now) begin
      if (cfg_enable) begin
        boundary_at = cycle + 3;
        boundary_slot = int'(slot_id);
        boundary_active = 1;
        last_pulse = cycle;
        last_pulse_slot = int'(slot_id);
      end
      else if (dut_active) begin
        boundary_at = cycle + 3;
        boundary_active = 0;
      end
    end

    for (int u = 0; u < uplinks; u++) begin
      // a leading neighbor starts its slot before the block does
      if (dut_active && skew[u] < 0 && (cfg_enable || lead_through_disable)) begin
        if (last_pulse >= 0 && cycle == last_pulse + 3 + skew[u] && session_slot[u] != last_pulse_slot)
          start_session(u, last_pulse_slot);
        else if (next_pulse >= 0 && cycle == next_pulse + 3 + skew[u] && session_slot[u] != next_slot)
          start_session(u, next_slot);
      end
      if (cycle == boundary_at) begin
        if (!boundary_active) end_session(u);
        else if (skew[u] >= 0 || !dut_active || session_slot[u] != boundary_slot) begin
          end_session(u);
          if (skew[u] <= 0) start_session(u, boundary_slot);
          else late_start[u] = cycle + skew[u];
        end
      end
      if (boundary_active && cycle == late_start[u])
        start_session(u, boundary_slot);
    end

    if (cycle == boundary_at) begin
      if (boundary_active) begin
        dut_active = 1;
        drain_racks(boundary_slot);
      end
      else dut_active = 0;
      if (skew_random > 0)
        for (int u = 0; u < uplinks; u++) skew[u] = random_below(2 * skew_random + 1) - skew_random;
    end
  endfunction

  always @(posedge tick_drive) begin
    logic [47:0] w;

    // reset of the block: drop every session and show words that must not be taken
    if (!rst_n && !in_reset) begin
      in_reset = 1;
      reset_fall = cycle;
      dut_active = 0;
      boundary_at = -1;
      last_pulse = -1;
      for (int u = 0; u < uplinks; u++) begin
        end_session(u);
        session_slot[u] = -1;
        inject_q[u] = {};
        raw_q[u] = {};
      end
      clear_words();
      clear_racks();
    end
    if (rst_n && in_reset) begin
      in_reset = 0;
      for (int u = 0; u < uplinks; u++) presented[u] = 0;
    end
    if (in_reset && cycle >= reset_fall + 5)
      for (int u = 0; u < uplinks; u++)
        if (!presented[u]) begin
          presented[u] = 1;
          word[u] = desc_word(modulo(int'(cfg_rack) + 1, RACKS), 0, fresh_desc());
        end

    if (!in_reset) sessions();

    for (int u = 0; u < uplinks; u++) begin
      if (session_on[u]) begin
        budget[u] += deliver_rate;
        if (budget[u] > 4.0) budget[u] = 4.0;
        if (relay_wait[u] > 0) relay_wait[u]--;
      end
      if (!presented[u] && !in_reset && raw_q[u].size() > 0) begin
        presented[u] = 1;
        word[u] = raw_q[u].pop_front();
      end
      if (!presented[u] && session_on[u] && !silent[u] && !chance(idle_percent))
        if (next_word(u, w)) begin
          presented[u] = 1;
          word[u] = w;
        end
      up_rx_valid[u] = presented[u];
      up_rx_data[48*u +: 48] = presented[u] ? word[u] : 48'h0;
      case (ready_mode[u])
        1: up_tx_ready[u] = chance(ready_percent);
        2: up_tx_ready[u] = 1'b0;
        default: up_tx_ready[u] = 1'b1;
      endcase
    end
  end

  always @(posedge tick_observe) begin
    logic [47:0] w;
    int tag = 0;
    int b = 0;
    for (int u = 0; u < uplinks; u++) begin
      if (up_rx_valid[u] && up_rx_ready[u]) presented[u] = 0;
      if (!(up_tx_valid[u] && up_tx_ready[u]) || in_reset) continue;
      w = up_tx_data[48*u +: 48];
      tag = int'(w[45:43]);
      b = int'(w[42:40]);
      case (w[47:46])
        WORD_OFFER: begin
          dut_offer[u][b][tag] = w[39:0];
          dut_offer_seen[u][b][tag] = 1;
        end
        WORD_ACCEPT: begin
          if (session_on[u] && tag == session_slot[u])
            for (int r = 0; r < rows; r++)
              for (int i = 0; i < field(w[39:0], r); i++) relay_todo[u].push_back(D * b + r);
        end
        WORD_CREDIT: dut_credit[u][tag] += int'(w[3:0]);
        default: begin
          if (session_on[u] && int'(w[45:40]) == session_rack[u] && promised[u] > 0) promised[u]--;
        end
      endcase
    end
  end

endmodule
