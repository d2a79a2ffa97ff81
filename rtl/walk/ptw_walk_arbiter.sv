// Round-robin arbiter of the walk unit's shared ports, one-hot grant.
module ptw_walk_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] from_q;     // requesters at or after the pointer
  logic [N-1:0] masked;
  logic [N-1:0] pool;
  logic [N-1:0] below;
  logic seen;

  assign masked = request & from_q;
  assign pool = (|masked) ? masked : request;

  // LOWEST REQUESTER OF THE POOL
  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      grant[i] = pool[i] & ~seen;
      seen = seen | pool[i];
    end
  end

  // POINTER MOVES PAST THE WINNER
  logic passed;

  always_comb begin
    passed = 1'b0;
    for (int i = 0; i < N; i++) begin
      below[i] = passed;
      passed = passed | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      from_q <= '1;
    end else if (|request) begin
      from_q <= (below & ~grant) == '0 ? '1 : below & ~grant;
    end
  end

endmodule
