`timescale 1ns/1ps

// A second top beside rss_tb that writes every transfer at the block's ports,
// one line a cycle from the first cycle out of reset, to the file that
// +port_trace= names. Only words that pass a port are written, so traces of
// the RTL, of its flattened form and of different simulators can be compared
// byte for byte.
module rss_port_trace;
  import rss_tb_pkg::*;

  int file = 0;

  initial begin
    string path;
    if ($value$plusargs("port_trace=%s", path)) file = $fopen(path, "w");
  end

  always @(posedge rss_tb.tick_observe) begin
    logic [383:0] rx_words;
    logic [383:0] tx_words;
    logic [39:0] enq_word;
    logic [67:0] dlv_words;
    logic [32:0] ahb_word;
    if (file != 0 && rss_tb.rst_n === 1'b1) begin
      for (int u = 0; u < UPLINKS; u++) begin
        rx_words[48*u +: 48] = (rss_tb.up_rx_valid[u] && rss_tb.up_rx_ready[u]) ? rss_tb.up_rx_data[48*u +: 48] : 48'h0;
        tx_words[48*u +: 48] = (rss_tb.up_tx_valid[u] && rss_tb.up_tx_ready[u]) ? rss_tb.up_tx_data[48*u +: 48] : 48'h0;
      end
      enq_word = (rss_tb.enq_valid && rss_tb.enq_ready) ? {rss_tb.enq_dest, rss_tb.enq_desc} : 40'h0;
      dlv_words[67:34] = (rss_tb.dlv_valid[1] && rss_tb.dlv_ready[1]) ? rss_tb.dlv_desc[67:34] : 34'h0;
      dlv_words[33:0] = (rss_tb.dlv_valid[0] && rss_tb.dlv_ready[0]) ? rss_tb.dlv_desc[33:0] : 34'h0;
      ahb_word = rss_tb.hreadyout ? {rss_tb.hresp, rss_tb.hrdata} : 33'h0;
      $fwrite(file, "%0d %b %h %h %h %h %h %b %h %b %b\n", rss_tb.cycle, rss_tb.slot_pulse, rx_words, tx_words,
              enq_word, rss_tb.enq_full, dlv_words, rss_tb.enq_ready, ahb_word, rss_tb.irq, rss_tb.up_rx_ready);
    end
  end

endmodule
