// Round-robin arbiter whose pointer moves past the winner.
module ptw_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_q;    // requesters at or after the pointer
  logic [N-1:0] masked;
  logic [N-1:0] pool;
  logic [N-1:0] past_grant;
  logic seen;
  logic passed;

  assign masked = request & after_q;
  assign pool = (|masked) ? masked : request;

  // FIRST REQUESTER OF THE POOL
  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      grant[i] = pool[i] & ~seen;
      seen = seen | pool[i];
    end
  end

  // POINTER
  always_comb begin
    passed = 1'b0;
    for (int i = 0; i < N; i++) begin
      past_grant[i] = passed;
      passed = passed | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_q <= '1;
    end else if (advance && (|request)) begin
      after_q <= past_grant;
    end
  end

endmodule
