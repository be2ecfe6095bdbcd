module rss_bank #(
  parameter BANK = 0,
  parameter D = 8
) (
  input              clk,
  input              core_reset,
  input              scan_en,

  input              slot_start,
  input      [2:0]   slot_shift,
  input              slot_epoch,
  input      [2:0]   neighbor_low,

  input              wr_valid,
  output             wr_ready,
  input      [2:0]   wr_row,
  input              wr_queue,
  input      [5:0]   wr_dest,
  input      [33:0]  wr_desc,

  input              rd_go,
  input      [2:0]   rd_shift,
  output reg         hint_k,
  output reg [7:0]   hint_ind,
  output reg         write_demand,

  output reg         rdo_valid,
  output     [33:0]  rdo_desc,
  output reg [2:0]   rdo_row,
  output reg         rdo_queue,
  output reg         rdo_epoch,

  input      [7:0]   tacc_valid,
  input      [23:0]  tacc_bank,
  input      [23:0]  tacc_row,
  input      [7:0]   tacc_queue,

  input      [7:0]   crd_valid,
  input      [23:0]  crd_bank,
  input      [319:0] crd_grants,

  output reg         rdrop_valid,
  output reg [5:0]   rdrop_dest
);

  localparam QUEUES = 2 * D;
  localparam [31:0] BANK_FULL = BANK;
  localparam [2:0] BANK_NUMBER = BANK_FULL[2:0];

  integer i;
  genvar x;
  genvar u;
  genvar j;

  // slot boundary
  reg [3:0] boundary;

  always @(posedge clk) begin
    if (core_reset) begin
      boundary <= 4'd0;
    end else begin
      boundary <= {boundary[2:0], slot_start};
    end
  end

  wire rewind = boundary[3];
  wire window = slot_start | (|boundary);

  // every neighbor of the slot sits in the same row
  reg  [2:0] neighbor_row;
  localparam [31:0] ROWS = D;
  wire [2:0] neighbor_offset = ROWS[2:0] * slot_shift;
  wire [2:0] neighbor_difference = neighbor_low - neighbor_offset;

  always @(posedge clk) begin
    if (core_reset) begin
      neighbor_row <= 3'd0;
    end else begin
      neighbor_row <= neighbor_difference;
    end
  end

  // write buffer
  wire        buffer_valid;
  wire        buffer_ready;
  wire [2:0]  buffer_row;
  wire        buffer_queue;
  wire [5:0]  buffer_dest;
  wire [33:0] buffer_desc;

  rss_skid #(
    .WIDTH (44)
  ) write_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (wr_valid),
    .in_ready  (wr_ready),
    .in_data   ({wr_row, wr_queue, wr_dest, wr_desc}),
    .out_valid (buffer_valid),
    .out_ready (buffer_ready),
    .out_data  ({buffer_row, buffer_queue, buffer_dest, buffer_desc})
  );

  // queue state
  reg [4*QUEUES-1:0] head;
  reg [4*QUEUES-1:0] tail;
  reg [5*QUEUES-1:0] count;
  reg [5*QUEUES-1:0] unread;
  reg [4*QUEUES-1:0] pointer;
  reg [3*QUEUES-1:0] owner;
  reg [5*D*8-1:0]    credit;

  // accepted words, one stage
  reg [7:0]  accept_hit;
  reg [31:0] accept_index;

  always @(posedge clk) begin
    if (core_reset) begin
      accept_hit <= 8'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        accept_hit[i] <= tacc_valid[i] & (tacc_bank[3*i +: 3] == BANK_NUMBER);
      end
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
      accept_index[4*i +: 4] <= {tacc_row[3*i +: 3], tacc_queue[i]};
    end
  end

  // read plan, one per shift
  reg [7:0]  plan_valid;
  reg [23:0] plan_row;
  reg [7:0]  plan_queue;
  reg [7:0]  plan_indirect;
  reg [31:0] plan_pointer;
  reg [7:0]  plan_single;
  reg [7:0]  plan_last_credit;

  reg        last_valid;
  reg [2:0]  last_shift;
  reg [3:0]  last_index;

  // A plan is computed from the state before the read of the last cycle. A
  // second read of that queue by the same uplink takes the next entry, and any
  // other overlap with that read drops the plan for this cycle.
  wire [7:0]  plan_ok;
  wire [31:0] plan_address;

  generate
    for (j = 0; j < 8; j = j + 1) begin : correction
      wire same_queue = last_valid & ({plan_row[3*j +: 3], plan_queue[j]} == last_index);
      wire same_uplink = last_shift == j;
      wire [3:0] next_pointer = plan_pointer[4*j +: 4] + 4'd1;
      assign plan_ok[j] = plan_valid[j] & ~(same_queue & (~same_uplink | plan_single[j] | plan_last_credit[j]));
      assign plan_address[4*j +: 4] = same_queue ? next_pointer : plan_pointer[4*j +: 4];
    end
  endgenerate

  // read start, where rd_go of the slot_start cycle was chosen before the
  // boundary and is ignored
  wire       read_start = rd_go & ~slot_start & plan_ok[rd_shift];
  wire [2:0] read_row = plan_row[3*rd_shift +: 3];
  wire       read_queue = plan_queue[rd_shift];
  wire       read_indirect = plan_indirect[rd_shift];
  wire [3:0] read_pointer = plan_address[4*rd_shift +: 4];
  wire [3:0] read_index = {read_row, read_queue};
  wire [2:0] read_uplink = BANK_NUMBER - rd_shift;

  always @(posedge clk) begin
    if (core_reset) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= read_start;
    end
  end

  always @(posedge clk) begin
    last_shift <= rd_shift;
    last_index <= read_index;
  end

  // write side
  wire [3:0] write_index = {buffer_row, buffer_queue};
  wire [3:0] write_tail = tail[4*write_index +: 4];
  wire       write_full = buffer_queue & count[5*write_index + 4];
  wire       write_take = buffer_valid & ~read_start;
  wire       write_store = write_take & ~write_full;
  wire       write_drop = write_take & write_full;

  assign buffer_ready = ~read_start;

  always @(posedge clk) begin
    if (core_reset) begin
      rdrop_valid <= 1'b0;
    end else begin
      rdrop_valid <= write_drop;
    end
  end

  always @(posedge clk) begin
    rdrop_dest <= buffer_dest;
  end

  // write demand
  reg [1:0] write_age;
  wire      write_blocked = buffer_valid & read_start;

  always @(posedge clk) begin
    if (core_reset) begin
      write_age <= 2'd0;
      write_demand <= 1'b0;
    end else begin
      if (write_blocked) begin
        if (write_age != 2'd3) begin
          write_age <= write_age + 2'd1;
        end
      end else begin
        write_age <= 2'd0;
      end
      write_demand <= write_blocked & ((write_age != 2'd0) | ~wr_ready);
    end
  end

  // sram port
  wire [7:0] read_address = {read_row, read_queue, read_pointer};
  wire [7:0] write_address = {buffer_row, buffer_queue, write_tail};

  rss_sram sram (
    .clk        (clk),
    .enable     (read_start | write_store),
    .write      (write_store),
    .address    (read_start ? read_address : write_address),
    .write_data (buffer_desc),
    .read_data  (rdo_desc)
  );

  always @(posedge clk) begin
    if (core_reset) begin
      rdo_valid <= 1'b0;
    end else begin
      rdo_valid <= read_start;
    end
  end

  always @(posedge clk) begin
    rdo_row <= read_row;
    rdo_queue <= read_queue;
    rdo_epoch <= slot_epoch;
  end

  // clock gate for queue state and credits, with plans and hints on the free clock
  wire credit_event = |crd_valid;
  wire gated_clk;

  rss_clock_gate gate (
    .clk       (clk),
    .enable    (core_reset | slot_start | rewind | buffer_valid | rd_go | (|accept_hit) | credit_event),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // queue state update
  wire [5*QUEUES-1:0] count_next;
  wire [5*QUEUES-1:0] unread_next;
  wire [4*QUEUES-1:0] head_next;
  wire [4*QUEUES-1:0] tail_next;
  wire [4*QUEUES-1:0] pointer_next;
  wire [3*QUEUES-1:0] owner_next;

  generate
    for (x = 0; x < QUEUES; x = x + 1) begin : queue
      wire write_hit = write_store & (write_index == x);
      wire read_hit = read_start & (read_index == x);
      wire accept = |(accept_hit & {(accept_index[31:28] == x), (accept_index[27:24] == x),
                                    (accept_index[23:20] == x), (accept_index[19:16] == x),
                                    (accept_index[15:12] == x), (accept_index[11:8] == x),
                                    (accept_index[7:4] == x), (accept_index[3:0] == x)});
      wire [4:0] count_now = count[5*x +: 5];
      wire [4:0] unread_now = unread[5*x +: 5];
      wire [3:0] head_now = head[4*x +: 4];
      wire [3:0] pointer_now = pointer[4*x +: 4];
      wire [4:0] count_up = count_now + 5'd1;
      wire [4:0] count_down = count_now - 5'd1;
      wire [4:0] unread_up = unread_now + 5'd1;
      wire [4:0] unread_down = unread_now - 5'd1;
      wire [4:0] count_move = (write_hit & ~accept) ? count_up : (accept & ~write_hit) ? count_down : count_now;
      wire [4:0] unread_move = (write_hit & ~read_hit) ? unread_up : (read_hit & ~write_hit) ? unread_down : unread_now;
      wire [3:0] head_move = accept ? head_now + 4'd1 : head_now;
      wire [3:0] pointer_move = read_hit ? pointer_now + 4'd1 : pointer_now;
      assign count_next[5*x +: 5] = count_move;
      assign unread_next[5*x +: 5] = rewind ? count_move : unread_move;
      assign head_next[4*x +: 4] = head_move;
      assign tail_next[4*x +: 4] = write_hit ? tail[4*x +: 4] + 4'd1 : tail[4*x +: 4];
      assign pointer_next[4*x +: 4] = rewind ? head_move : pointer_move;
      assign owner_next[3*x +: 3] = read_hit ? read_uplink : owner[3*x +: 3];
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (core_reset) begin
      head <= {4*QUEUES{1'b0}};
      tail <= {4*QUEUES{1'b0}};
      count <= {5*QUEUES{1'b0}};
      unread <= {5*QUEUES{1'b0}};
      pointer <= {4*QUEUES{1'b0}};
      owner <= {3*QUEUES{1'b0}};
    end else begin
      head <= head_next;
      tail <= tail_next;
      count <= count_next;
      unread <= unread_next;
      pointer <= pointer_next;
      owner <= owner_next;
    end
  end

  // credits per uplink and row
  wire [5*D*8-1:0] credit_next;

  generate
    for (u = 0; u < 8; u = u + 1) begin : uplink
      wire set = crd_valid[u] & (crd_bank[3*u +: 3] == BANK_NUMBER);
      localparam [2:0] SHIFT = BANK_NUMBER - u[2:0];
      wire take = read_start & read_indirect & (rd_shift == SHIFT);
      for (x = 0; x < D; x = x + 1) begin : row_credit
        wire [4:0] now = credit[5*(D*u+x) +: 5];
        wire [4:0] less = now - 5'd1;
        assign credit_next[5*(D*u+x) +: 5] = slot_start ? 5'd0 :
                                              set ? crd_grants[40*u + 5*x +: 5] :
                                              (take & (read_row == x)) ? less : now;
      end
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (core_reset) begin
      credit <= {5*D*8{1'b0}};
    end else begin
      credit <= credit_next;
    end
  end

  // queue status
  wire [QUEUES-1:0] queue_idle;
  wire [QUEUES-1:0] queue_filled;
  wire [QUEUES-1:0] queue_single;
  wire [8*QUEUES-1:0] readable;

  generate
    for (x = 0; x < QUEUES; x = x + 1) begin : status
      assign queue_idle[x] = count[5*x +: 5] == unread[5*x +: 5];
      assign queue_filled[x] = unread[5*x +: 5] != 5'd0;
      assign queue_single[x] = unread[5*x +: 5] == 5'd1;
      for (u = 0; u < 8; u = u + 1) begin : reader
        assign readable[8*x + u] = queue_filled[x] & (queue_idle[x] | (owner[3*x +: 3] == u));
      end
    end
  endgenerate

  // plan per shift
  wire [7:0]  plan_valid_next;
  wire [23:0] plan_row_next;
  wire [7:0]  plan_queue_next;
  wire [7:0]  plan_indirect_next;
  wire [31:0] plan_pointer_next;
  wire [7:0]  plan_single_next;
  wire [7:0]  plan_last_credit_next;
  wire [7:0]  direct_work;

  wire [3:0] relay_pointer = pointer[4*(2*neighbor_row+1) +: 4];
  wire [3:0] local_pointer = pointer[4*(2*neighbor_row) +: 4];
  wire       relay_single = queue_single[2*neighbor_row+1];
  wire       local_single = queue_single[2*neighbor_row];

  generate
    for (j = 0; j < 8; j = j + 1) begin : plan
      localparam [2:0] READER = BANK_NUMBER - j[2:0];
      wire [D-1:0] candidate;
      wire [D-1:0] last_credit;
      for (x = 0; x < D; x = x + 1) begin : row_credit
        wire [4:0] grant = credit[5*(D*READER+x) +: 5];
        assign candidate[x] = (grant != 5'd0) & readable[8*(2*x) + READER];
        assign last_credit[x] = grant == 5'd1;
      end

      // lowest row with a credit
      integer r;
      reg [2:0] lowest;
      always @(*) begin
        lowest = 3'd0;
        for (r = D - 1; r >= 0; r = r - 1) begin
          if (candidate[r]) begin
            lowest = r[2:0];
          end
        end
      end

      wire indirect_work = |candidate;
      wire relay_work = readable[8*(2*neighbor_row+1) + READER];
      wire local_work = readable[8*(2*neighbor_row) + READER];
      wire is_k = slot_shift == j;
      wire direct = is_k & (relay_work | local_work);
      wire relay = direct & relay_work;

      assign direct_work[j] = direct;
      assign plan_valid_next[j] = (direct | indirect_work) & ~window;
      assign plan_row_next[3*j +: 3] = direct ? neighbor_row : lowest;
      assign plan_queue_next[j] = relay;
      assign plan_indirect_next[j] = ~direct;
      assign plan_pointer_next[4*j +: 4] = relay ? relay_pointer : direct ? local_pointer : pointer[4*(2*lowest) +: 4];
      assign plan_single_next[j] = relay ? relay_single : direct ? local_single : queue_single[2*lowest];
      assign plan_last_credit_next[j] = ~direct & last_credit[lowest];
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      plan_valid <= 8'd0;
      hint_k <= 1'b0;
      hint_ind <= 8'd0;
    end else begin
      plan_valid <= plan_valid_next;
      hint_k <= |direct_work;
      for (i = 0; i < 8; i = i + 1) begin
        hint_ind[i] <= plan_valid_next[i] & plan_indirect_next[i];
      end
    end
  end

  always @(posedge clk) begin
    plan_row <= plan_row_next;
    plan_queue <= plan_queue_next;
    plan_indirect <= plan_indirect_next;
    plan_pointer <= plan_pointer_next;
    plan_single <= plan_single_next;
    plan_last_credit <= plan_last_credit_next;
  end

`ifndef SYNTHESIS
  // index assertions
  // The equivalence proof takes the reads past the ends of tail, count,
  // pointer, queue_single and readable as don't-cares, which holds only while
  // these stay in range. They are armed by the first edge in core reset.
  reg index_armed = 1'b0;
  longint index_writes = 0;
  longint index_cycles = 0;

  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      index_armed <= 1'b1;
    end

    if (index_armed && buffer_valid && !read_start) begin
      index_writes <= index_writes + 1;
      assert (write_index < QUEUES)
        else $error("bank %0d: write index %0d past %0d at the SRAM port", BANK, write_index, QUEUES - 1);
    end

    if (index_armed && !core_reset) begin
      index_cycles <= index_cycles + 1;
      assert (neighbor_row < D)
        else $error("bank %0d: neighbor row %0d past %0d", BANK, neighbor_row, D - 1);
    end
  end

  final $display("index checks: %m: %0d writes, %0d cycles", index_writes, index_cycles);
`endif

endmodule
