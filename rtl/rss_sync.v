module rss_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              reset,
  input  [WIDTH-1:0] in_async,
  output [WIDTH-1:0] out_sync
);

  reg [WIDTH-1:0] first;
  reg [WIDTH-1:0] second;

  always @(posedge clk) begin
    if (reset) begin
      first <= {WIDTH{1'b0}};
      second <= {WIDTH{1'b0}};
    end else begin
      first <= in_async;
      second <= first;
    end
  end

  assign out_sync = second;

endmodule
