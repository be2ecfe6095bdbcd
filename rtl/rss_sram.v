module rss_sram (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [33:0] write_data,
  output [33:0] read_data
);

  fakeram7_256x34 memory (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
