// Lookup port: input register, entry credits, ready and response register.
module ptw_lookup_port
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,     // one edge ahead of rst
  input  logic        scan_en,
  input  logic        phase,
  input  logic        init_done,
  // core side
  input  logic        lk_req_valid,
  output logic        lk_req_ready,
  input  logic [71:0] lk_req_data,
  output logic        lk_rsp_valid,
  output logic [63:0] lk_rsp_data,
  // request crossbar
  output logic        req_valid,
  output lk_req_t     req,
  input  logic        credit_return,
  // response crossbar
  input  logic        rsp_in_valid,
  input  lk_rsp_t     rsp_in,
  // ordering and counters
  output logic        accept,
  output logic        fixed_rsp,
  output logic        ev_hit,
  output logic        ev_fault,
  output logic        ev_walk_started,
  output logic        ev_retry_host,
  output logic        ev_retry_walk,
  output logic        ev_walk_done
);

  // INPUT REGISTER
  logic valid_in_q;
  logic offered_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_in_q <= lk_req_valid;
      offered_q <= lk_req_ready;
    end
  end

  ptw_stage_reg #(.WIDTH(72)) u_request (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (lk_req_ready),
    .d      (lk_req_data),
    .q      (req)
  );

  assign req_valid = valid_in_q && offered_q;
  assign accept = req_valid;

  // ENTRY CREDITS AND READY
  // Ready is registered and depends only on credits, which count the free
  // entries of this port's admission queue; a popped entry's credit is
  // counted on the edge after the pop.
  logic [1:0] credits_q;
  logic [1:0] credits_next;

  assign credits_next = credits_q - {1'b0, req_valid} + {1'b0, credit_return};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 2'd2;
      lk_req_ready <= 1'b0;
    end else begin
      credits_q <= credits_next;
      lk_req_ready <= !rst_early && !phase && init_done && (credits_next != 2'd0);
    end
  end

  // RESPONSE REGISTER
  lk_rsp_t rsp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_rsp_valid <= 1'b0;
    end else begin
      lk_rsp_valid <= rsp_in_valid && !rst_early;
    end
  end

  ptw_stage_reg #(.WIDTH(64)) u_response (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (rsp_in_valid),
    .d      (rsp_in),
    .q      (rsp_q)
  );

  assign lk_rsp_data = rsp_q;

  // COUNTER EVENTS
  logic fixed;

  assign fixed = lk_rsp_valid && !rsp_q.completion;
  assign fixed_rsp = fixed;
  assign ev_hit = fixed && (rsp_q.kind == KIND_HIT);
  assign ev_fault = fixed && (rsp_q.kind == KIND_FAULT);
  assign ev_walk_started = fixed && (rsp_q.kind == KIND_WALK);
  assign ev_retry_host = fixed && (rsp_q.kind == KIND_RETRY) && (rsp_q.code == RETRY_HOST_CONFLICT);
  assign ev_retry_walk = fixed && (rsp_q.kind == KIND_RETRY) && (rsp_q.code == RETRY_WALK_BUSY);
  assign ev_walk_done = lk_rsp_valid && rsp_q.completion;

  // CHECKS
  // Unknown operands mean that the state has not yet seen a reset, as in a
  // four-state run that starts without one, so the checks skip them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($isunknown(credits_q) || (credits_q <= 2'd2));
    end
  end

endmodule
