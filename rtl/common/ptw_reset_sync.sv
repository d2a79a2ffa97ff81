// Reset synchronizer: asynchronous active-low in, synchronous active-high out.
module ptw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_early,
  output logic rst_out
);

  // The scan flops have no asynchronous reset, so assertion is also taken
  // through both stages. The clock must run while rst_n_in is low.
  ptw_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (~rst_n_in),
    .q  (rst_early)
  );

  // The logic resets one edge after rst_early, so that the ports' ready
  // outputs are already low at the edge where the logic enters reset.
  always_ff @(posedge clk) begin
    rst_out <= rst_early;
  end

endmodule
