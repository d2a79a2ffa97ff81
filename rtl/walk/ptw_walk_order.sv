// Completion rule of an invalidation: earlier lookups and their walks first.
module ptw_walk_order
  import ptw_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [PORTS-1:0] lk_accept,
  input  logic [PORTS-1:0] lk_fixed_rsp,
  input  logic [PORTS-1:0] walk_busy,
  input  logic [PORTS-1:0] walk_taken,

  input  logic             start,        // end of the clear phase
  output logic             complete
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_LOOKUPS,
    S_SETTLE,
    S_WALKS
  } state_e;

  state_e state_q;
  logic [PORTS-1:0][4:0] outstanding_q;
  logic [PORTS-1:0][4:0] outstanding_d;
  logic [PORTS-1:0][4:0] waiting_q;
  logic [PORTS-1:0] walks_q;
  logic complete_q;

  // OUTSTANDING LOOKUPS PER PORT
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      outstanding_d[p] = outstanding_q[p] + {4'd0, lk_accept[p]} - {4'd0, lk_fixed_rsp[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_d;
    end
  end

  // Responses within a port keep request order, so the first responses
  // after the clear ends belong to the lookups counted at that point.
  // The settle cycle lets a walk claimed with the last of them show busy.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      waiting_q <= '0;
      walks_q <= '0;
      complete_q <= 1'b0;
    end else begin
      complete_q <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (start) begin
            waiting_q <= outstanding_d;
            state_q <= S_LOOKUPS;
          end
        end

        S_LOOKUPS: begin
          for (int p = 0; p < PORTS; p++) begin
            if (waiting_q[p] != 5'd0 && lk_fixed_rsp[p]) begin
              waiting_q[p] <= waiting_q[p] - 5'd1;
            end
          end
          if (waiting_q == '0) begin
            state_q <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          walks_q <= walk_busy & ~walk_taken;
          state_q <= S_WALKS;
        end

        default: begin
          walks_q <= walks_q & ~walk_taken;
          if ((walks_q & ~walk_taken) == '0) begin
            complete_q <= 1'b1;
            state_q <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign complete = complete_q;

  // CHECKS
  // Unknown operands mean that the state has not yet seen a reset, so the
  // check skips them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < PORTS; p++) begin
        assert ($isunknown({lk_fixed_rsp[p], lk_accept[p], outstanding_q[p]})
                || !(lk_fixed_rsp[p] && !lk_accept[p] && outstanding_q[p] == 5'd0));
      end
    end
  end

endmodule
