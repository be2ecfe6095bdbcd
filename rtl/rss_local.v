module rss_local #(
  parameter RACKS = 64
) (
  input clk,
  input scan_en,
  input core_reset,

  input enq_valid,
  output reg enq_ready,
  input [5:0] enq_dest,
  input [33:0] enq_desc,
  output reg [RACKS-1:0] enq_full,

  output [1:0] dlv_valid,
  input [1:0] dlv_ready,
  output [67:0] dlv_desc,
  output [5:0] dlv_uplink,

  output reg loc_valid,
  input loc_ready,
  output reg [5:0] loc_dest,
  output reg [33:0] loc_desc,

  input [7:0] tacc_valid,
  input [7:0] tacc_queue,
  input [47:0] tacc_dest,

  input [7:0] dlvq_valid,
  output [7:0] dlvq_ready,
  input [271:0] dlvq_desc,

  input slot_start,
  input [2:0] slot_num,
  input [2:0] slot_shift,
  input slot_active,
  input [47:0] neighbor,
  input [5:0] slot_rack,

  output reg ofb_valid,
  output reg [2:0] ofb_bank,
  output reg [2:0] ofb_slot,
  output reg [39:0] ofb_counts,

  output reg evt_enq,
  output reg evt_dest_drop,
  output reg [1:0] evt_dlv
);

  localparam D = RACKS / 8;

  integer d;
  integer u;
  integer r;
  integer k;

  function [3:0] count_bits8;
    input [7:0] bits;
    integer i;
    begin
      count_bits8 = 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        count_bits8 = count_bits8 + {3'd0, bits[i]};
      end
    end
  endfunction

  wire gated_clk;
  wire gate_enable;

  rss_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // input buffer
  reg head_valid;
  reg [5:0] head_dest;
  reg [33:0] head_desc;
  reg spare_valid;
  reg [5:0] spare_dest;
  reg [33:0] spare_desc;

  reg [4:0] queue_count [0:RACKS-1];

  wire enq_take = enq_valid && enq_ready;
  wire head_bad = ({1'b0, head_dest} >= RACKS[6:0]) || (head_dest == slot_rack);
  wire head_full = queue_count[head_dest][4];
  wire loc_free = !loc_valid || loc_ready;
  wire head_go = head_valid && (head_bad || (!head_full && loc_free));
  wire admit = head_go && !head_bad;
  wire head_free = !head_valid || head_go;
  wire spare_next = !head_free && (spare_valid || enq_take);

  always @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      enq_ready <= 1'b0;
      evt_enq <= 1'b0;
      evt_dest_drop <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || enq_take;
      end
      spare_valid <= spare_next;
      enq_ready <= !spare_next;
      evt_enq <= enq_take;
      evt_dest_drop <= head_go && head_bad;
    end
  end

  always @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        head_dest <= spare_dest;
        head_desc <= spare_desc;
      end else if (enq_take) begin
        head_dest <= enq_dest;
        head_desc <= enq_desc;
      end
    end else if (enq_take) begin
      spare_dest <= enq_dest;
      spare_desc <= enq_desc;
    end
  end

  // stream toward the crossbar
  always @(posedge clk) begin
    if (core_reset) begin
      loc_valid <= 1'b0;
    end else if (loc_free) begin
      loc_valid <= admit;
    end
  end

  always @(posedge clk) begin
    if (admit) begin
      loc_dest <= head_dest;
      loc_desc <= head_desc;
    end
  end

  // acceptances of local queues
  reg [7:0] in_tacc_valid;
  reg [47:0] in_tacc_dest;
  reg [3:0] pend_dec [0:RACKS-1];
  reg pend_any;
  reg [7:0] dec_match;
  reg [3:0] next_dec [0:RACKS-1];
  wire [7:0] local_tacc = tacc_valid & ~tacc_queue;
  wire tacc_any = in_tacc_valid != 8'd0;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      in_tacc_valid <= 8'd0;
    end else begin
      in_tacc_valid <= local_tacc;
    end
  end

  always @(posedge gated_clk) begin
    in_tacc_dest <= tacc_dest;
  end

  always @* begin
    for (d = 0; d < RACKS; d = d + 1) begin
      for (u = 0; u < 8; u = u + 1) begin
        dec_match[u] = in_tacc_valid[u] && (in_tacc_dest[6*u +: 6] == d[5:0]);
      end
      next_dec[d] = count_bits8(dec_match);
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      pend_any <= 1'b0;
      for (d = 0; d < RACKS; d = d + 1) begin
        pend_dec[d] <= 4'd0;
      end
    end else begin
      pend_any <= tacc_any;
      for (d = 0; d < RACKS; d = d + 1) begin
        pend_dec[d] <= next_dec[d];
      end
    end
  end

  // local occupancy
  reg [4:0] count_kept [0:RACKS-1];
  reg [4:0] count_raised [0:RACKS-1];

  always @* begin
    for (d = 0; d < RACKS; d = d + 1) begin
      if (!pend_any) begin
        count_kept[d] = queue_count[d];
      end else if (queue_count[d] <= {1'b0, pend_dec[d]}) begin
        count_kept[d] = 5'd0;
      end else begin
        count_kept[d] = queue_count[d] - {1'b0, pend_dec[d]};
      end
      if (!pend_any) begin
        count_raised[d] = queue_count[d] + 5'd1;
      end else if (queue_count[d] < {1'b0, pend_dec[d]}) begin
        count_raised[d] = 5'd0;
      end else begin
        count_raised[d] = queue_count[d] + 5'd1 - {1'b0, pend_dec[d]};
      end
    end
  end

  // the admission picks between two precomputed counts to keep the path short
  always @(posedge gated_clk) begin
    if (core_reset) begin
      enq_full <= {RACKS{1'b0}};
      for (d = 0; d < RACKS; d = d + 1) begin
        queue_count[d] <= 5'd0;
      end
    end else begin
      for (d = 0; d < RACKS; d = d + 1) begin
        if (admit && (head_dest == d[5:0])) begin
          queue_count[d] <= count_raised[d];
          enq_full[d] <= count_raised[d] >= 5'd12;
        end else begin
          queue_count[d] <= count_kept[d];
          enq_full[d] <= count_kept[d] >= 5'd12;
        end
      end
    end
  end

  // offer snapshot, neighbors and own rack read as zero
  reg [4:0] snapshot [0:RACKS-1];
  reg [2:0] neighbor_row;
  reg [4:0] offered [0:RACKS-1];
  reg [2:0] row_of [0:RACKS-1];

  // the row table sits in the block that reads it, because a block of constants
  // alone never runs in an event-driven simulator
  always @* begin
    for (d = 0; d < RACKS; d = d + 1) begin
      row_of[d] = 3'd0;
      for (k = 1; k < 8; k = k + 1) begin
        if (d % D == k) begin
          row_of[d] = k[2:0];
        end
      end
    end
    neighbor_row = neighbor[2:0];
    for (k = 0; k < 8; k = k + 1) begin
      if (slot_shift == k[2:0]) begin
        neighbor_row = neighbor[2:0] - k[2:0] * D[2:0];
      end
    end
    for (d = 0; d < RACKS; d = d + 1) begin
      if ((row_of[d] == neighbor_row) || (d[5:0] == slot_rack)) begin
        offered[d] = 5'd0;
      end else begin
        offered[d] = queue_count[d];
      end
    end
  end

  always @(posedge gated_clk) begin
    if (slot_start) begin
      for (d = 0; d < RACKS; d = d + 1) begin
        snapshot[d] <= offered[d];
      end
    end
  end

  // offer bus
  wire [2:0] bus_bank = ofb_bank + 3'd1;

  always @(posedge clk) begin
    if (core_reset) begin
      ofb_valid <= 1'b0;
      ofb_bank <= 3'd0;
      ofb_slot <= 3'd0;
    end else if (slot_start) begin
      ofb_valid <= slot_active;
      ofb_bank <= 3'd0;
      ofb_slot <= slot_num;
    end else if (ofb_valid) begin
      ofb_bank <= bus_bank;
    end
  end

  always @(posedge clk) begin
    if (slot_start) begin
      ofb_counts <= 40'd0;
      for (r = 0; r < D; r = r + 1) begin
        ofb_counts[5*r +: 5] <= offered[r];
      end
    end else if (ofb_valid) begin
      ofb_counts <= 40'd0;
      for (r = 0; r < D; r = r + 1) begin
        for (k = 0; k < 8; k = k + 1) begin
          if (bus_bank == k[2:0]) begin
            ofb_counts[5*r +: 5] <= snapshot[D * k + r];
          end
        end
      end
    end
  end

  // delivery inputs
  wire [7:0] queue_valid;
  wire [271:0] queue_desc;
  reg [7:0] queue_take;

  genvar g;

  generate
    for (g = 0; g < 8; g = g + 1) begin : delivery_input
      rss_skid #(
        .WIDTH(34)
      ) skid (
        .clk(clk),
        .reset(core_reset),
        .in_valid(dlvq_valid[g]),
        .in_ready(dlvq_ready[g]),
        .in_data(dlvq_desc[34*g +: 34]),
        .out_valid(queue_valid[g]),
        .out_ready(queue_take[g]),
        .out_data(queue_desc[34*g +: 34])
      );
    end
  endgenerate

  // two lanes, four uplinks each
  // Each uplink keeps to one lane, so its words leave in order whatever the
  // lanes' ready signals do. The lane buffers are the port registers, and
  // dlv_ready reaches only their load enables.
  reg [1:0] turn [0:1];
  reg [1:0] pick [0:1];
  reg [1:0] found;
  reg [1:0] position;
  wire [1:0] lane_ready;
  wire [1:0] lane_push = found & lane_ready;
  reg [36:0] lane_word [0:1];
  integer lane;

  always @* begin
    for (lane = 0; lane < 2; lane = lane + 1) begin
      found[lane] = 1'b0;
      pick[lane] = 2'd0;
      for (k = 3; k >= 0; k = k - 1) begin
        position = turn[lane] + k[1:0];
        if (queue_valid[{lane[0], position}]) begin
          found[lane] = 1'b1;
          pick[lane] = position;
        end
      end
      lane_word[lane] = {lane[0], pick[lane], queue_desc[34 * {lane[0], pick[lane]} +: 34]};
    end
  end

  always @* begin
    queue_take = 8'd0;
    for (lane = 0; lane < 2; lane = lane + 1) begin
      if (lane_push[lane]) begin
        queue_take[{lane[0], pick[lane]}] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      turn[0] <= 2'd0;
      turn[1] <= 2'd0;
    end else begin
      if (lane_push[0]) begin
        turn[0] <= pick[0] + 2'd1;
      end
      if (lane_push[1]) begin
        turn[1] <= pick[1] + 2'd1;
      end
    end
  end

  generate
    for (g = 0; g < 2; g = g + 1) begin : delivery_lane
      rss_skid #(
        .WIDTH(37)
      ) lane_buffer (
        .clk(clk),
        .reset(core_reset),
        .in_valid(found[g]),
        .in_ready(lane_ready[g]),
        .in_data(lane_word[g]),
        .out_valid(dlv_valid[g]),
        .out_ready(dlv_ready[g]),
        .out_data({dlv_uplink[3*g +: 3], dlv_desc[34*g +: 34]})
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      evt_dlv <= 2'd0;
    end else begin
      evt_dlv <= {1'b0, dlv_valid[0] && dlv_ready[0]} + {1'b0, dlv_valid[1] && dlv_ready[1]};
    end
  end

  assign gate_enable = core_reset || slot_start || admit || pend_any || tacc_any || (local_tacc != 8'd0);

`ifndef SYNTHESIS
  // index assertion
  // The equivalence proof takes a queue count past RACKS as a don't-care,
  // which holds only while head_go never depends on one.
  reg index_armed = 1'b0;
  longint index_heads = 0;

  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      index_armed <= 1'b1;
    end

    if (index_armed && head_valid && !head_bad) begin
      index_heads <= index_heads + 1;
      assert (head_dest < RACKS)
        else $error("head destination %0d past %0d", head_dest, RACKS - 1);
    end
  end

  final $display("index checks: %m: %0d heads", index_heads);
`endif

endmodule
