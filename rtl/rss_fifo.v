module rss_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter COUNT_BITS = 3
) (
  input clk,
  input reset,
  input flush,
  input push,
  input [WIDTH-1:0] push_data,
  input pop,
  output out_valid,
  output [WIDTH-1:0] out_data,
  output reg [COUNT_BITS-1:0] count
);

  // collapsing queue: entry 0 is the head, so the output leaves a flop
  reg [WIDTH-1:0] entry [0:DEPTH-1];

  wire do_pop = pop && (count != {COUNT_BITS{1'b0}});
  wire do_push = push && ((count != DEPTH[COUNT_BITS-1:0]) || do_pop);
  wire [COUNT_BITS-1:0] write_index = do_pop ? count - 1'b1 : count;

  assign out_valid = count != {COUNT_BITS{1'b0}};
  assign out_data = entry[0];

  always @(posedge clk) begin
    if (reset || flush) begin
      count <= {COUNT_BITS{1'b0}};
    end else if (do_push && !do_pop) begin
      count <= count + 1'b1;
    end else if (do_pop && !do_push) begin
      count <= count - 1'b1;
    end
  end

  genvar i;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : slot
      wire load_new = do_push && (write_index == i);

      always @(posedge clk) begin
        if (load_new) begin
          entry[i] <= push_data;
        end else if (do_pop && (i < DEPTH - 1)) begin
          entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
        end
      end
    end
  endgenerate

endmodule
