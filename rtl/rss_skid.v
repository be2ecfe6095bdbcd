module rss_skid #(
  parameter WIDTH = 8,
  parameter READY_IN_RESET = 1'b0
) (
  input              clk,
  input              reset,
  input              in_valid,
  output reg         in_ready,
  input  [WIDTH-1:0] in_data,
  output reg         out_valid,
  input              out_ready,
  output reg [WIDTH-1:0] out_data
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  wire push = in_valid & in_ready;
  wire load = ~out_valid | out_ready;

  // output entry
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= spare_valid | push;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (push) begin
        out_data <= in_data;
      end
    end
  end

  // spare entry
  wire spare_fill = push & (spare_valid | ~load);

  always @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (spare_fill) begin
      spare_valid <= 1'b1;
    end else if (load) begin
      spare_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (spare_fill) begin
      spare_data <= in_data;
    end
  end

  // ready follows the spare entry
  always @(posedge clk) begin
    if (reset) begin
      in_ready <= READY_IN_RESET;
    end else begin
      in_ready <= ~(spare_fill | (spare_valid & ~load));
    end
  end

endmodule
