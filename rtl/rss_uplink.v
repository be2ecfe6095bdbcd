module rss_uplink #(
  parameter RACKS = 64,
  parameter UPLINK = 0
) (
  input clk,
  input scan_en,
  input core_reset,

  input up_rx_valid,
  output reg up_rx_ready,
  input [47:0] up_rx_data,
  output up_tx_valid,
  input up_tx_ready,
  output [47:0] up_tx_data,

  input slot_start,
  input pulse_tick,
  input [2:0] slot_num,
  input [2:0] slot_prev,
  input [2:0] slot_next,
  input slot_epoch,
  input [7:0] connected,
  input [47:0] neighbor,
  input [5:0] slot_rack,

  output rel_valid,
  input rel_ready,
  output [5:0] rel_dest,
  output [2:0] rel_tag,
  output [33:0] rel_desc,

  output reg arr_valid,
  output reg [5:0] arr_dest,
  output reg [2:0] arr_tag,

  output dlvq_valid,
  input dlvq_ready,
  output [33:0] dlvq_desc,

  output reg [7:0] ofr_present,
  input [2:0] ofr_sel,
  output reg [39:0] ofr_word,

  output reg crd_valid,
  output reg [2:0] crd_bank,
  output reg [39:0] crd_grants,

  input ofb_valid,
  input [2:0] ofb_bank,
  input [2:0] ofb_slot,
  input [39:0] ofb_counts,

  input gnt_valid,
  input [2:0] gnt_bank,
  input [2:0] gnt_slot,
  input [39:0] gnt_word,

  input txd_valid,
  input [33:0] txd_desc,
  input [5:0] txd_dest,
  input [2:0] txd_bank,
  input [2:0] txd_row,
  input txd_queue,
  input txd_epoch,
  output reg tx_room,

  output reg tacc_valid,
  output reg [2:0] tacc_bank,
  output reg [2:0] tacc_row,
  output reg tacc_queue,
  output reg [5:0] tacc_dest,

  output reg evt_dest_drop,
  output reg evt_control_drop
);

  localparam [1:0] CLASS_CONTROL = 2'd0;
  localparam [1:0] CLASS_BAD = 2'd1;
  localparam [1:0] CLASS_DELIVERY = 2'd2;
  localparam [1:0] CLASS_RELAY = 2'd3;

  localparam [1:0] TYPE_DESCRIPTOR = 2'd0;
  localparam [1:0] TYPE_OFFER = 2'd1;
  localparam [1:0] TYPE_ACCEPT = 2'd2;
  localparam [1:0] TYPE_CREDIT = 2'd3;

  localparam TX_DEPTH = 7;
  localparam [2:0] TX_ROOM_LIMIT = 3'd3;
  localparam [2:0] DELIVERY_SPACE = 3'd4;

  integer b;

  wire linked = connected[UPLINK];
  wire [5:0] peer = neighbor[6*UPLINK +: 6];

  function [1:0] word_class;
    input [7:0] word;
    input [5:0] rack;
    begin
      if (word[7:6] != TYPE_DESCRIPTOR) begin
        word_class = CLASS_CONTROL;
      end else if ({1'b0, word[5:0]} >= RACKS[6:0]) begin
        word_class = CLASS_BAD;
      end else if (word[5:0] == rack) begin
        word_class = CLASS_DELIVERY;
      end else begin
        word_class = CLASS_RELAY;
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

  // receive port registers
  reg rx_valid;
  reg [47:0] rx_word;
  reg [1:0] rx_class;
  reg hold_valid;
  reg [47:0] hold_word;
  reg [1:0] hold_class;

  wire rx_accept = up_rx_valid && up_rx_ready;
  wire [1:0] in_class = word_class(up_rx_data[47:40], slot_rack);

  wire [3:0] relay_count;
  wire [2:0] delivery_count;
  wire relay_pop = rel_valid && rel_ready;
  wire delivery_pop = dlvq_valid && dlvq_ready;
  wire relay_space = relay_count != 4'd4;
  wire delivery_space = delivery_count != DELIVERY_SPACE;

  reg rx_go;

  always @* begin
    case (rx_class)
      CLASS_RELAY: rx_go = rx_valid && relay_space;
      CLASS_DELIVERY: rx_go = rx_valid && delivery_space;
      default: rx_go = rx_valid;
    endcase
  end

  // a control word waiting behind a descriptor that has no fifo space is
  // decoded from the second entry, so that offers keep to the grant deadline
  wire rx_free = !rx_valid || rx_go;
  wire hold_skip = !rx_free && hold_valid && (hold_class == CLASS_CONTROL);
  wire hold_next = !rx_free && ((hold_valid && !hold_skip) || rx_accept);

  always @(posedge clk) begin
    if (core_reset) begin
      rx_valid <= 1'b0;
      hold_valid <= 1'b0;
      up_rx_ready <= 1'b0;
    end else begin
      if (rx_free) begin
        rx_valid <= hold_valid || rx_accept;
      end
      hold_valid <= hold_next;
      up_rx_ready <= !hold_next;
    end
  end

  always @(posedge clk) begin
    if (rx_free) begin
      if (hold_valid) begin
        rx_word <= hold_word;
        rx_class <= hold_class;
      end else if (rx_accept) begin
        rx_word <= up_rx_data;
        rx_class <= in_class;
      end
    end else if (rx_accept) begin
      hold_word <= up_rx_data;
      hold_class <= in_class;
    end
  end

  // arrival event
  always @(posedge clk) begin
    if (core_reset) begin
      arr_valid <= 1'b0;
    end else begin
      arr_valid <= rx_accept && (in_class == CLASS_RELAY);
    end
  end

  always @(posedge clk) begin
    if (rx_accept) begin
      arr_dest <= up_rx_data[45:40];
      arr_tag <= up_rx_data[39:37];
    end
  end

  // word decode
  wire [47:0] decode_word = hold_skip ? hold_word : rx_word;
  wire [1:0] rx_type = decode_word[47:46];
  wire [2:0] rx_slot = (rx_type == TYPE_DESCRIPTOR) ? decode_word[39:37] : decode_word[45:43];
  wire [2:0] rx_bank = decode_word[42:40];
  wire rx_current = rx_slot == slot_num;
  wire rx_next = rx_slot == slot_next;
  wire rx_previous = rx_slot == slot_prev;
  wire rx_control = (rx_go && (rx_class == CLASS_CONTROL)) || hold_skip;

  wire relay_push = rx_go && (rx_class == CLASS_RELAY);
  wire delivery_push = rx_go && (rx_class == CLASS_DELIVERY);
  wire offer_write = rx_control && (rx_type == TYPE_OFFER) && (rx_current || rx_next);
  wire accept_take = rx_control && (rx_type == TYPE_ACCEPT) && rx_current;
  wire credit_current = rx_control && (rx_type == TYPE_CREDIT) && rx_current;
  wire credit_next = rx_control && (rx_type == TYPE_CREDIT) && rx_next;
  wire control_used = offer_write || accept_take || credit_current || credit_next;
  wire control_drop = rx_control && !control_used && !rx_previous;

  always @(posedge clk) begin
    if (core_reset) begin
      evt_dest_drop <= 1'b0;
      evt_control_drop <= 1'b0;
      crd_valid <= 1'b0;
    end else begin
      evt_dest_drop <= rx_go && (rx_class == CLASS_BAD);
      evt_control_drop <= control_drop;
      crd_valid <= accept_take;
    end
  end

  always @(posedge clk) begin
    if (accept_take) begin
      crd_bank <= rx_bank;
      crd_grants <= decode_word[39:0];
    end
  end

  // relay and delivery fifos
  rss_fifo #(
    .WIDTH(43),
    .DEPTH(4),
    .COUNT_BITS(4)
  ) relay_fifo (
    .clk(gated_clk),
    .reset(core_reset),
    .flush(1'b0),
    .push(relay_push),
    .push_data({rx_word[45:40], rx_word[39:37], rx_word[33:0]}),
    .pop(relay_pop),
    .out_valid(rel_valid),
    .out_data({rel_dest, rel_tag, rel_desc}),
    .count(relay_count)
  );

  rss_fifo #(
    .WIDTH(34),
    .DEPTH(4),
    .COUNT_BITS(3)
  ) delivery_fifo (
    .clk(gated_clk),
    .reset(core_reset),
    .flush(1'b0),
    .push(delivery_push),
    .push_data(rx_word[33:0]),
    .pop(delivery_pop),
    .out_valid(dlvq_valid),
    .out_data(dlvq_desc),
    .count(delivery_count)
  );

  // offer buffer
  reg [7:0] offer_valid;
  reg [2:0] offer_tag [0:7];
  reg [39:0] offer_counts [0:7];
  reg [7:0] offer_valid_next;
  reg [2:0] offer_tag_next [0:7];

  always @* begin
    for (b = 0; b < 8; b = b + 1) begin
      offer_tag_next[b] = offer_tag[b];
      offer_valid_next[b] = offer_valid[b];
      if (pulse_tick && (offer_tag[b] != slot_num)) begin
        offer_valid_next[b] = 1'b0;
      end
      if (offer_write && (rx_bank == b[2:0])) begin
        offer_valid_next[b] = 1'b1;
        offer_tag_next[b] = rx_slot;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      offer_valid <= 8'd0;
    end else begin
      offer_valid <= offer_valid_next;
    end
  end

  always @(posedge gated_clk) begin
    for (b = 0; b < 8; b = b + 1) begin
      offer_tag[b] <= offer_tag_next[b];
      if (offer_write && (rx_bank == b[2:0])) begin
        offer_counts[b] <= decode_word[39:0];
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      ofr_present <= 8'd0;
    end else begin
      for (b = 0; b < 8; b = b + 1) begin
        ofr_present[b] <= offer_valid_next[b] && (offer_tag_next[b] == slot_num);
      end
    end
  end

  always @(posedge clk) begin
    if (offer_valid[ofr_sel] && (offer_tag[ofr_sel] == slot_num)) begin
      ofr_word <= offer_counts[ofr_sel];
    end else begin
      ofr_word <= 40'd0;
    end
  end

  // accept buffer, one word per bank
  reg [7:0] accept_valid;
  reg [39:0] accept_word [0:7];
  wire accept_write = gnt_valid && linked && (gnt_slot == slot_num) && !slot_start;

  always @(posedge gated_clk) begin
    if (core_reset || slot_start) begin
      accept_valid <= 8'd0;
    end else if (accept_write) begin
      accept_valid[gnt_bank] <= 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (accept_write) begin
      accept_word[gnt_bank] <= gnt_word;
    end
  end

  // transmit descriptor buffer
  wire [2:0] tx_count;
  wire tx_head_valid;
  wire [33:0] head_desc;
  wire [5:0] head_dest;
  wire [2:0] head_bank;
  wire [2:0] head_row;
  wire head_queue;
  wire tx_push = txd_valid && (txd_epoch == slot_epoch) && !slot_start;
  reg tx_pop;

  rss_fifo #(
    .WIDTH(47),
    .DEPTH(TX_DEPTH),
    .COUNT_BITS(3)
  ) transmit_fifo (
    .clk(gated_clk),
    .reset(core_reset),
    .flush(slot_start),
    .push(tx_push),
    .push_data({txd_desc, txd_dest, txd_bank, txd_row, txd_queue}),
    .pop(tx_pop),
    .out_valid(tx_head_valid),
    .out_data({head_desc, head_dest, head_bank, head_row, head_queue}),
    .count(tx_count)
  );

  reg [2:0] tx_count_next;

  always @* begin
    tx_count_next = tx_count;
    if (slot_start) begin
      tx_count_next = 3'd0;
    end else if (tx_push && (tx_count != TX_DEPTH) && !tx_pop) begin
      tx_count_next = tx_count + 3'd1;
    end else if (tx_pop && !tx_push) begin
      tx_count_next = tx_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      tx_room <= 1'b0;
    end else begin
      tx_room <= tx_count_next <= TX_ROOM_LIMIT;
    end
  end

  // link credits, sender side
  reg [3:0] link_credit;
  reg [3:0] link_pending;

  // link credits, receiver side
  reg [2:0] promised;
  reg [2:0] promised_previous;
  reg [4:0] previous_timer;
  wire [4:0] committed = {2'd0, delivery_count} + {2'd0, promised} + {2'd0, promised_previous};
  wire [2:0] available = (committed >= 5'd4) ? 3'd0 : (3'd4 - committed[2:0]);

  // transmit choice
  reg [3:0] offers_sent;
  reg [3:0] accepts_sent;
  wire tx_space;
  wire tx_is_desc;
  wire [2:0] tx_bank;
  wire [2:0] tx_row;
  wire tx_queue;
  wire [5:0] tx_dest;

  // The choice below sees only the registered space of the output buffer, so
  // up_tx_ready reaches nothing but the buffer's load enables.
  wire sending = tx_space && linked && !slot_start;
  wire offers_done = offers_sent[3];
  wire accepts_done = accepts_sent[3];
  wire head_delivery = head_dest == peer;
  wire head_ready = tx_head_valid && (!head_delivery || (link_credit != 4'd0));

  wire send_offer = sending && !offers_done && ofb_valid && (ofb_bank == offers_sent[2:0]);
  wire send_accept = sending && offers_done && !accepts_done && accept_valid[accepts_sent[2:0]];
  wire accept_waiting = !accepts_done && accept_valid[accepts_sent[2:0]];
  wire send_credit = sending && offers_done && !accept_waiting && (available != 3'd0);
  wire send_desc = sending && offers_done && !accept_waiting && (available == 3'd0) && head_ready;

  always @* begin
    tx_pop = send_desc;
  end

  // output buffer
  reg [47:0] tx_word;

  always @* begin
    tx_word = {TYPE_DESCRIPTOR, head_dest, slot_num, 3'd0, head_desc};
    if (send_offer) begin
      tx_word = {TYPE_OFFER, ofb_slot, ofb_bank, ofb_counts};
    end else if (send_accept) begin
      tx_word = {TYPE_ACCEPT, slot_num, accepts_sent[2:0], accept_word[accepts_sent[2:0]]};
    end else if (send_credit) begin
      tx_word = {TYPE_CREDIT, slot_num, 39'd0, 1'b0, available};
    end
  end

  // The port is emptied at each slot start and takes a word in the next
  // cycle, the only one in which the offer bus shows bank 0.
  rss_skid #(
    .WIDTH(62),
    .READY_IN_RESET(1'b1)
  ) transmit_port (
    .clk(clk),
    .reset(core_reset || slot_start),
    .in_valid(send_offer || send_accept || send_credit || send_desc),
    .in_ready(tx_space),
    .in_data({send_desc, head_bank, head_row, head_queue, head_dest, tx_word}),
    .out_valid(up_tx_valid),
    .out_ready(up_tx_ready),
    .out_data({tx_is_desc, tx_bank, tx_row, tx_queue, tx_dest, up_tx_data})
  );

  always @(posedge clk) begin
    if (core_reset || slot_start) begin
      offers_sent <= 4'd0;
      accepts_sent <= 4'd0;
    end else begin
      if (send_offer) begin
        offers_sent <= offers_sent + 4'd1;
      end
      if (send_accept) begin
        accepts_sent <= accepts_sent + 4'd1;
      end
    end
  end

  // acceptance event
  always @(posedge clk) begin
    if (core_reset) begin
      tacc_valid <= 1'b0;
    end else begin
      tacc_valid <= up_tx_valid && up_tx_ready && tx_is_desc;
    end
  end

  always @(posedge clk) begin
    if (up_tx_valid && up_tx_ready) begin
      tacc_bank <= tx_bank;
      tacc_row <= tx_row;
      tacc_queue <= tx_queue;
      tacc_dest <= tx_dest;
    end
  end

  // sender credit count
  wire [3:0] credit_add = credit_current ? decode_word[3:0] : 4'd0;
  wire [3:0] pending_add = credit_next ? decode_word[3:0] : 4'd0;
  wire credit_use = send_desc && head_delivery;
  wire [4:0] credit_sum = pulse_tick ? ({1'b0, link_pending} + {1'b0, credit_add}) : ({1'b0, link_credit} + {1'b0, credit_add} - {4'd0, credit_use});
  wire [4:0] pending_sum = pulse_tick ? {1'b0, pending_add} : ({1'b0, link_pending} + {1'b0, pending_add});

  always @(posedge clk) begin
    if (core_reset) begin
      link_credit <= 4'd0;
      link_pending <= 4'd0;
    end else begin
      link_credit <= credit_sum[4] ? 4'hF : credit_sum[3:0];
      link_pending <= pending_sum[4] ? 4'hF : pending_sum[3:0];
    end
  end

  // promises to the neighbor
  wire delivery_current = delivery_push && rx_current;
  wire delivery_previous = delivery_push && rx_previous;
  wire [2:0] promise_add = send_credit ? available : 3'd0;

  always @(posedge clk) begin
    if (core_reset) begin
      promised <= 3'd0;
      promised_previous <= 3'd0;
      previous_timer <= 5'd0;
    end else if (slot_start) begin
      promised <= 3'd0;
      if (delivery_previous && (promised != 3'd0)) begin
        promised_previous <= promised - 3'd1;
      end else begin
        promised_previous <= promised;
      end
      previous_timer <= 5'd0;
    end else begin
      if (delivery_current && (promised != 3'd0)) begin
        promised <= promised + promise_add - 3'd1;
      end else begin
        promised <= promised + promise_add;
      end
      if (previous_timer == 5'd15) begin
        promised_previous <= 3'd0;
      end else if (delivery_previous && (promised_previous != 3'd0)) begin
        promised_previous <= promised_previous - 3'd1;
      end
      if (previous_timer != 5'd16) begin
        previous_timer <= previous_timer + 5'd1;
      end
    end
  end

  assign gate_enable = core_reset || pulse_tick || offer_write || accept_write || relay_push || relay_pop || delivery_push || delivery_pop || tx_push || tx_pop;

endmodule
