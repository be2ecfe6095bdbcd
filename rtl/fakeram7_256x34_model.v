module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] words [0:255];

  // a write replaces the word, and a read in the same cycle sees the old one
  always @(posedge clk) begin
    if (ce_in & we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // the output register is unknown after a cycle without access
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
