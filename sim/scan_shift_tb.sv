`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 3.333;
  localparam int MARGIN = 64;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    return result;
  endfunction

  localparam int SHIFTS = longest() + MARGIN;

  logic clk = 1'b1;
  logic hclk = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // shift mode, every functional input idle
  rss dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .slot_pulse  (1'b0),
    .slot_id     (3'd0),
    .up_rx_valid (8'd0),
    .up_rx_ready (),
    .up_rx_data  (384'd0),
    .up_tx_valid (),
    .up_tx_ready (8'd0),
    .up_tx_data  (),
    .enq_valid   (1'b0),
    .enq_ready   (),
    .enq_dest    (6'd0),
    .enq_desc    (34'd0),
    .enq_full    (),
    .dlv_valid   (),
    .dlv_ready   (2'd0),
    .dlv_desc    (),
    .dlv_uplink  (),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hreadyout   (),
    .hresp       (),
    .hrdata      (),
    .irq         (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // every clock gate closed but for its test enable
  // The functional enables follow the shifted data, and a high or unknown one
  // clocks the flops behind a gate whose SE has lost scan_en, so they are
  // forced low on every gate of the netlist.
  initial begin
    `include "scan_gates.svh"
  end

  // stimulus and capture
  // Every chain is sampled and driven on the falling edge of its own clock,
  // so a bit driven at shift k reaches scan_out at shift k + length.
  bit   sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  int   shifts [CHAINS];
  bit   done [2];

  task automatic shift(bit on_hclk);
    bit busy = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_HCLK[chain] != on_hclk || shifts[chain] >= CHAIN_LENGTH[chain] + MARGIN) continue;
      busy = 1'b1;
      seen[chain][shifts[chain]] = scan_out[chain];
      sent[chain][shifts[chain]] = 1'($urandom);
      scan_in[chain] = sent[chain][shifts[chain]];
      shifts[chain]++;
    end
    if (!busy) done[on_hclk] = 1'b1;
  endtask

  always @(negedge clk) shift(1'b0);
  always @(negedge hclk) shift(1'b1);

  // The found length is the first delay at which the output repeats the input,
  // true or inverted, over every later shift.
  function automatic bit repeats(int chain, int delay, bit invert);
    for (int index = delay; index < shifts[chain]; index++)
      if (seen[chain][index] !== (sent[chain][index - delay] ^ invert)) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    automatic int failures = 0;
    scan_in = '0;
    wait (done[0] && done[1]);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic bit invert = length % 2;
      automatic int found = -1;
      automatic bit found_invert = 1'b0;
      automatic int unknown = 0;
      automatic bit pass;
      for (int index = length; index < shifts[chain]; index++)
        if ($isunknown(seen[chain][index])) unknown++;
      for (int delay = 1; delay <= shifts[chain] - MARGIN / 2 && found < 0; delay++)
        for (int polarity = 0; polarity < 2 && found < 0; polarity++)
          if (repeats(chain, delay, 1'(polarity))) begin
            found = delay;
            found_invert = 1'(polarity);
          end
      pass = found == length && found_invert == invert && unknown == 0;
      if (!pass) failures++;
      $display("chain %0d %s: length found %s, expected %0d %s, %0d unknown after flush: %s",
               chain, CHAIN_ON_HCLK[chain] ? "hclk" : "clk",
               found < 0 ? "none" : $sformatf("%0d %s", found, found_invert ? "inverted" : "true"),
               length, invert ? "inverted" : "true", unknown, pass ? "pass" : "FAIL");
    end

    if (failures == 0) $display("SCAN SHIFT PASS: %0d chains, %0d clock gates on their test enable", CHAINS, GATES);
    else $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
