module rss_grant #(
  parameter RACKS = 64
) (
  input clk,
  input scan_en,
  input core_reset,

  input slot_start,
  input [2:0] slot_num,
  input [2:0] slot_prev,
  input slot_active,
  input [7:0] connected,
  input [7:0] bank_off,
  input [RACKS/8-1:0] row_carry,
  input [7:0] cfg_deadline,
  input [4:0] cfg_cap,

  input [63:0] ofr_present,
  input [319:0] ofr_word,
  output reg [2:0] ofr_sel,

  input [7:0] arr_valid,
  input [47:0] arr_dest,
  input [23:0] arr_tag,
  input [7:0] tacc_valid,
  input [7:0] tacc_queue,
  input [47:0] tacc_dest,
  input [7:0] rdrop_valid,
  input [47:0] rdrop_dest,

  output reg gnt_valid,
  output reg [2:0] gnt_bank,
  output reg [2:0] gnt_slot,
  output reg [319:0] gnt_word,
  output reg [3:0] evt_missing
);

  localparam D = RACKS / 8;

  integer u;
  integer r;
  integer d;
  reg [2:0] b;

  function automatic [4:0] count_bits16;
    input [15:0] bits;
    integer i;
    begin
      count_bits16 = 5'd0;
      for (i = 0; i < 16; i = i + 1) begin
        count_bits16 = count_bits16 + {4'd0, bits[i]};
      end
    end
  endfunction

  function automatic [3:0] count_bits8;
    input [7:0] bits;
    integer i;
    begin
      count_bits8 = 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        count_bits8 = count_bits8 + {3'd0, bits[i]};
      end
    end
  endfunction

  function automatic [2:0] bank_of;
    input integer dest;
    integer k;
    begin
      bank_of = 3'd0;
      for (k = 1; k < 8; k = k + 1) begin
        if (dest >= k * D) begin
          bank_of = bank_of + 3'd1;
        end
      end
    end
  endfunction

  // free space left after a take, never below zero
  function automatic [4:0] remaining;
    input [4:0] free;
    input [5:0] taken;
    begin
      if ({1'b0, free} > taken) begin
        remaining = free - taken[4:0];
      end else begin
        remaining = 5'd0;
      end
    end
  endfunction

  function automatic [4:0] smaller;
    input [4:0] x;
    input [4:0] y;
    begin
      if (x < y) begin
        smaller = x;
      end else begin
        smaller = y;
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

  // occupancy and reservation state
  reg [6:0] occupancy [0:RACKS-1];
  reg [4:0] reserved0 [0:RACKS-1];
  reg [4:0] reserved1 [0:RACKS-1];
  reg [2:0] table_tag0 [0:7];
  reg [2:0] table_tag1 [0:7];
  reg [7:0] table_valid0;
  reg [7:0] table_valid1;

  // event input registers
  reg [7:0] in_arr_valid;
  reg [47:0] in_arr_dest;
  reg [23:0] in_arr_tag;
  reg [7:0] in_tacc_valid;
  reg [47:0] in_tacc_dest;
  reg [7:0] in_rdrop_valid;
  reg [47:0] in_rdrop_dest;

  // per destination event counts
  reg [3:0] pend_inc [0:RACKS-1];
  reg [4:0] pend_dec [0:RACKS-1];
  reg [3:0] pend_use_current [0:RACKS-1];
  reg [3:0] pend_use_previous [0:RACKS-1];
  reg [2:0] pend_current_slot;
  reg [2:0] pend_previous_slot;
  reg pend_any;

  // bank sequencer
  reg [3:0] cand;
  reg [7:0] wait_cycles;
  reg [7:0] cand_present;
  reg old_busy;
  reg [7:0] missing_mask;

  // grant pipeline
  reg s3_valid;
  reg [2:0] s3_bank;
  reg [2:0] s3_slot;
  reg s3_read_valid;
  reg s3_read_table;
  reg s3_write_table;

  reg s4_valid;
  reg [2:0] s4_bank;
  reg [2:0] s4_slot;
  reg s4_write_table;
  reg [4:0] s4_offer [0:63];
  reg [7:0] s4_used [0:7];

  reg s5_valid;
  reg [2:0] s5_bank;
  reg [2:0] s5_slot;
  reg s5_write_table;
  reg [4:0] s5_ask [0:63];
  reg [4:0] s5_free [0:7];

  reg s6_valid;
  reg [2:0] s6_bank;
  reg [2:0] s6_slot;
  reg s6_write_table;
  reg [4:0] s6_ask [0:63];
  reg [4:0] s6_free [0:7];
  reg [5:0] s6_sum01 [0:7];
  reg [5:0] s6_sum012 [0:7];
  reg [5:0] s6_sum34 [0:7];
  reg [5:0] s6_sum345 [0:7];
  reg [5:0] s6_sum67 [0:7];

  reg s7_valid;
  reg [2:0] s7_bank;
  reg [2:0] s7_slot;
  reg s7_write_table;
  reg [4:0] s7_ask [0:63];
  reg [4:0] s7_free0 [0:7];
  reg [4:0] s7_free [0:7];
  reg [5:0] s7_sum34 [0:7];
  reg [5:0] s7_sum345 [0:7];
  reg [5:0] s7_sum67 [0:7];
  reg [4:0] s7_grant [0:63];

  reg s8_valid;
  reg [2:0] s8_bank;
  reg [2:0] s8_slot;
  reg s8_write_table;
  reg [4:0] s8_ask [0:63];
  reg [4:0] s8_free0 [0:7];
  reg [4:0] s8_free [0:7];
  reg [5:0] s8_sum67 [0:7];
  reg [4:0] s8_grant [0:63];

  reg s9_valid;
  reg [2:0] s9_bank;
  reg [2:0] s9_slot;
  reg s9_write_table;
  reg [4:0] s9_total [0:7];

  // bank choice
  reg [7:0] present_row;

  always @* begin
    for (u = 0; u < 8; u = u + 1) begin
      present_row = ofr_present[8*u +: 8];
      cand_present[u] = present_row[cand[2:0]];
    end
  end

  wire [7:0] lacking = connected & ~cand_present;
  wire all_present = lacking == 8'd0;
  wire deadline_hit = wait_cycles >= cfg_deadline;
  wire running = slot_active && !cand[3];
  wire start = running && !slot_start && !old_busy && (all_present || deadline_hit);

  wire hit0 = table_valid0[cand[2:0]] && (table_tag0[cand[2:0]] == slot_prev);
  wire hit1 = table_valid1[cand[2:0]] && (table_tag1[cand[2:0]] == slot_prev);

  // an old slot still in the pipeline could write a table that the new slot reads
  always @* begin
    old_busy = 1'b0;
    if (s3_valid && (s3_slot != slot_num)) begin
      old_busy = 1'b1;
    end
    if (s4_valid && (s4_slot != slot_num)) begin
      old_busy = 1'b1;
    end
    if (s5_valid && (s5_slot != slot_num)) begin
      old_busy = 1'b1;
    end
    if (s6_valid && (s6_slot != slot_num)) begin
      old_busy = 1'b1;
    end
    if (s7_valid && (s7_slot != slot_num)) begin
      old_busy = 1'b1;
    end
    if (s8_valid && (s8_slot != slot_num)) begin
      old_busy = 1'b1;
    end
    if (s9_valid && (s9_slot != slot_num)) begin
      old_busy = 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      cand <= 4'd0;
      ofr_sel <= 3'd0;
      wait_cycles <= 8'd0;
      evt_missing <= 4'd0;
      missing_mask <= 8'd0;
    end else begin
      if (slot_start) begin
        cand <= 4'd0;
        ofr_sel <= 3'd0;
        wait_cycles <= 8'd1;
      end else begin
        if (start) begin
          cand <= cand + 4'd1;
          ofr_sel <= cand[2:0] + 3'd1;
        end
        if (running && (wait_cycles != 8'hFF)) begin
          wait_cycles <= wait_cycles + 8'd1;
        end
      end
      if (start && !all_present) begin
        missing_mask <= lacking;
      end else begin
        missing_mask <= 8'd0;
      end
      evt_missing <= count_bits8(missing_mask);
    end
  end

  // stage 3: read choice
  always @(posedge gated_clk) begin
    if (core_reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= start;
    end
  end

  always @(posedge gated_clk) begin
    if (start) begin
      s3_bank <= cand[2:0];
      s3_slot <= slot_num;
      s3_read_valid <= hit0 || hit1;
      s3_read_table <= hit1;
      s3_write_table <= hit0;
    end
  end

  // first slot after the enable
  // Reservations made before a core reset are gone while descriptors sent on
  // them may still arrive, so every grant of this slot is zero. A bank that
  // starts in the cycle of slot_start still sees the old value.
  reg active_before;
  reg fresh_slot;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      active_before <= 1'b0;
      fresh_slot <= 1'b0;
    end else if (slot_start) begin
      active_before <= slot_active;
      fresh_slot <= !active_before;
    end
  end

  // destinations behind an uplink out of service
  // Relay space for a rack met only on an uplink out of service reads as
  // full, so that nothing is granted into a queue that cannot drain.
  wire [2:0] next_bank = s3_bank + 3'd1;
  wire off_here = bank_off[s3_bank];
  wire off_next = bank_off[next_bank];

  // stage 4: offers and committed space
  always @(posedge gated_clk) begin
    if (core_reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (s3_valid) begin
      s4_bank <= s3_bank;
      s4_slot <= s3_slot;
      s4_write_table <= s3_write_table;
      for (u = 0; u < 8; u = u + 1) begin
        for (r = 0; r < 8; r = r + 1) begin
          if (connected[u] && (r < D) && !fresh_slot) begin
            s4_offer[8*u + r] <= ofr_word[40*u + 5*r +: 5];
          end else begin
            s4_offer[8*u + r] <= 5'd0;
          end
        end
      end
      for (r = 0; r < D; r = r + 1) begin
        d = D * s3_bank + r;
        if (!s3_read_valid) begin
          s4_used[r] <= {1'b0, occupancy[d]} + {4'd0, pend_inc[d]};
        end else if (s3_read_table) begin
          s4_used[r] <= {1'b0, occupancy[d]} + {4'd0, pend_inc[d]} + {3'd0, reserved1[d]};
        end else begin
          s4_used[r] <= {1'b0, occupancy[d]} + {4'd0, pend_inc[d]} + {3'd0, reserved0[d]};
        end
        if (row_carry[r] ? off_next : off_here) begin
          s4_used[r][4] <= 1'b1;
        end
      end
    end
  end

  // stage 5: capped asks and free space
  always @(posedge gated_clk) begin
    if (core_reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (s4_valid) begin
      s5_bank <= s4_bank;
      s5_slot <= s4_slot;
      s5_write_table <= s4_write_table;
      for (u = 0; u < 64; u = u + 1) begin
        s5_ask[u] <= smaller(s4_offer[u], cfg_cap);
      end
      for (r = 0; r < 8; r = r + 1) begin
        if (r >= D) begin
          s5_free[r] <= 5'd0;
        end else if (s4_used[r] >= 8'd16) begin
          s5_free[r] <= 5'd0;
        end else begin
          s5_free[r] <= 5'd16 - s4_used[r][4:0];
        end
      end
    end
  end

  // stage 6: partial sums inside each group
  always @(posedge gated_clk) begin
    if (core_reset) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (s5_valid) begin
      s6_bank <= s5_bank;
      s6_slot <= s5_slot;
      s6_write_table <= s5_write_table;
      for (u = 0; u < 64; u = u + 1) begin
        s6_ask[u] <= s5_ask[u];
      end
      for (r = 0; r < 8; r = r + 1) begin
        s6_free[r] <= s5_free[r];
        s6_sum01[r] <= {1'b0, s5_ask[r]} + {1'b0, s5_ask[8 + r]};
        s6_sum012[r] <= {1'b0, s5_ask[r]} + {1'b0, s5_ask[8 + r]} + {1'b0, s5_ask[16 + r]};
        s6_sum34[r] <= {1'b0, s5_ask[24 + r]} + {1'b0, s5_ask[32 + r]};
        s6_sum345[r] <= {1'b0, s5_ask[24 + r]} + {1'b0, s5_ask[32 + r]} + {1'b0, s5_ask[40 + r]};
        s6_sum67[r] <= {1'b0, s5_ask[48 + r]} + {1'b0, s5_ask[56 + r]};
      end
    end
  end

  // stage 7: uplinks 0 to 2
  always @(posedge gated_clk) begin
    if (core_reset) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (s6_valid) begin
      s7_bank <= s6_bank;
      s7_slot <= s6_slot;
      s7_write_table <= s6_write_table;
      for (u = 0; u < 64; u = u + 1) begin
        s7_ask[u] <= s6_ask[u];
      end
      for (r = 0; r < 8; r = r + 1) begin
        s7_free0[r] <= s6_free[r];
        s7_sum34[r] <= s6_sum34[r];
        s7_sum345[r] <= s6_sum345[r];
        s7_sum67[r] <= s6_sum67[r];
        s7_grant[r] <= smaller(s6_ask[r], s6_free[r]);
        s7_grant[8 + r] <= smaller(s6_ask[8 + r], remaining(s6_free[r], {1'b0, s6_ask[r]}));
        s7_grant[16 + r] <= smaller(s6_ask[16 + r], remaining(s6_free[r], s6_sum01[r]));
        s7_free[r] <= remaining(s6_free[r], s6_sum012[r]);
      end
    end
  end

  // stage 8: uplinks 3 to 5
  always @(posedge gated_clk) begin
    if (core_reset) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (s7_valid) begin
      s8_bank <= s7_bank;
      s8_slot <= s7_slot;
      s8_write_table <= s7_write_table;
      for (u = 0; u < 64; u = u + 1) begin
        s8_ask[u] <= s7_ask[u];
      end
      for (u = 0; u < 24; u = u + 1) begin
        s8_grant[u] <= s7_grant[u];
      end
      for (r = 0; r < 8; r = r + 1) begin
        s8_free0[r] <= s7_free0[r];
        s8_sum67[r] <= s7_sum67[r];
        s8_grant[24 + r] <= smaller(s7_ask[24 + r], s7_free[r]);
        s8_grant[32 + r] <= smaller(s7_ask[32 + r], remaining(s7_free[r], {1'b0, s7_ask[24 + r]}));
        s8_grant[40 + r] <= smaller(s7_ask[40 + r], remaining(s7_free[r], s7_sum34[r]));
        s8_free[r] <= remaining(s7_free[r], s7_sum345[r]);
      end
    end
  end

  // stage 9: uplinks 6 and 7, accept words out
  reg [4:0] final_free [0:7];

  always @* begin
    for (r = 0; r < 8; r = r + 1) begin
      final_free[r] = remaining(s8_free[r], s8_sum67[r]);
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      s9_valid <= 1'b0;
      gnt_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
      gnt_valid <= s8_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (s8_valid) begin
      gnt_bank <= s8_bank;
      gnt_slot <= s8_slot;
      s9_bank <= s8_bank;
      s9_slot <= s8_slot;
      s9_write_table <= s8_write_table;
      for (r = 0; r < 8; r = r + 1) begin
        s9_total[r] <= s8_free0[r] - final_free[r];
      end
      for (u = 0; u < 8; u = u + 1) begin
        for (r = 0; r < 8; r = r + 1) begin
          if (r >= D) begin
            gnt_word[40*u + 5*r +: 5] <= 5'd0;
          end else if (u < 6) begin
            gnt_word[40*u + 5*r +: 5] <= s8_grant[8*u + r];
          end else if (u == 6) begin
            gnt_word[40*u + 5*r +: 5] <= smaller(s8_ask[48 + r], s8_free[r]);
          end else begin
            gnt_word[40*u + 5*r +: 5] <= smaller(s8_ask[56 + r], remaining(s8_free[r], {1'b0, s8_ask[48 + r]}));
          end
        end
      end
    end
  end

  // event input registers
  always @(posedge gated_clk) begin
    if (core_reset) begin
      in_arr_valid <= 8'd0;
      in_tacc_valid <= 8'd0;
      in_rdrop_valid <= 8'd0;
    end else begin
      in_arr_valid <= arr_valid;
      in_tacc_valid <= tacc_valid & tacc_queue;
      in_rdrop_valid <= rdrop_valid;
    end
  end

  always @(posedge gated_clk) begin
    in_arr_dest <= arr_dest;
    in_arr_tag <= arr_tag;
    in_tacc_dest <= tacc_dest;
    in_rdrop_dest <= rdrop_dest;
  end

  // event counts per destination
  reg [7:0] arr_current;
  reg [7:0] arr_previous;
  reg [7:0] arr_match;
  reg [7:0] arr_match_current;
  reg [7:0] arr_match_previous;
  reg [15:0] dec_match;
  reg any_event;
  reg [3:0] next_inc [0:RACKS-1];
  reg [3:0] next_use_current [0:RACKS-1];
  reg [3:0] next_use_previous [0:RACKS-1];
  reg [4:0] next_dec [0:RACKS-1];

  always @* begin
    for (u = 0; u < 8; u = u + 1) begin
      arr_current[u] = in_arr_tag[3*u +: 3] == slot_num;
      arr_previous[u] = in_arr_tag[3*u +: 3] == slot_prev;
    end
    any_event = (in_arr_valid != 8'd0) || (in_tacc_valid != 8'd0) || (in_rdrop_valid != 8'd0);
    for (d = 0; d < RACKS; d = d + 1) begin
      for (u = 0; u < 8; u = u + 1) begin
        arr_match[u] = in_arr_valid[u] && (in_arr_dest[6*u +: 6] == d[5:0]);
        arr_match_current[u] = arr_match[u] && arr_current[u];
        arr_match_previous[u] = arr_match[u] && arr_previous[u];
        dec_match[u] = in_tacc_valid[u] && (in_tacc_dest[6*u +: 6] == d[5:0]);
        dec_match[8 + u] = in_rdrop_valid[u] && (in_rdrop_dest[6*u +: 6] == d[5:0]);
      end
      next_inc[d] = count_bits8(arr_match);
      next_use_current[d] = count_bits8(arr_match_current);
      next_use_previous[d] = count_bits8(arr_match_previous);
      next_dec[d] = count_bits16(dec_match);
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      pend_any <= 1'b0;
      pend_current_slot <= 3'd0;
      pend_previous_slot <= 3'd0;
      for (d = 0; d < RACKS; d = d + 1) begin
        pend_inc[d] <= 4'd0;
        pend_dec[d] <= 5'd0;
        pend_use_current[d] <= 4'd0;
        pend_use_previous[d] <= 4'd0;
      end
    end else begin
      pend_any <= any_event;
      pend_current_slot <= slot_num;
      pend_previous_slot <= slot_prev;
      for (d = 0; d < RACKS; d = d + 1) begin
        pend_inc[d] <= next_inc[d];
        pend_use_current[d] <= next_use_current[d];
        pend_use_previous[d] <= next_use_previous[d];
        pend_dec[d] <= next_dec[d];
      end
    end
  end

  // occupancy update
  reg [7:0] occupancy_sum [0:RACKS-1];
  reg [6:0] next_occupancy [0:RACKS-1];

  always @* begin
    for (d = 0; d < RACKS; d = d + 1) begin
      occupancy_sum[d] = {1'b0, occupancy[d]} + {4'd0, pend_inc[d]};
      if (occupancy_sum[d] <= {3'd0, pend_dec[d]}) begin
        next_occupancy[d] = 7'd0;
      end else if (occupancy_sum[d] - {3'd0, pend_dec[d]} > 8'd127) begin
        next_occupancy[d] = 7'd127;
      end else begin
        next_occupancy[d] = occupancy_sum[d][6:0] - {2'd0, pend_dec[d]};
      end
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      for (d = 0; d < RACKS; d = d + 1) begin
        occupancy[d] <= 7'd0;
      end
    end else if (pend_any) begin
      for (d = 0; d < RACKS; d = d + 1) begin
        occupancy[d] <= next_occupancy[d];
      end
    end
  end

  // reservation tables
  reg [3:0] use0 [0:RACKS-1];
  reg [3:0] use1 [0:RACKS-1];
  reg [3:0] use_write [0:RACKS-1];
  reg [4:0] next_reserved0 [0:RACKS-1];
  reg [4:0] next_reserved1 [0:RACKS-1];

  always @* begin
    for (d = 0; d < RACKS; d = d + 1) begin
      b = bank_of(d);
      use0[d] = 4'd0;
      use1[d] = 4'd0;
      use_write[d] = 4'd0;
      if (pend_any) begin
        if (table_tag0[b] == pend_current_slot) begin
          use0[d] = pend_use_current[d];
        end else if (table_tag0[b] == pend_previous_slot) begin
          use0[d] = pend_use_previous[d];
        end
        if (table_tag1[b] == pend_current_slot) begin
          use1[d] = pend_use_current[d];
        end else if (table_tag1[b] == pend_previous_slot) begin
          use1[d] = pend_use_previous[d];
        end
        if (s9_slot == pend_current_slot) begin
          use_write[d] = pend_use_current[d];
        end else if (s9_slot == pend_previous_slot) begin
          use_write[d] = pend_use_previous[d];
        end
      end
      if (s9_valid && !s9_write_table && (s9_bank == b)) begin
        next_reserved0[d] = remaining(s9_total[d % D], {2'd0, use_write[d]});
      end else if (table_valid0[b]) begin
        next_reserved0[d] = remaining(reserved0[d], {2'd0, use0[d]});
      end else begin
        next_reserved0[d] = reserved0[d];
      end
      if (s9_valid && s9_write_table && (s9_bank == b)) begin
        next_reserved1[d] = remaining(s9_total[d % D], {2'd0, use_write[d]});
      end else if (table_valid1[b]) begin
        next_reserved1[d] = remaining(reserved1[d], {2'd0, use1[d]});
      end else begin
        next_reserved1[d] = reserved1[d];
      end
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      table_valid0 <= 8'd0;
      table_valid1 <= 8'd0;
      for (u = 0; u < 8; u = u + 1) begin
        table_tag0[u] <= 3'd0;
        table_tag1[u] <= 3'd0;
      end
      for (d = 0; d < RACKS; d = d + 1) begin
        reserved0[d] <= 5'd0;
        reserved1[d] <= 5'd0;
      end
    end else begin
      if (s9_valid) begin
        if (s9_write_table) begin
          table_valid1[s9_bank] <= 1'b1;
          table_tag1[s9_bank] <= s9_slot;
        end else begin
          table_valid0[s9_bank] <= 1'b1;
          table_tag0[s9_bank] <= s9_slot;
        end
      end
      // Tables written before the enable was cleared could carry the tag of
      // a slot after it, so the first slot after the enable drops them all.
      if (slot_start && slot_active && !active_before) begin
        table_valid0 <= 8'd0;
        table_valid1 <= 8'd0;
      end
      for (d = 0; d < RACKS; d = d + 1) begin
        reserved0[d] <= next_reserved0[d];
        reserved1[d] <= next_reserved1[d];
      end
    end
  end

  // clock enable
  wire pipe_busy = s3_valid || s4_valid || s5_valid || s6_valid || s7_valid || s8_valid || s9_valid || gnt_valid;

  assign gate_enable = core_reset || slot_start || running || (evt_missing != 4'd0) || (missing_mask != 8'd0) || pipe_busy || pend_any || any_event || (arr_valid != 8'd0) || ((tacc_valid & tacc_queue) != 8'd0) || (rdrop_valid != 8'd0);

endmodule
