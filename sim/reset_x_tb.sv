`timescale 1ns/1ps

module reset_x_tb;

  localparam int RACKS = 48;
  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 3.333;
  localparam int RESET_CYCLES = 24;
  localparam int SLOTS = 16;
  localparam int SLOT_CYCLES = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  logic              rst_n = 1'b0;
  logic              slot_pulse = 1'b0;
  logic [2:0]        slot_id = 3'd0;
  wire  [7:0]        up_rx_ready;
  wire  [7:0]        up_tx_valid;
  wire  [383:0]      up_tx_data;
  wire               enq_ready;
  wire  [RACKS-1:0]  enq_full;
  wire  [1:0]        dlv_valid;
  wire  [67:0]       dlv_desc;
  wire  [5:0]        dlv_uplink;
  logic              hresetn = 1'b0;
  logic              hsel = 1'b0;
  logic [11:0]       haddr = 12'd0;
  logic [1:0]        htrans = 2'b00;
  logic              hwrite = 1'b0;
  logic [31:0]       hwdata = 32'd0;
  wire               hreadyout;
  wire               hresp;
  wire  [31:0]       hrdata;
  wire               irq;
  wire  [8:0]        scan_out;

  // Inputs other than the resets are idle from time 0, and every register
  // starts unknown. The uplink and delivery sides always accept.
  rss dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_pulse  (slot_pulse),
    .slot_id     (slot_id),
    .up_rx_valid (8'd0),
    .up_rx_ready (up_rx_ready),
    .up_rx_data  (384'd0),
    .up_tx_valid (up_tx_valid),
    .up_tx_ready (8'hFF),
    .up_tx_data  (up_tx_data),
    .enq_valid   (1'b0),
    .enq_ready   (enq_ready),
    .enq_dest    (6'd0),
    .enq_desc    (34'd0),
    .enq_full    (enq_full),
    .dlv_valid   (dlv_valid),
    .dlv_ready   (2'b11),
    .dlv_desc    (dlv_desc),
    .dlv_uplink  (dlv_uplink),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (3'd2),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // reset pipes start asserted
  // The pipes hold x until their first edges, and in those edges the RTL takes
  // the else branch of if (reset), which can write a known value into a
  // register that has lost its reset where the gates would keep x. Preset to
  // 1, they give every register its reset from the first edge on.
  initial begin
    force dut.core_reset_pipe.pipe = '1;
    force dut.fabric_reset_pipe.pipe = '1;
    #(CLK_PERIOD / 4);
    release dut.core_reset_pipe.pipe;
    release dut.fabric_reset_pipe.pipe;
  end

  // unknown counts per output
  typedef enum int {
    UP_RX_READY, UP_TX_VALID, ENQ_READY, ENQ_FULL, DLV_VALID,
    HREADYOUT, HRESP, IRQ, UP_TX_DATA, DLV_DATA, HRDATA, OUTPUTS
  } output_t;

  string names [OUTPUTS] = '{"up_rx_ready", "up_tx_valid", "enq_ready", "enq_full", "dlv_valid",
                             "hreadyout", "hresp", "irq", "up_tx_data with up_tx_valid",
                             "dlv_desc, dlv_uplink with dlv_valid", "hrdata of an OKAY read"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  int stalled = 0;
  bit core_checks = 1'b0;
  bit fabric_checks = 1'b0;

  function automatic void sample(output_t index, bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  // Outputs are sampled on the falling edge of their clock, half a cycle
  // after they change.
  always @(negedge clk) begin
    if (core_checks) begin
      sample(UP_RX_READY, $isunknown(up_rx_ready));
      sample(UP_TX_VALID, $isunknown(up_tx_valid));
      sample(ENQ_READY, $isunknown(enq_ready));
      sample(ENQ_FULL, $isunknown(enq_full));
      sample(DLV_VALID, $isunknown(dlv_valid));
      for (int u = 0; u < 8; u++)
        if (up_tx_valid[u] === 1'b1) sample(UP_TX_DATA, $isunknown(up_tx_data[48*u +: 48]));
      for (int l = 0; l < 2; l++)
        if (dlv_valid[l] === 1'b1) sample(DLV_DATA, $isunknown({dlv_desc[34*l +: 34], dlv_uplink[3*l +: 3]}));
    end
  end

  always @(negedge hclk) begin
    if (fabric_checks) begin
      sample(HREADYOUT, $isunknown(hreadyout));
      sample(HRESP, $isunknown(hresp));
      sample(IRQ, $isunknown(irq));
    end
  end

  // AHB master
  // The transfer is presented on a falling edge while hreadyout is high, so the
  // block takes it on the next rising edge. After one access has stalled the
  // bus is left idle.
  task automatic ahb(bit write, logic [11:0] address, logic [31:0] data, output bit okay);
    int waited = 0;
    okay = 1'b0;
    if (stalled != 0) return;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waited < 64) begin
      @(negedge hclk);
      waited++;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1 && waited < 64) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= 64) begin
      $display("AHB access to 0x%03h did not complete: FAIL", address);
      stalled++;
      return;
    end
    okay = hresp === 1'b0;
    if (!write && okay) sample(HRDATA, $isunknown(hrdata));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    bit okay = 1'b0;
    for (int attempt = 0; attempt < 4 && !okay; attempt++) ahb(1'b1, address, data, okay);
    if (!okay) $display("AHB write to 0x%03h had no OKAY response", address);
  endtask

  task automatic register_read(logic [11:0] address);
    bit okay;
    ahb(1'b0, address, 32'd0, okay);
  endtask

  // ID, XSTATUS, CTRL, DEADLINE, CAP, IRQ_STATUS, SLOT, CNT_CONTROL, CNT_MISSING
  logic [11:0] addresses [] = '{12'h000, 12'h004, 12'h100, 12'h104, 12'h108, 12'h110, 12'h114, 12'h128, 12'h12C};

  initial begin
    automatic int failures = 0;

    // reset from an unknown state
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checks = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_checks = 1'b1;
    repeat (40) @(negedge hclk);

    // enabled slots with idle neighbors
    register_read(12'h000);
    register_write(12'h100, (32'd5 << 8) | 32'd1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      @(negedge clk);
      slot_pulse = 1'b1;
      slot_id = 3'(slot % (RACKS / 8));
      @(negedge clk);
      slot_pulse = 1'b0;
      repeat (SLOT_CYCLES - 1) @(negedge clk);
    end
    foreach (addresses[index]) register_read(addresses[index]);
    repeat (8) @(negedge hclk);

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s: %0d samples, %0d unknown%s", names[index], samples[index], unknown[index],
               unknown[index] ? $sformatf(" from %0.3f ns: FAIL", first_unknown[index]) : "");
      if (unknown[index] != 0 || (samples[index] == 0 && index <= IRQ)) failures++;
    end
    failures += stalled;
    if (failures == 0) $display("RESET X PASS");
    else $error("RESET X FAIL: %0d failures after reset", failures);
    $finish;
  end

endmodule
