module rss_reset #(
  parameter STAGES = 3
) (
  input  clk,
  input  reset_n,
  output reset
);

  reg [STAGES-1:0] pipe;
  integer stage;

  // port register, then the pipeline stages
  always @(posedge clk) begin
    pipe[0] <= ~reset_n;
    for (stage = 1; stage < STAGES; stage = stage + 1) begin
      pipe[stage] <= pipe[stage-1];
    end
  end

  assign reset = pipe[STAGES-1];

endmodule
