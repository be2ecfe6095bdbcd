// Next-state logic that the uplink out-of-service change adds to the routed
// release 1.0 netlist. Its inputs are nets of that netlist: register outputs
// are QN pins (inverted), and the *_d inputs are the D nets of release 1.0
// registers, whose logic is kept and extended here.
module rss_uplink_off_logic (
  input        valid,
  input        write_n,
  input  [9:0] addr_n,
  input  [7:0] wdata_n,
  input        regs_reset_n,
  input  [7:0] off_n,
  input  [7:0] rdata_d,
  output [7:0] off_d,
  output [7:0] rdata_next,

  input        pulse_n,
  input        enable_n,
  input        active_n,
  input        slot_reset_n,
  input  [5:0] rack_table_n,
  input  [7:0] connected_d,
  input  [7:0] bank_off_n,
  input  [5:0] row_carry_n,
  output [7:0] connected_next,
  output [7:0] bank_off_d,
  output [5:0] row_carry_d,

  input        s3_valid_n,
  input  [2:0] s3_bank_n,
  input  [5:0] used4_d,
  output [5:0] used4_next,

  input        fabric_reset_n,
  input        hsel,
  input        hready,
  input        htrans_1,
  input        hwrite,
  input  [9:0] haddr_word,
  input  [2:0] state_n,
  input        hreadyout_n,
  input [31:0] hrdata_n,
  input  [2:0] state_d,
  input        hreadyout_d,
  input [31:0] hrdata_d,
  output [2:0] state_next,
  output       hreadyout_next,
  output [31:0] hrdata_next
);

  localparam D = 6;
  localparam [9:0] UPLINK_OFF = 10'h046;

  // register access
  wire access = valid && (~addr_n == UPLINK_OFF);
  wire write = access && !write_n;

  assign off_d = regs_reset_n ? (write ? ~wdata_n : ~off_n) : 8'd0;
  assign rdata_next = rdata_d | ({8{access}} & ~off_n);

  // slot start
  wire begin_slot = !pulse_n && (!enable_n || !active_n);

  assign connected_next = connected_d & ~({8{begin_slot}} & ~off_n);

  // banks and rows behind uplinks out of service
  wire [5:0] rack = ~rack_table_n;
  wire [2:0] rack_bank = (rack >= 6'd42) ? 3'd7 :
                         (rack >= 6'd36) ? 3'd6 :
                         (rack >= 6'd30) ? 3'd5 :
                         (rack >= 6'd24) ? 3'd4 :
                         (rack >= 6'd18) ? 3'd3 :
                         (rack >= 6'd12) ? 3'd2 :
                         (rack >= 6'd6) ? 3'd1 : 3'd0;
  wire [2:0] rack_row = rack[2:0] - rack_bank * D[2:0];
  wire [7:0] off = ~off_n;
  wire [7:0] bank_off = ~bank_off_n;
  wire [5:0] row_carry = ~row_carry_n;
  wire [7:0] bank_off_new;
  wire [5:0] row_carry_new;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : bank
      wire [2:0] uplink = index + rack_bank;
      assign bank_off_new[index] = off[uplink];
    end
    for (index = 0; index < D; index = index + 1) begin : row
      assign row_carry_new[index] = ({1'b0, rack_row} + index) >= D;
    end
  endgenerate

  assign bank_off_d = slot_reset_n ? (begin_slot ? bank_off_new : bank_off) : 8'd0;
  assign row_carry_d = slot_reset_n ? (begin_slot ? row_carry_new : row_carry) : 6'd0;

  // grants for racks met only through an uplink out of service
  wire [2:0] bank_index = ~s3_bank_n;
  wire off_here = bank_off[bank_index];
  wire off_next = bank_off[bank_index + 3'd1];

  generate
    for (index = 0; index < D; index = index + 1) begin : blocked
      assign used4_next[index] = used4_d[index] | (!s3_valid_n && (row_carry[index] ? off_next : off_here));
    end
  endgenerate

  // bus slave: 0x118 joins the core register map
  // A transfer to it starts a core access as for any core register, and a
  // read keeps the read data register for the answer from the core.
  wire [2:0] state = ~state_n;
  wire idle_or_error = (state == 3'd0) || ((state == 3'd5) && !hreadyout_n);
  wire transfer = hsel && hready && htrans_1 && idle_or_error;
  wire uplink_off_transfer = fabric_reset_n && transfer && (haddr_word == UPLINK_OFF);

  assign state_next = uplink_off_transfer ? 3'd1 : state_d;
  assign hreadyout_next = uplink_off_transfer ? 1'b0 : hreadyout_d;
  assign hrdata_next = hrdata_d | ({32{uplink_off_transfer && !hwrite}} & ~hrdata_n);

endmodule
