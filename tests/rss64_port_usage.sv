`timescale 1ns/1ps

// Counts, for each uplink and slot, what its transmit port does in each cycle
// and why its dequeue read is refused, from the RTL's own signals. It is a
// second top beside rss_tb and reads the block by hierarchical names, so it
// runs on the RTL only. Lines go to the file that +port_usage= names.
module rss_port_usage;
  import rss_tb_pkg::*;

  // transmit side, decided in front of the output register
  localparam int SEND_OFFER = 0;
  localparam int SEND_ACCEPT = 1;
  localparam int SEND_CREDIT = 2;
  localparam int SEND_RELAY = 3;
  localparam int SEND_DIRECT = 4;
  localparam int SEND_INDIRECT = 5;
  localparam int IDLE_UNLINKED = 6;
  localparam int IDLE_OFFER = 7;
  localparam int IDLE_CREDIT = 8;
  localparam int IDLE_EMPTY = 9;
  localparam int IDLE_ACCEPT = 10;
  localparam int IDLE_PORT = 11;
  localparam int SENDS = 12;

  // dequeue read for the uplink's bank under the chosen shift
  localparam int READ_GIVEN = 0;
  localparam int READ_BOUNDARY = 1;
  localparam int READ_NO_ROOM = 2;
  localparam int READ_WRITE = 3;
  localparam int READ_OTHER_SHIFT = 4;
  localparam int READ_NO_WORK = 5;
  localparam int READS = 6;

  int send_count [UPLINKS][SENDS];
  int read_count [UPLINKS][READS];
  int rx_taken [UPLINKS][4];
  int rx_held [UPLINKS][4];
  int slot_number = 0;
  int file = 0;

  // taps
  logic sending [UPLINKS];
  logic send_offer [UPLINKS];
  logic send_accept [UPLINKS];
  logic send_credit [UPLINKS];
  logic send_desc [UPLINKS];
  logic head_relay [UPLINKS];
  logic head_delivery [UPLINKS];
  logic offers_done [UPLINKS];
  logic accept_waiting [UPLINKS];
  logic head_valid [UPLINKS];
  logic [3:0] link_credit [UPLINKS];
  logic linked [UPLINKS];
  logic space [UPLINKS];

  genvar g;
  generate
    for (g = 0; g < UPLINKS; g++) begin : tap
      assign sending[g] = rss_tb.dut.uplink[g].slice.sending;
      assign send_offer[g] = rss_tb.dut.uplink[g].slice.send_offer;
      assign send_accept[g] = rss_tb.dut.uplink[g].slice.send_accept;
      assign send_credit[g] = rss_tb.dut.uplink[g].slice.send_credit;
      assign send_desc[g] = rss_tb.dut.uplink[g].slice.send_desc;
      assign head_relay[g] = rss_tb.dut.uplink[g].slice.head_queue;
      assign head_delivery[g] = rss_tb.dut.uplink[g].slice.head_delivery;
      assign offers_done[g] = rss_tb.dut.uplink[g].slice.offers_done;
      assign accept_waiting[g] = rss_tb.dut.uplink[g].slice.accept_waiting;
      assign head_valid[g] = rss_tb.dut.uplink[g].slice.tx_head_valid;
      assign link_credit[g] = rss_tb.dut.uplink[g].slice.link_credit;
      assign linked[g] = rss_tb.dut.uplink[g].slice.linked;
      assign space[g] = rss_tb.dut.uplink[g].slice.tx_space;
    end
  endgenerate

  initial begin
    string path;
    if ($value$plusargs("port_usage=%s", path)) file = $fopen(path, "w");
  end

  function automatic int send_class(int u);
    if (send_offer[u]) return SEND_OFFER;
    if (send_accept[u]) return SEND_ACCEPT;
    if (send_credit[u]) return SEND_CREDIT;
    if (send_desc[u]) return head_relay[u] ? SEND_RELAY : (head_delivery[u] ? SEND_DIRECT : SEND_INDIRECT);
    if (!linked[u] || rss_tb.dut.slot_start === 1'b1) return IDLE_UNLINKED;
    if (!space[u]) return IDLE_PORT;
    if (!offers_done[u]) return IDLE_OFFER;
    if (accept_waiting[u]) return IDLE_ACCEPT;
    if (head_valid[u] && head_delivery[u] && link_credit[u] == 4'd0) return IDLE_CREDIT;
    return IDLE_EMPTY;
  endfunction

  function automatic int read_class(int u);
    int shift;
    int bank;
    bit work;
    shift = int'(rss_tb.dut.dequeue.choice_shift);
    bank = (u + shift) % 8;
    work = rss_tb.dut.hint_k[(u + int'(rss_tb.dut.slot_shift)) % 8] === 1'b1;
    for (int j = 0; j < 8; j++)
      if (rss_tb.dut.hint_ind[8 * ((u + j) % 8) + j] === 1'b1) work = 1;
    if (rss_tb.dut.connected[u] !== 1'b1) return READ_BOUNDARY;
    if (rss_tb.dut.dequeue.go[bank] === 1'b1) return READ_GIVEN;
    if (rss_tb.dut.dequeue.block === 1'b1) return READ_BOUNDARY;
    if (rss_tb.dut.dequeue.room[u] !== 1'b1) return READ_NO_ROOM;
    if (rss_tb.dut.write_demand[bank] === 1'b1) return READ_WRITE;
    return work ? READ_OTHER_SHIFT : READ_NO_WORK;
  endfunction

  // one line for each uplink at each slot_start, then the occupancy
  function automatic void write_slot();
    int local_total = 0;
    int relay_total = 0;
    for (int u = 0; u < UPLINKS; u++) begin
      $fwrite(file, "slot %0d uplink %0d send", slot_number, u);
      for (int i = 0; i < SENDS; i++) $fwrite(file, " %0d", send_count[u][i]);
      $fwrite(file, " read");
      for (int i = 0; i < READS; i++) $fwrite(file, " %0d", read_count[u][i]);
      $fwrite(file, " rx_taken");
      for (int i = 0; i < 4; i++) $fwrite(file, " %0d", rx_taken[u][i]);
      $fwrite(file, " rx_held");
      for (int i = 0; i < 4; i++) $fwrite(file, " %0d", rx_held[u][i]);
      $fwrite(file, "\n");
      for (int i = 0; i < SENDS; i++) send_count[u][i] = 0;
      for (int i = 0; i < READS; i++) read_count[u][i] = 0;
      for (int i = 0; i < 4; i++) begin
        rx_taken[u][i] = 0;
        rx_held[u][i] = 0;
      end
    end
    for (int d = 0; d < RACKS; d++) begin
      local_total += rss_tb.ref_model.local_q[d].size();
      relay_total += rss_tb.ref_model.relay_count[d];
    end
    $fwrite(file, "slot %0d occupancy local %0d relay %0d\n", slot_number, local_total, relay_total);
    slot_number++;
  endfunction

  // sampled at the falling edge, when this cycle's decisions have settled
  always @(negedge rss_tb.clk) begin
    if (file != 0 && rss_tb.rst_n === 1'b1) begin
      if (rss_tb.dut.slot_start === 1'b1) write_slot();
      for (int u = 0; u < UPLINKS; u++) begin
        send_count[u][send_class(u)]++;
        read_count[u][read_class(u)]++;
        if (rss_tb.up_rx_valid[u] === 1'b1) begin
          if (rss_tb.up_rx_ready[u] === 1'b1) rx_taken[u][rss_tb.up_rx_data[48*u+46 +: 2]]++;
          else rx_held[u][rss_tb.up_rx_data[48*u+46 +: 2]]++;
        end
      end
    end
  end

endmodule
