// Host-bank arbiter: flagged lookups first by flag age, else round robin.
module ptw_host_arbiter #(
  parameter int N = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [N-1:0]        request,
  input  logic [N-1:0]        flagged,
  input  logic [N-1:0][N-1:0] older,
  output logic [N-1:0]        grant
);

  logic [N-1:0] priority_request;
  logic [N-1:0] oldest;
  logic [N-1:0] rotate_grant;
  logic any_priority;

  assign priority_request = request & flagged;
  assign any_priority = |priority_request;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest[i] = priority_request[i];
      for (int j = 0; j < N; j++) begin
        if (j != i) begin
          oldest[i] &= ~priority_request[j] | older[i][j];
        end
      end
    end
  end

  ptw_round_robin #(.N(N)) u_rotate (
    .clk    (clk),
    .rst    (rst),
    .advance(!any_priority),
    .request(request),
    .grant  (rotate_grant)
  );

  assign grant = any_priority ? oldest : rotate_grant;

endmodule
