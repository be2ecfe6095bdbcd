module rss_slot #(
  parameter RACKS = 64
) (
  input clk,
  input scan_en,
  input core_reset,

  input slot_pulse,
  input [2:0] slot_id,
  input cfg_enable,
  input [5:0] cfg_rack,
  input [7:0] cfg_uplink_off,

  output reg slot_start,
  output reg [2:0] slot_num,
  output reg [2:0] slot_prev,
  output reg [2:0] slot_next,
  output reg [2:0] slot_shift,
  output reg slot_active,
  output reg slot_epoch,
  output reg self_valid,
  output reg [2:0] self_uplink,
  output reg [7:0] connected,
  output reg [7:0] bank_off,
  output reg [RACKS/8-1:0] row_carry,
  output reg [47:0] neighbor,
  output reg [5:0] slot_rack,

  output reg pulse_tick,
  output reg [2:0] pulse_num,
  output reg [2:0] pulse_prev,
  output reg [2:0] pulse_next
);

  localparam D = RACKS / 8;
  localparam integer LAST = D - 1;
  localparam [2:0] LAST_SLOT = LAST[2:0];

  integer s;
  integer u;

  wire gated_clk;
  wire gate_enable;

  rss_clock_gate clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // port registers
  reg pulse_seen;
  reg [2:0] pulse_id;

  always @(posedge clk) begin
    if (core_reset) begin
      pulse_seen <= 1'b0;
    end else begin
      pulse_seen <= slot_pulse;
    end
  end

  always @(posedge clk) begin
    pulse_id <= slot_id;
  end

  // per slot tables, rebuilt after reset and whenever the rack number changes
  reg [5:0] rack_first;
  reg [5:0] rack_table;
  reg first_valid;
  reg table_valid;
  reg [5:0] offset [0:7];
  reg [2:0] table_shift [0:7];
  reg [2:0] table_row [0:7];
  reg [7:0] table_self_valid;
  reg [2:0] table_self_uplink [0:7];

  reg [6:0] difference;
  reg [5:0] next_offset [0:7];
  reg [2:0] rack_bank;
  reg [2:0] rack_row;
  reg [2:0] next_shift [0:7];
  reg [2:0] next_row [0:7];

  function [2:0] divide;
    input [5:0] value;
    integer k;
    begin
      divide = 3'd0;
      for (k = 1; k < 8; k = k + 1) begin
        if ({26'd0, value} >= k * D) begin
          divide = divide + 3'd1;
        end
      end
    end
  endfunction

  function [2:0] modulo;
    input [5:0] value;
    reg [2:0] bank;
    integer k;
    begin
      bank = divide(value);
      modulo = value[2:0];
      for (k = 0; k < 8; k = k + 1) begin
        if (bank == k[2:0]) begin
          modulo = value[2:0] - k[2:0] * D[2:0];
        end
      end
    end
  endfunction

  always @* begin
    for (s = 0; s < 8; s = s + 1) begin
      difference = s[6:0] + RACKS[6:0] - {1'b0, cfg_rack};
      if (difference >= RACKS[6:0]) begin
        difference = difference - RACKS[6:0];
      end
      next_offset[s] = difference[5:0];
    end
    rack_bank = divide(rack_first);
    rack_row = modulo(rack_first);
    for (s = 0; s < 8; s = s + 1) begin
      next_shift[s] = divide(offset[s]);
      next_row[s] = modulo(offset[s]);
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      rack_first <= 6'd0;
      rack_table <= 6'd0;
      first_valid <= 1'b0;
      table_valid <= 1'b0;
      table_self_valid <= 8'd0;
      for (s = 0; s < 8; s = s + 1) begin
        offset[s] <= 6'd0;
        table_shift[s] <= 3'd0;
        table_row[s] <= 3'd0;
        table_self_uplink[s] <= 3'd0;
      end
    end else begin
      rack_first <= cfg_rack;
      rack_table <= rack_first;
      first_valid <= 1'b1;
      table_valid <= first_valid;
      for (s = 0; s < 8; s = s + 1) begin
        offset[s] <= next_offset[s];
        table_shift[s] <= next_shift[s];
        table_row[s] <= next_row[s];
        table_self_valid[s] <= next_row[s] == rack_row;
        table_self_uplink[s] <= rack_bank - next_shift[s];
      end
    end
  end

  // banks behind uplinks out of service
  // This rack meets bank b, row r on uplink b + bank + 1 when r + row reaches
  // D, and on uplink b + bank otherwise, where bank and row split the rack
  // number. The grant engine reads both per slot from these registers.
  wire [2:0] table_bank = divide(rack_table);
  wire [2:0] table_row_of_rack = modulo(rack_table);
  reg [2:0] bank_uplink;
  reg [7:0] bank_off_next;
  reg [D-1:0] row_carry_next;

  always @* begin
    for (u = 0; u < 8; u = u + 1) begin
      bank_uplink = u[2:0] + table_bank;
      bank_off_next[u] = cfg_uplink_off[bank_uplink];
    end
    for (u = 0; u < D; u = u + 1) begin
      row_carry_next[u] = ({29'd0, table_row_of_rack} + u) >= D;
    end
  end

  // slot change
  wire begin_slot = pulse_seen && (cfg_enable || slot_active);
  wire [2:0] shift = table_shift[pulse_id];
  wire [2:0] row = table_row[pulse_id];
  wire self_hit = table_self_valid[pulse_id] && cfg_enable;
  wire [2:0] self_index = table_self_uplink[pulse_id];
  reg [2:0] bank_of_uplink;
  reg [47:0] neighbor_next;

  function [5:0] rack_at;
    input [2:0] bank;
    input [2:0] bank_row;
    reg [5:0] base;
    integer k;
    begin
      base = 6'd0;
      for (k = 0; k < 8; k = k + 1) begin
        if (bank == k[2:0]) begin
          base = k[5:0] * D[5:0];
        end
      end
      rack_at = base + {3'd0, bank_row};
    end
  endfunction

  always @* begin
    for (u = 0; u < 8; u = u + 1) begin
      bank_of_uplink = u[2:0] + shift;
      neighbor_next[6*u +: 6] = rack_at(bank_of_uplink, row);
    end
  end

  always @(posedge gated_clk) begin
    if (core_reset) begin
      slot_start <= 1'b0;
      slot_num <= 3'd0;
      slot_prev <= 3'd0;
      slot_next <= 3'd0;
      slot_shift <= 3'd0;
      slot_active <= 1'b0;
      slot_epoch <= 1'b0;
      self_valid <= 1'b0;
      self_uplink <= 3'd0;
      connected <= 8'd0;
      bank_off <= 8'd0;
      row_carry <= {D{1'b0}};
      neighbor <= 48'd0;
      slot_rack <= 6'd0;
    end else begin
      slot_start <= begin_slot;
      if (begin_slot) begin
        slot_num <= pulse_id;
        slot_prev <= (pulse_id == 3'd0) ? LAST_SLOT : pulse_id - 3'd1;
        slot_next <= (pulse_id == LAST_SLOT) ? 3'd0 : pulse_id + 3'd1;
        slot_shift <= shift;
        slot_active <= cfg_enable;
        slot_epoch <= !slot_epoch;
        self_valid <= self_hit;
        self_uplink <= self_index;
        for (u = 0; u < 8; u = u + 1) begin
          connected[u] <= cfg_enable && !(self_hit && (self_index == u[2:0])) && !cfg_uplink_off[u];
        end
        bank_off <= bank_off_next;
        row_carry <= row_carry_next;
        neighbor <= neighbor_next;
        slot_rack <= rack_table;
      end
    end
  end

  // latest pulse, also one that starts no slot
  // The uplinks age their kept control words by these, so that a word kept
  // while no slot runs ends with the slot that it was sent for.
  always @(posedge gated_clk) begin
    if (core_reset) begin
      pulse_tick <= 1'b0;
      pulse_num <= 3'd0;
      pulse_prev <= 3'd0;
      pulse_next <= 3'd0;
    end else begin
      pulse_tick <= pulse_seen;
      if (pulse_seen) begin
        pulse_num <= pulse_id;
        pulse_prev <= (pulse_id == 3'd0) ? LAST_SLOT : pulse_id - 3'd1;
        pulse_next <= (pulse_id == LAST_SLOT) ? 3'd0 : pulse_id + 3'd1;
      end
    end
  end

  // tables follow the rack two cycles late, and are empty after reset
  wire table_stale = !table_valid || (cfg_rack != rack_first) || (rack_first != rack_table);

  assign gate_enable = core_reset || pulse_seen || pulse_tick || table_stale;

endmodule
