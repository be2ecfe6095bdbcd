module rss_enq_xbar #(
  parameter D = 8
) (
  input              clk,
  input              core_reset,

  input              loc_valid,
  output             loc_ready,
  input      [5:0]   loc_dest,
  input      [33:0]  loc_desc,

  input      [7:0]   rel_valid,
  output     [7:0]   rel_ready,
  input      [47:0]  rel_dest,
  input      [271:0] rel_desc,

  output reg [7:0]   wr_valid,
  input      [7:0]   wr_ready,
  output reg [23:0]  wr_row,
  output reg [7:0]   wr_queue,
  output reg [47:0]  wr_dest,
  output reg [271:0] wr_desc
);

  localparam [31:0] ROWS = D;

  genvar s;
  genvar b;
  genvar t;

  function [2:0] bank_of;
    input [5:0] dest;
    integer n;
    begin
      bank_of = 3'd0;
      for (n = 1; n < 8; n = n + 1) begin
        if ({26'd0, dest} >= ROWS * n) begin
          bank_of = n[2:0];
        end
      end
    end
  endfunction

  function [2:0] row_of;
    input [5:0] dest;
    reg [2:0] base;
    begin
      base = ROWS[2:0] * bank_of(dest);
      row_of = dest[2:0] - base;
    end
  endfunction

  // local buffers, one per bank
  // keep a local queue per bank, so that a write held at one bank does not
  // stop local writes to the others and several banks can drain in one cycle
  // to catch up; the ready falls as soon as any queue is full
  localparam LOCAL_DEPTH = 6;
  localparam [2:0] LOCAL_FULL = LOCAL_DEPTH;

  wire        loc_push = loc_valid & loc_ready;
  wire [2:0]  loc_bank = bank_of(loc_dest);
  wire [7:0]  local_valid;
  wire [7:0]  local_pop;
  wire [7:0]  local_room;
  wire [47:0] local_dest;
  wire [271:0] local_desc;
  reg         local_ready;

  generate
    for (b = 0; b < 8; b = b + 1) begin : local_source
      wire       push = loc_push & (loc_bank == b);
      wire [2:0] count;
      wire [2:0] count_next = count + {2'd0, push} - {2'd0, local_pop[b]};

      rss_fifo #(
        .WIDTH      (40),
        .DEPTH      (LOCAL_DEPTH),
        .COUNT_BITS (3)
      ) local_buffer (
        .clk       (clk),
        .reset     (core_reset),
        .flush     (1'b0),
        .push      (push),
        .push_data ({loc_dest, loc_desc}),
        .pop       (local_pop[b]),
        .out_valid (local_valid[b]),
        .out_data  ({local_dest[6*b +: 6], local_desc[34*b +: 34]}),
        .count     (count)
      );

      assign local_room[b] = count_next != LOCAL_FULL;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      local_ready <= 1'b0;
    end else begin
      local_ready <= &local_room;
    end
  end

  assign loc_ready = local_ready;

  wire [7:0]   relay_valid;
  wire [7:0]   relay_pop;
  wire [47:0]  relay_dest;
  wire [271:0] relay_desc;

  generate
    for (s = 0; s < 8; s = s + 1) begin : relay_source
      rss_skid #(
        .WIDTH (40)
      ) relay_buffer (
        .clk       (clk),
        .reset     (core_reset),
        .in_valid  (rel_valid[s]),
        .in_ready  (rel_ready[s]),
        .in_data   ({rel_dest[6*s +: 6], rel_desc[34*s +: 34]}),
        .out_valid (relay_valid[s]),
        .out_ready (relay_pop[s]),
        .out_data  ({relay_dest[6*s +: 6], relay_desc[34*s +: 34]})
      );
    end
  endgenerate

  // wait order of the relay sources
  reg  [27:0] order;
  wire [63:0] older;
  reg  [15:0] relay_age;
  wire [7:0]  relay_restart = ~relay_valid | relay_pop;

  generate
    for (s = 0; s < 8; s = s + 1) begin : order_row
      for (t = 0; t < 8; t = t + 1) begin : pair
        localparam PAIR = (s * (s - 1)) / 2 + t;
        if (t < s) begin : lower
          always @(posedge clk) begin
            if (core_reset) begin
              order[PAIR] <= 1'b1;
            end else if (relay_restart[t] & ~relay_restart[s]) begin
              order[PAIR] <= 1'b0;
            end else if (relay_restart[s]) begin
              order[PAIR] <= 1'b1;
            end
          end
          assign older[8*t + s] = order[PAIR];
          assign older[8*s + t] = ~order[PAIR];
        end else if (t == s) begin : same
          assign older[8*t + s] = 1'b0;
        end
      end

      always @(posedge clk) begin
        if (core_reset | relay_restart[s]) begin
          relay_age[2*s +: 2] <= 2'd0;
        end else if (relay_age[2*s +: 2] != 2'd3) begin
          relay_age[2*s +: 2] <= relay_age[2*s +: 2] + 2'd1;
        end
      end
    end
  endgenerate

  // local wait per bank
  // relay sources that all aim at one bank keep it busy for a whole burst, so
  // a local write that has waited through three relay writes takes the next
  // open write, and the relay sources still get three writes in four. The wait
  // counts open writes rather than cycles, because a bank under reads takes a
  // write only every second or third cycle.
  localparam [1:0] LOCAL_TURN = 2'd3;

  reg  [15:0] local_age;
  wire [7:0]  local_restart = ~local_valid | local_pop;
  wire [7:0]  bank_open = ~wr_valid | wr_ready;

  generate
    for (b = 0; b < 8; b = b + 1) begin : local_wait
      always @(posedge clk) begin
        if (core_reset | local_restart[b]) begin
          local_age[2*b +: 2] <= 2'd0;
        end else if (bank_open[b] & (local_age[2*b +: 2] != LOCAL_TURN)) begin
          local_age[2*b +: 2] <= local_age[2*b +: 2] + 2'd1;
        end
      end
    end
  endgenerate

  // arbitration per bank
  wire [7:0] local_pick;
  wire [63:0] relay_pick;

  generate
    for (b = 0; b < 8; b = b + 1) begin : arbiter
      wire [7:0] request;
      wire [7:0] oldest;
      wire [7:0] urgent;
      for (s = 0; s < 8; s = s + 1) begin : contender
        assign request[s] = relay_valid[s] & (bank_of(relay_dest[6*s +: 6]) == b);
        assign urgent[s] = relay_age[2*s + 1];
        wire [7:0] ahead = {older[8*7 + s], older[8*6 + s], older[8*5 + s], older[8*4 + s],
                            older[8*3 + s], older[8*2 + s], older[8*1 + s], older[s]};
        assign oldest[s] = request[s] & ~(|(request & ahead));
      end
      assign local_pick[b] = local_valid[b] & ((local_age[2*b +: 2] == LOCAL_TURN) | ~(|(request & urgent)));
      assign relay_pick[8*b +: 8] = local_pick[b] ? 8'd0 : oldest;
    end
  endgenerate

  // pop the winners
  generate
    for (s = 0; s < 8; s = s + 1) begin : relay_grant
      wire [7:0] granted;
      for (b = 0; b < 8; b = b + 1) begin : per_bank
        assign granted[b] = relay_pick[8*b + s] & bank_open[b];
      end
      assign relay_pop[s] = |granted;
    end
  endgenerate

  assign local_pop = local_pick & bank_open;

  // write registers toward the banks
  generate
    for (b = 0; b < 8; b = b + 1) begin : write_out
      reg        valid;
      reg [5:0]  dest;
      reg [33:0] desc;
      reg        queue;
      integer    k;
      always @(*) begin
        valid = local_pick[b];
        dest = local_pick[b] ? local_dest[6*b +: 6] : 6'd0;
        desc = local_pick[b] ? local_desc[34*b +: 34] : 34'd0;
        queue = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
          if (relay_pick[8*b + k]) begin
            valid = 1'b1;
            queue = 1'b1;
            dest = dest | relay_dest[6*k +: 6];
            desc = desc | relay_desc[34*k +: 34];
          end
        end
      end

      always @(posedge clk) begin
        if (core_reset) begin
          wr_valid[b] <= 1'b0;
        end else if (bank_open[b]) begin
          wr_valid[b] <= valid;
        end
      end

      always @(posedge clk) begin
        if (bank_open[b]) begin
          wr_row[3*b +: 3] <= row_of(dest);
          wr_queue[b] <= queue;
          wr_dest[6*b +: 6] <= dest;
          wr_desc[34*b +: 34] <= desc;
        end
      end
    end
  endgenerate

endmodule
