module rss_deq_net #(
  parameter D = 8
) (
  input              clk,
  input              core_reset,

  input              slot_start,
  input      [2:0]   slot_shift,
  input      [7:0]   connected,

  input      [7:0]   hint_k,
  input      [63:0]  hint_ind,
  input      [7:0]   write_demand,
  input      [7:0]   tx_room,

  output reg [7:0]   rd_go,
  output reg [2:0]   rd_shift,

  input      [7:0]   rdo_valid,
  input      [271:0] rdo_desc,
  input      [23:0]  rdo_row,
  input      [7:0]   rdo_queue,
  input      [7:0]   rdo_epoch,

  output reg [7:0]   txd_valid,
  output reg [271:0] txd_desc,
  output reg [47:0]  txd_dest,
  output reg [23:0]  txd_bank,
  output reg [23:0]  txd_row,
  output reg [7:0]   txd_queue,
  output reg [7:0]   txd_epoch
);

  integer i;
  genvar b;
  genvar j;
  genvar u;

  // no read from slot_start to slot_start + 4
  reg  [2:0] boundary;
  wire       block = slot_start | (|boundary);

  always @(posedge clk) begin
    if (core_reset) begin
      boundary <= 3'd0;
    end else begin
      boundary <= {boundary[1:0], slot_start};
    end
  end

  // banks open per shift
  wire [7:0]  room = tx_room & connected;
  wire [63:0] eligible;

  generate
    for (j = 0; j < 8; j = j + 1) begin : shift_open
      for (b = 0; b < 8; b = b + 1) begin : bank_open
        localparam [2:0] READER = b - j;
        assign eligible[8*j + b] = ~write_demand[b] & room[READER];
      end
    end
  endgenerate

  // work per shift, registered
  wire [7:0]  eligible_k = eligible[8*slot_shift +: 8];
  wire        relay_now = |(hint_k & eligible_k);
  wire [31:0] score_now;

  generate
    for (j = 0; j < 8; j = j + 1) begin : score_count
      wire [7:0] work;
      for (b = 0; b < 8; b = b + 1) begin : bank_work
        assign work[b] = hint_ind[8*b + j] & eligible[8*j + b];
      end
      assign score_now[4*j +: 4] = {3'd0, work[0]} + {3'd0, work[1]} + {3'd0, work[2]} + {3'd0, work[3]} +
                                   {3'd0, work[4]} + {3'd0, work[5]} + {3'd0, work[6]} + {3'd0, work[7]};
    end
  endgenerate

  reg        relay_work;
  reg [31:0] score;

  always @(posedge clk) begin
    if (core_reset) begin
      relay_work <= 1'b0;
      score <= 32'd0;
    end else begin
      relay_work <= relay_now;
      score <= score_now;
    end
  end

  // busiest shift, ties by rotating priority
  reg  [2:0] priority_first;
  wire [7:0] winner;

  generate
    for (j = 0; j < 8; j = j + 1) begin : contest
      wire [2:0] rank_j = j[2:0] - priority_first;
      wire [3:0] score_j = score[4*j +: 4];
      wire [7:0] beats;
      for (u = 0; u < 8; u = u + 1) begin : rival
        if (u == j) begin : self
          assign beats[u] = score_j != 4'd0;
        end else begin : other
          wire [2:0] rank_u = u[2:0] - priority_first;
          wire [3:0] score_u = score[4*u +: 4];
          assign beats[u] = (rank_j < rank_u) ? (score_j >= score_u) : (score_j > score_u);
        end
      end
      assign winner[j] = &beats;
    end
  endgenerate

  reg [2:0] winner_shift;

  always @(*) begin
    winner_shift = 3'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (winner[i]) begin
        winner_shift = i[2:0];
      end
    end
  end

  wire [7:0] shift_k = 8'd1 << slot_shift;
  wire [7:0] choice = relay_work ? shift_k : winner;
  wire [2:0] choice_shift = relay_work ? slot_shift : winner_shift;
  wire [7:0] go;

  generate
    for (b = 0; b < 8; b = b + 1) begin : bank_go
      wire [7:0] open_shift;
      for (j = 0; j < 8; j = j + 1) begin : shift_go
        assign open_shift[j] = choice[j] & eligible[8*j + b];
      end
      assign go[b] = ~block & (|open_shift);
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      rd_go <= 8'd0;
      rd_shift <= 3'd0;
      priority_first <= 3'd0;
    end else begin
      rd_go <= go;
      rd_shift <= choice_shift;
      if (~block & ~relay_work & (|winner)) begin
        priority_first <= winner_shift + 3'd1;
      end
    end
  end

  // rotator, bank (u + shift) to uplink u
  reg  [2:0] data_shift;

  always @(posedge clk) begin
    if (core_reset) begin
      data_shift <= 3'd0;
    end else begin
      data_shift <= rd_shift;
    end
  end

  localparam [31:0] ROWS = D;
  wire [7:0]  data_select = 8'd1 << data_shift;
  wire [47:0] bank_dest;

  generate
    for (b = 0; b < 8; b = b + 1) begin : destination
      localparam [31:0] BASE = ROWS * b;
      assign bank_dest[6*b +: 6] = BASE[5:0] + {3'd0, rdo_row[3*b +: 3]};
    end
  endgenerate

  generate
    for (u = 0; u < 8; u = u + 1) begin : rotate
      reg        valid;
      reg [33:0] desc;
      reg [5:0]  dest;
      reg [2:0]  row;
      reg        queue;
      reg        epoch;
      integer    k;
      always @(*) begin
        valid = 1'b0;
        desc = 34'd0;
        dest = 6'd0;
        row = 3'd0;
        queue = 1'b0;
        epoch = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
          if (data_select[(k - u) & 7] & rdo_valid[k]) begin
            valid = 1'b1;
            desc = desc | rdo_desc[34*k +: 34];
            dest = dest | bank_dest[6*k +: 6];
            row = row | rdo_row[3*k +: 3];
            queue = queue | rdo_queue[k];
            epoch = epoch | rdo_epoch[k];
          end
        end
      end

      always @(posedge clk) begin
        if (core_reset) begin
          txd_valid[u] <= 1'b0;
        end else begin
          txd_valid[u] <= valid;
        end
      end

      always @(posedge clk) begin
        txd_desc[34*u +: 34] <= desc;
        txd_dest[6*u +: 6] <= dest;
        txd_bank[3*u +: 3] <= u[2:0] + data_shift;
        txd_row[3*u +: 3] <= row;
        txd_queue[u] <= queue;
        txd_epoch[u] <= epoch;
      end
    end
  endgenerate

endmodule
