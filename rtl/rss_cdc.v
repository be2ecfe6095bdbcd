module rss_cdc (
  input         hclk,
  input         fabric_reset,
  input         fabric_start,
  input         fabric_write,
  input  [11:2] fabric_addr,
  input  [31:0] fabric_wdata,
  output        fabric_idle,
  output        fabric_done,
  output        fabric_flag,
  output [31:0] fabric_rdata,
  output        fabric_irq,

  input         clk,
  input         core_reset,
  output        creq_valid,
  output        creq_write,
  output [11:2] creq_addr,
  output [31:0] creq_wdata,
  input  [31:0] creq_rdata,
  input         irq_level
);

  // fabric half

  reg        request;
  reg        request_write;
  reg [11:2] request_addr;
  reg [31:0] request_wdata;
  reg        flag_ack;
  reg  [2:0] quiet;

  wire acknowledge_sync;
  wire flag_sync;

  // core registers seen from hclk
  reg        acknowledge;
  reg        flag;
  reg [31:0] response;

  // core levels into hclk
  rss_sync acknowledge_synchroniser (
    .clk      (hclk),
    .reset    (fabric_reset),
    .in_async (acknowledge),
    .out_sync (acknowledge_sync)
  );

  rss_sync flag_synchroniser (
    .clk      (hclk),
    .reset    (fabric_reset),
    .in_async (flag),
    .out_sync (flag_sync)
  );

  rss_sync irq_synchroniser (
    .clk      (hclk),
    .reset    (fabric_reset),
    .in_async (irq_level),
    .out_sync (fabric_irq)
  );

  // The request and its payload stay out of the fabric reset, so a request
  // that the core may already have seen runs to the end of its handshake with
  // the address and data it started with. The core reset flag drops it,
  // which also clears it after power-up.
  always @(posedge hclk) begin
    if (fabric_start) begin
      request <= 1'b1;
    end else if (acknowledge_sync | flag_sync) begin
      request <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (fabric_start) begin
      request_write <= fabric_write;
      request_addr <= fabric_addr;
      request_wdata <= fabric_wdata;
    end
  end

  always @(posedge hclk) begin
    if (fabric_reset) begin
      flag_ack <= 1'b0;
    end else begin
      flag_ack <= flag_sync;
    end
  end

  // No request starts during the quiet count. After a fabric reset the
  // synchronisers show the core's levels again only after two cycles. After
  // a request dropped for the reset flag, an acknowledge can still be on its
  // way: the core may take the request up to four clk cycles after it fell,
  // and the acknowledge then needs up to three hclk cycles to arrive.
  always @(posedge hclk) begin
    if (fabric_reset) begin
      quiet <= 3'd7;
    end else if (request & flag_sync & ~acknowledge_sync) begin
      quiet <= 3'd7;
    end else if (quiet != 3'd0) begin
      quiet <= quiet - 3'd1;
    end
  end

  assign fabric_idle = ~request & ~acknowledge_sync & (quiet == 3'd0);
  assign fabric_done = request & acknowledge_sync;
  assign fabric_flag = flag_sync;
  assign fabric_rdata = response;

  // core half

  wire request_sync;
  wire flag_ack_sync;

  reg       armed;
  reg       taken;
  reg       pending;
  reg       fresh;
  reg [1:0] settle;

  rss_sync request_synchroniser (
    .clk      (clk),
    .reset    (core_reset),
    .in_async (request),
    .out_sync (request_sync)
  );

  rss_sync flag_ack_synchroniser (
    .clk      (clk),
    .reset    (core_reset),
    .in_async (flag_ack),
    .out_sync (flag_ack_sync)
  );

  // synchroniser outputs valid again after the reset
  always @(posedge clk) begin
    if (core_reset) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // no request is taken until the fabric side has seen the reset flag
  assign creq_valid = armed & ~pending & request_sync & ~taken & ~acknowledge & ~core_reset;
  assign creq_write = request_write;
  assign creq_addr = request_addr;
  assign creq_wdata = request_wdata;

  // request handshake
  always @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if ((settle == 2'd0) & ~request_sync) begin
        armed <= 1'b1;
      end
      taken <= creq_valid;
      if (taken) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The response stays out of the core reset, because the fabric side may
  // still take an acknowledge that was given just before the reset.
  always @(posedge clk) begin
    if (taken) begin
      response <= creq_rdata;
    end
  end

  // An acknowledge that is high when the reset ends may belong to the flag of
  // an earlier reset. The flag is then withdrawn until the acknowledge falls
  // and raised again, so that every reset is seen on the fabric side.
  always @(posedge clk) begin
    if (core_reset) begin
      pending <= 1'b1;
      fresh <= 1'b0;
      flag <= 1'b1;
    end else begin
      if ((settle == 2'd0) & ~flag_ack_sync) begin
        fresh <= 1'b1;
      end
      if (flag & fresh & flag_ack_sync & armed) begin
        pending <= 1'b0;
      end
      flag <= pending & ~((settle == 2'd0) & ~fresh & flag_ack_sync);
    end
  end

endmodule
