// Reset synchronizer: asynchronous active-low in, synchronous active-high out.
module ptw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // The scan flops have no asynchronous reset, so assertion is also taken
  // through both stages. The clock must run while rst_n_in is low.
  ptw_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (~rst_n_in),
    .q  (rst_out)
  );

endmodule
