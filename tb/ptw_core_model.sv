`timescale 1ns / 1ps

module ptw_core_model #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [71:0] req_data
);
  import ptw_tb_pkg::*;

  lookup_req_t current;
  bit holding;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    holding = 0;
  end

  // A presented request stays until accepted; replays of retried lookups go first.
  always @(posedge clk) begin
    bit taken;
    taken = req_valid && req_ready;
    #(CORE_STEP_NS);
    if (taken) holding = 0;
    if (port_flush[PORT]) begin
      holding = 0;
      port_flush[PORT] = 0;
    end
    if (!holding) begin
      if (replay_q[PORT].size() > 0 && (replay_due[PORT][0] < 0 ? walk_active[PORT] == 0 : replay_due[PORT][0] <= cycle)) begin
        current = replay_q[PORT].pop_front();
        void'(replay_due[PORT].pop_front());
        holding = 1;
      end else if (send_q[PORT].size() > 0 && !chance(idle_percent, STREAM_CORE + PORT)) begin
        current = send_q[PORT].pop_front();
        holding = 1;
      end
    end
    port_holding[PORT] = holding;
    req_valid <= holding;
    req_data <= holding ? 72'(current) : 72'({rnd64(STREAM_CORE + PORT), rnd64(STREAM_CORE + PORT)});
  end

endmodule
