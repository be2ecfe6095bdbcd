module rss_ahb (
  input             hclk,
  input             fabric_reset,
  input             hsel,
  input      [11:0] haddr,
  input       [1:0] htrans,
  input             hwrite,
  input       [2:0] hsize,
  input      [31:0] hwdata,
  input             hready,
  output reg        hreadyout,
  output reg        hresp,
  output reg [31:0] hrdata,
  output reg        irq,

  output            fabric_start,
  output            fabric_write,
  output     [11:2] fabric_addr,
  output     [31:0] fabric_wdata,
  input             fabric_idle,
  input             fabric_done,
  input             fabric_flag,
  input      [31:0] fabric_rdata,
  input             fabric_irq
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] CAPTURE = 3'd1;
  localparam [2:0] HOLD = 3'd2;
  localparam [2:0] LAUNCH = 3'd3;
  localparam [2:0] WAIT = 3'd4;
  localparam [2:0] ERROR = 3'd5;

  localparam [31:0] IDENTITY = 32'h5253_5301;

  reg  [2:0] state;
  reg        access_write;
  reg [11:2] access_addr;
  reg [31:0] access_wdata;
  reg        core_reset_seen;

  // every size acts on the whole word
  wire unused = &{1'b0, hsize, haddr[1:0], htrans[0]};

  wire transfer = hsel & hready & htrans[1] & ((state == IDLE) | ((state == ERROR) & hreadyout));

  // core register map
  wire core_hit = (haddr[11:6] == 6'b0001_00) & ((haddr[5:2] <= 4'd6) | (haddr[5:2] >= 4'd8) & (haddr[5:2] <= 4'd13));

  wire id_read = transfer & ~hwrite & (haddr[11:2] == 10'h000);
  wire status_read = transfer & ~hwrite & (haddr[11:2] == 10'h001);

  assign fabric_start = (state == LAUNCH) & ~fabric_flag & fabric_idle & ~fabric_reset;
  assign fabric_write = access_write;
  assign fabric_addr = access_addr;
  assign fabric_wdata = access_wdata;

  // transfer state and response
  always @(posedge hclk) begin
    if (fabric_reset) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        // The fabric reset comes through its port register, one stage, so
        // the bus master can be reset a cycle before this block. The write data
        // is taken in the first data phase cycle and the request starts two
        // cycles later, so a transfer whose master was reset never reaches
        // the core.
        CAPTURE: begin
          state <= HOLD;
        end
        HOLD: begin
          state <= LAUNCH;
        end
        LAUNCH, WAIT: begin
          if (fabric_flag) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (fabric_start) begin
            state <= WAIT;
          end else if ((state == WAIT) & fabric_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          if (~hreadyout) begin
            hreadyout <= 1'b1;
          end else begin
            hresp <= 1'b0;
            if (transfer & core_hit) begin
              state <= CAPTURE;
              hreadyout <= 1'b0;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          hresp <= 1'b0;
          if (transfer & core_hit) begin
            state <= CAPTURE;
            hreadyout <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge hclk) begin
    if (transfer) begin
      access_write <= hwrite;
      access_addr <= haddr[11:2];
    end
  end

  always @(posedge hclk) begin
    if (state == CAPTURE) begin
      access_wdata <= hwdata;
    end
  end

  // read data
  always @(posedge hclk) begin
    if (fabric_reset) begin
      hrdata <= 32'd0;
    end else if (id_read) begin
      hrdata <= IDENTITY;
    end else if (status_read) begin
      hrdata <= {31'd0, core_reset_seen};
    end else if (transfer & ~hwrite & ~core_hit) begin
      hrdata <= 32'd0;
    end else if ((state == WAIT) & fabric_done & ~fabric_flag & ~access_write) begin
      hrdata <= fabric_rdata;
    end
  end

  // XSTATUS, clear on read
  always @(posedge hclk) begin
    if (fabric_reset) begin
      core_reset_seen <= 1'b0;
    end else if (fabric_flag) begin
      core_reset_seen <= 1'b1;
    end else if (status_read) begin
      core_reset_seen <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (fabric_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= fabric_irq;
    end
  end

endmodule
