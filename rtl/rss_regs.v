module rss_regs (
  input             clk,
  input             core_reset,
  input             scan_en,

  input             creq_valid,
  input             creq_write,
  input      [11:2] creq_addr,
  input      [31:0] creq_wdata,
  output reg [31:0] creq_rdata,

  input       [2:0] slot_num,
  input       [2:0] slot_shift,
  input             slot_active,
  input             self_valid,
  input       [2:0] self_uplink,

  input       [3:0] evt_relay_drop,
  input       [3:0] evt_dest_drop,
  input       [3:0] evt_control_drop,
  input       [3:0] evt_missing,
  input             evt_enq,
  input       [1:0] evt_dlv,

  output reg        cfg_enable,
  output reg  [5:0] cfg_rack,
  output reg  [7:0] cfg_deadline,
  output reg  [4:0] cfg_cap,
  output reg  [7:0] cfg_uplink_off,
  output reg        irq_level
);

  localparam [11:2] CTRL = 10'h040;
  localparam [11:2] DEADLINE = 10'h041;
  localparam [11:2] CAP = 10'h042;
  localparam [11:2] IRQ_ENABLE = 10'h043;
  localparam [11:2] IRQ_STATUS = 10'h044;
  localparam [11:2] SLOT = 10'h045;
  localparam [11:2] UPLINK_OFF = 10'h046;
  localparam [11:2] CNT_RELAY_DROP = 10'h048;
  localparam [11:2] CNT_DEST = 10'h049;
  localparam [11:2] CNT_CONTROL = 10'h04A;
  localparam [11:2] CNT_MISSING = 10'h04B;
  localparam [11:2] CNT_ENQ = 10'h04C;
  localparam [11:2] CNT_DLV = 10'h04D;

  reg  [3:0] irq_enable;
  reg  [3:0] irq_status;
  reg [15:0] count_relay_drop;
  reg [15:0] count_dest;
  reg [15:0] count_control;
  reg [15:0] count_missing;
  reg [31:0] count_enq;
  reg [31:0] count_dlv;

  wire unused = &{1'b0, creq_wdata[31:14]};

  wire write = creq_valid & creq_write;
  wire read = creq_valid & ~creq_write;

  wire [3:0] events = {|evt_missing, |evt_control_drop, |evt_dest_drop, |evt_relay_drop};

  // register file clock
  wire gated_clk;

  rss_clock_gate register_gate (
    .clk       (clk),
    .enable    (core_reset | creq_valid | (|events)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // cap limited to 1..16 when written
  wire [4:0] cap_written = (creq_wdata[4:0] == 5'd0) ? 5'd1 : (creq_wdata[4:0] > 5'd16) ? 5'd16 : creq_wdata[4:0];

  // configuration
  always @(posedge gated_clk) begin
    if (core_reset) begin
      cfg_enable <= 1'b0;
      cfg_rack <= 6'd0;
      cfg_deadline <= 8'd24;
      cfg_cap <= 5'd2;
      irq_enable <= 4'd0;
    end else if (write) begin
      if (creq_addr == CTRL) begin
        cfg_enable <= creq_wdata[0];
        cfg_rack <= creq_wdata[13:8];
      end
      if (creq_addr == DEADLINE) begin
        cfg_deadline <= creq_wdata[7:0];
      end
      if (creq_addr == CAP) begin
        cfg_cap <= cap_written;
      end
      if (creq_addr == IRQ_ENABLE) begin
        irq_enable <= creq_wdata[3:0];
      end
    end
  end

  // uplinks out of service, on the free clock
  always @(posedge clk) begin
    if (core_reset) begin
      cfg_uplink_off <= 8'd0;
    end else if (write && (creq_addr == UPLINK_OFF)) begin
      cfg_uplink_off <= creq_wdata[7:0];
    end
  end

  // interrupt status, set wins over clear
  wire [3:0] status_clear = (write & (creq_addr == IRQ_STATUS)) ? creq_wdata[3:0] : 4'd0;

  always @(posedge gated_clk) begin
    if (core_reset) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= events | (irq_status & ~status_clear);
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // saturating counters, clear on read
  function [15:0] saturate;
    input [15:0] count;
    input  [3:0] increment;
    input        clear;
    reg   [16:0] sum;
    begin
      sum = (clear ? 17'd0 : {1'b0, count}) + {13'd0, increment};
      saturate = sum[16] ? 16'hFFFF : sum[15:0];
    end
  endfunction

  always @(posedge clk) begin
    if (core_reset) begin
      count_relay_drop <= 16'd0;
      count_dest <= 16'd0;
      count_control <= 16'd0;
      count_missing <= 16'd0;
      count_enq <= 32'd0;
      count_dlv <= 32'd0;
    end else begin
      count_relay_drop <= saturate(count_relay_drop, evt_relay_drop, read & (creq_addr == CNT_RELAY_DROP));
      count_dest <= saturate(count_dest, evt_dest_drop, read & (creq_addr == CNT_DEST));
      count_control <= saturate(count_control, evt_control_drop, read & (creq_addr == CNT_CONTROL));
      count_missing <= saturate(count_missing, evt_missing, read & (creq_addr == CNT_MISSING));
      count_enq <= count_enq + {31'd0, evt_enq};
      count_dlv <= count_dlv + {30'd0, evt_dlv};
    end
  end

  // read data
  always @(posedge gated_clk) begin
    if (core_reset) begin
      creq_rdata <= 32'd0;
    end else if (creq_valid) begin
      case (creq_addr)
        CTRL: creq_rdata <= {18'd0, cfg_rack, 7'd0, cfg_enable};
        DEADLINE: creq_rdata <= {24'd0, cfg_deadline};
        CAP: creq_rdata <= {27'd0, cfg_cap};
        IRQ_ENABLE: creq_rdata <= {28'd0, irq_enable};
        IRQ_STATUS: creq_rdata <= {28'd0, irq_status};
        SLOT: creq_rdata <= {13'd0, self_uplink, 3'd0, self_valid, 3'd0, slot_active, 1'b0, slot_shift, 1'b0, slot_num};
        UPLINK_OFF: creq_rdata <= {24'd0, cfg_uplink_off};
        CNT_RELAY_DROP: creq_rdata <= {16'd0, count_relay_drop};
        CNT_DEST: creq_rdata <= {16'd0, count_dest};
        CNT_CONTROL: creq_rdata <= {16'd0, count_control};
        CNT_MISSING: creq_rdata <= {16'd0, count_missing};
        CNT_ENQ: creq_rdata <= count_enq;
        CNT_DLV: creq_rdata <= count_dlv;
        default: creq_rdata <= 32'd0;
      endcase
    end
  end

endmodule
