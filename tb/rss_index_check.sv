`timescale 1ns/1ps

package rss_index_tally;
  longint writes = 0;
  longint rows = 0;
  longint heads = 0;
  longint faults = 0;
  longint masked_writes = 0;
  longint masked_heads = 0;
  int banks = 0;
endpackage

module rss_bank_index_check #(
  parameter int D = 8
) (
  input logic       clk,
  input logic       core_reset,
  input logic       buffer_valid,
  input logic       read_start,
  input logic [3:0] write_index,
  input logic [2:0] neighbor_row
);
  localparam int QUEUES = 2 * D;

  bit armed = 1'b0;
  longint cycle = 0;

  initial rss_index_tally::banks++;

  // tail and count of the buffered write, rss_bank.v lines 187 and 188
  always @(posedge clk) begin
    cycle++;
    if (armed && buffer_valid && !read_start) begin
      rss_index_tally::writes++;
      assert (write_index < QUEUES) else begin
        rss_index_tally::faults++;
        rss_tb_pkg::bench_log::fail(cycle, $sformatf("%m: write index %0d out of range", write_index));
        $error("%m: write index %0d out of range, at most %0d, with a write at the SRAM port", write_index, QUEUES - 1);
      end
    end else if (armed && buffer_valid && write_index >= QUEUES) begin
      rss_index_tally::masked_writes++;
    end
  end

  // pointer, single and work of the neighbor row, rss_bank.v lines 373 to 376, 402 and 403
  always @(posedge clk) begin
    if (armed && !core_reset) begin
      rss_index_tally::rows++;
      assert (neighbor_row < D) else begin
        rss_index_tally::faults++;
        rss_tb_pkg::bench_log::fail(cycle, $sformatf("%m: neighbor row %0d out of range", neighbor_row));
        $error("%m: neighbor row %0d out of range, at most %0d, out of core reset", neighbor_row, D - 1);
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset === 1'b1) armed <= 1'b1;
  end
endmodule

module rss_local_index_check #(
  parameter int RACKS = 64
) (
  input logic       clk,
  input logic       core_reset,
  input logic       head_valid,
  input logic       head_bad,
  input logic [5:0] head_dest
);
  bit armed = 1'b0;
  longint cycle = 0;

  // queue count of the head's destination, rss_local.v line 89
  always @(posedge clk) begin
    cycle++;
    if (armed && head_valid && !head_bad) begin
      rss_index_tally::heads++;
      assert (head_dest < RACKS) else begin
        rss_index_tally::faults++;
        rss_tb_pkg::bench_log::fail(cycle, $sformatf("%m: head destination %0d out of range", head_dest));
        $error("%m: head destination %0d out of range, at most %0d, where its queue count decides admission", head_dest, RACKS - 1);
      end
    end else if (armed && head_valid && head_dest >= RACKS) begin
      rss_index_tally::masked_heads++;
    end
  end

  always @(posedge clk) begin
    if (core_reset === 1'b1) armed <= 1'b1;
  end

  // bank checkers have counted by the time final blocks run
  final $display("index checks: %0d bank writes, %0d bank cycles in %0d banks, %0d local heads, %0d out of range; masked reads past the end: %0d writes, %0d heads",
                 rss_index_tally::writes, rss_index_tally::rows, rss_index_tally::banks, rss_index_tally::heads,
                 rss_index_tally::faults, rss_index_tally::masked_writes, rss_index_tally::masked_heads);
endmodule

bind rss_bank rss_bank_index_check #(.D(D)) index_check (
  .clk          (clk),
  .core_reset   (core_reset),
  .buffer_valid (buffer_valid),
  .read_start   (read_start),
  .write_index  (write_index),
  .neighbor_row (neighbor_row)
);

bind rss_local rss_local_index_check #(.RACKS(RACKS)) index_check (
  .clk        (clk),
  .core_reset (core_reset),
  .head_valid (head_valid),
  .head_bad   (head_bad),
  .head_dest  (head_dest)
);
