// Pipeline data register behind its own clock gate.
module ptw_stage_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // Reset opens the gate so that the register sees edges during reset.
  ptw_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | rst),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
