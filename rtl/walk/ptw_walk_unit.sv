// Walk and maintenance unit: eight walk contexts, walk cache, read link and maintenance.
module ptw_walk_unit
  import ptw_pkg::*;
  import ptw_walk_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_early,
  input  logic            scan_en,

  // walk slots
  input  logic [7:0]      walk_start,
  input  walk_req_t       walk_start_info [8],
  output logic [7:0]      walk_done_valid,
  output logic [63:0]     walk_done_rsp [8],
  input  logic [7:0]      walk_done_ready,

  // bank maintenance operations
  output logic [7:0]      mnt_op_valid,
  output mnt_op_t         mnt_op,
  input  logic [7:0]      mnt_op_done,

  // ordering
  input  logic [7:0]      lk_accept,
  input  logic [7:0]      lk_fixed_rsp,
  output logic            init_done,

  // maintenance link
  input  logic            mnt_req_valid,
  output logic            mnt_req_ready,
  input  logic [95:0]     mnt_req_data,
  output logic            mnt_rsp_valid,
  input  logic            mnt_rsp_ready,
  output logic [15:0]     mnt_rsp_data,

  // read link
  output logic            rd_link_up,
  output logic            rd_req_valid,
  output logic [63:0]     rd_req_data,
  input  logic            rd_req_credit,
  input  logic            rd_rsp_valid,
  input  logic [255:0]    rd_rsp_data,
  input  logic [2:0]      rd_rsp_slot,
  input  logic            rd_rsp_beat,
  input  logic            rd_rsp_error,

  // registers and counters
  input  logic [39:0]     ctx_base,
  output logic [3:0]      credits,
  output logic [7:0]      walk_busy,
  output logic            ev_walk_cache_hit,
  output logic            ev_read_sent,
  output logic            ev_stale_beat,
  output logic            ev_maint_done,
  output logic            ev_maint_refused
);

  // INTERNAL SIGNALS
  logic clear_phase;
  logic [SLOTS-1:0] busy;

  logic [SLOTS-1:0] rd_request;
  rd_entry_req_t [SLOTS-1:0] rd_entry_req;
  logic [SLOTS-1:0] rd_grant;
  logic [SLOTS-1:0] rd_done;
  logic [SLOTS-1:0] rd_error;
  logic [SLOTS-1:0][63:0] rd_entry;

  logic [SLOTS-1:0] wc_request;
  wc_req_t [SLOTS-1:0] wc_req;
  logic [SLOTS-1:0] wc_grant;
  logic [SLOTS-1:0] wc_response;
  logic wc_hit;
  logic [39:0] wc_data;
  logic cache_clear_start;
  logic cache_clear_done;
  logic cache_init_done;

  logic cmd_valid;
  mnt_cmd_t cmd;
  logic cmd_done;
  logic order_start;
  logic order_complete;
  logic init_finish;

  // CONTEXT TABLE BASE
  // The register block sits at the west end and the walk contexts at the
  // east end, so the base is registered here before the contexts add to it.
  // Software writes CTX_BASE only while no walk runs.
  logic [39:0] ctx_base_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_base_q <= '0;
    end else begin
      ctx_base_q <= ctx_base;
    end
  end

  // WALK CONTEXTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_context
    ptw_walk_context u_context (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (walk_start[s]),
      .start_info (walk_start_info[s]),
      .ctx_base   (ctx_base_q),
      .clear_phase(clear_phase),
      .rd_request (rd_request[s]),
      .rd_req     (rd_entry_req[s]),
      .rd_grant   (rd_grant[s]),
      .rd_done    (rd_done[s]),
      .rd_error   (rd_error[s]),
      .rd_entry   (rd_entry[s]),
      .wc_request (wc_request[s]),
      .wc_req     (wc_req[s]),
      .wc_grant   (wc_grant[s]),
      .wc_response(wc_response[s]),
      .wc_hit     (wc_hit),
      .wc_data    (wc_data),
      .busy       (busy[s]),
      .done_valid (walk_done_valid[s]),
      .done_rsp   (walk_done_rsp[s]),
      .done_ready (walk_done_ready[s])
    );
  end

  assign walk_busy = busy;

  // READ LINK
  ptw_read_link u_read_link (
    .clk          (clk),
    .rst          (rst),
    .quiet        (rst_early),
    .scan_en      (scan_en),
    .init_finish  (init_finish),
    .request      (rd_request),
    .entry_req    (rd_entry_req),
    .grant        (rd_grant),
    .done         (rd_done),
    .error        (rd_error),
    .entry        (rd_entry),
    .rd_link_up   (rd_link_up),
    .rd_req_valid (rd_req_valid),
    .rd_req_data  (rd_req_data),
    .rd_req_credit(rd_req_credit),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .rd_rsp_slot  (rd_rsp_slot),
    .rd_rsp_beat  (rd_rsp_beat),
    .rd_rsp_error (rd_rsp_error),
    .credits      (credits),
    .ev_read_sent (ev_read_sent),
    .ev_stale_beat(ev_stale_beat)
  );

  // WALK CACHE
  ptw_walk_cache u_walk_cache (
    .clk        (clk),
    .rst        (rst),
    .request    (wc_request),
    .req        (wc_req),
    .grant      (wc_grant),
    .response   (wc_response),
    .hit        (wc_hit),
    .data       (wc_data),
    .clear_start(cache_clear_start),
    .clear_done (cache_clear_done),
    .init_done  (cache_init_done),
    .ev_hit     (ev_walk_cache_hit)
  );

  // MAINTENANCE
  ptw_maint_link #(.WAYS(WAYS)) u_maint_link (
    .clk             (clk),
    .rst             (rst),
    .quiet           (rst_early),
    .scan_en         (scan_en),
    .enable          (init_done),
    .mnt_req_valid   (mnt_req_valid),
    .mnt_req_ready   (mnt_req_ready),
    .mnt_req_data    (mnt_req_data),
    .mnt_rsp_valid   (mnt_rsp_valid),
    .mnt_rsp_ready   (mnt_rsp_ready),
    .mnt_rsp_data    (mnt_rsp_data),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .cmd_done        (cmd_done),
    .ev_maint_done   (ev_maint_done),
    .ev_maint_refused(ev_maint_refused)
  );

  ptw_maint_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .cmd_valid        (cmd_valid),
    .cmd              (cmd),
    .cmd_done         (cmd_done),
    .mnt_op_valid     (mnt_op_valid),
    .mnt_op           (mnt_op),
    .mnt_op_done      (mnt_op_done),
    .clear_phase      (clear_phase),
    .cache_clear_start(cache_clear_start),
    .cache_clear_done (cache_clear_done),
    .cache_init_done  (cache_init_done),
    .order_start      (order_start),
    .order_complete   (order_complete),
    .init_done        (init_done),
    .init_finish      (init_finish)
  );

  ptw_walk_order u_order (
    .clk         (clk),
    .rst         (rst),
    .lk_accept   (lk_accept),
    .lk_fixed_rsp(lk_fixed_rsp),
    .walk_busy   (busy),
    .walk_taken  (walk_done_valid & walk_done_ready),
    .start       (order_start),
    .complete    (order_complete)
  );

endmodule
