// Nested range-translation and page-walk unit of one cluster.
module ptw
  import ptw_pkg::*;
  import ptw_lookup_pkg::*;
#(
  parameter int WAYS = 8  // ways per bank
) (
  input  logic         clk,
  input  logic         rst_n,
  // lookup ports
  input  logic         lk0_req_valid,
  output logic         lk0_req_ready,
  input  logic [71:0]  lk0_req_data,
  output logic         lk0_rsp_valid,
  output logic [63:0]  lk0_rsp_data,
  input  logic         lk1_req_valid,
  output logic         lk1_req_ready,
  input  logic [71:0]  lk1_req_data,
  output logic         lk1_rsp_valid,
  output logic [63:0]  lk1_rsp_data,
  input  logic         lk2_req_valid,
  output logic         lk2_req_ready,
  input  logic [71:0]  lk2_req_data,
  output logic         lk2_rsp_valid,
  output logic [63:0]  lk2_rsp_data,
  input  logic         lk3_req_valid,
  output logic         lk3_req_ready,
  input  logic [71:0]  lk3_req_data,
  output logic         lk3_rsp_valid,
  output logic [63:0]  lk3_rsp_data,
  input  logic         lk4_req_valid,
  output logic         lk4_req_ready,
  input  logic [71:0]  lk4_req_data,
  output logic         lk4_rsp_valid,
  output logic [63:0]  lk4_rsp_data,
  input  logic         lk5_req_valid,
  output logic         lk5_req_ready,
  input  logic [71:0]  lk5_req_data,
  output logic         lk5_rsp_valid,
  output logic [63:0]  lk5_rsp_data,
  input  logic         lk6_req_valid,
  output logic         lk6_req_ready,
  input  logic [71:0]  lk6_req_data,
  output logic         lk6_rsp_valid,
  output logic [63:0]  lk6_rsp_data,
  input  logic         lk7_req_valid,
  output logic         lk7_req_ready,
  input  logic [71:0]  lk7_req_data,
  output logic         lk7_rsp_valid,
  output logic [63:0]  lk7_rsp_data,
  // read link
  output logic         rd_link_up,
  output logic         rd_req_valid,
  output logic [63:0]  rd_req_data,
  input  logic         rd_req_credit,
  input  logic         rd_rsp_valid,
  input  logic [255:0] rd_rsp_data,
  input  logic [2:0]   rd_rsp_slot,
  input  logic         rd_rsp_beat,
  input  logic         rd_rsp_error,
  // maintenance link
  input  logic         mnt_req_valid,
  output logic         mnt_req_ready,
  input  logic [95:0]  mnt_req_data,
  output logic         mnt_rsp_valid,
  input  logic         mnt_rsp_ready,
  output logic [15:0]  mnt_rsp_data,
  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,        // stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // RESETS AND SLOT PHASE
  logic rst;
  logic rst_early;
  logic ring_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic ring_rst_early;  // the ring domain has no ready output
  /* verilator lint_on UNUSEDSIGNAL */
  logic phase;

  ptw_reset_sync u_core_reset (
    .clk     (clk),
    .rst_n_in (rst_n),
    .rst_early(rst_early),
    .rst_out  (rst)
  );

  ptw_reset_sync u_ring_reset (
    .clk     (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_early(ring_rst_early),
    .rst_out  (ring_rst)
  );

  ptw_slot_phase u_phase (
    .clk  (clk),
    .rst  (rst),
    .phase(phase)
  );

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // LOOKUP PORT PINS
  logic [PORTS-1:0] lk_req_valid;
  logic [PORTS-1:0] lk_req_ready;
  logic [PORTS-1:0][71:0] lk_req_data;
  logic [PORTS-1:0] lk_rsp_valid;
  logic [PORTS-1:0][63:0] lk_rsp_data;

  assign lk_req_valid = {lk7_req_valid, lk6_req_valid, lk5_req_valid, lk4_req_valid,
                         lk3_req_valid, lk2_req_valid, lk1_req_valid, lk0_req_valid};
  assign lk_req_data = {lk7_req_data, lk6_req_data, lk5_req_data, lk4_req_data,
                        lk3_req_data, lk2_req_data, lk1_req_data, lk0_req_data};
  assign {lk7_req_ready, lk6_req_ready, lk5_req_ready, lk4_req_ready,
          lk3_req_ready, lk2_req_ready, lk1_req_ready, lk0_req_ready} = lk_req_ready;
  assign {lk7_rsp_valid, lk6_rsp_valid, lk5_rsp_valid, lk4_rsp_valid,
          lk3_rsp_valid, lk2_rsp_valid, lk1_rsp_valid, lk0_rsp_valid} = lk_rsp_valid;
  assign {lk7_rsp_data, lk6_rsp_data, lk5_rsp_data, lk4_rsp_data,
          lk3_rsp_data, lk2_rsp_data, lk1_rsp_data, lk0_rsp_data} = lk_rsp_data;

  // LOOKUP PORTS
  logic init_done;
  logic [PORTS-1:0] port_valid;
  lk_req_t [PORTS-1:0] port_req;
  logic [PORTS-1:0] credit_return;
  logic [PORTS-1:0] rsp_valid;
  lk_rsp_t [PORTS-1:0] rsp;
  logic [PORTS-1:0] lk_accept;
  logic [PORTS-1:0] lk_fixed_rsp;
  ptw_events_t events;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ptw_lookup_port u_port (
      .clk            (clk),
      .rst            (rst),
      .rst_early      (rst_early),
      .scan_en        (scan_en),
      .phase          (phase),
      .init_done      (init_done),
      .lk_req_valid   (lk_req_valid[p]),
      .lk_req_ready   (lk_req_ready[p]),
      .lk_req_data    (lk_req_data[p]),
      .lk_rsp_valid   (lk_rsp_valid[p]),
      .lk_rsp_data    (lk_rsp_data[p]),
      .req_valid      (port_valid[p]),
      .req            (port_req[p]),
      .credit_return  (credit_return[p]),
      .rsp_in_valid   (rsp_valid[p]),
      .rsp_in         (rsp[p]),
      .accept         (lk_accept[p]),
      .fixed_rsp      (lk_fixed_rsp[p]),
      .ev_hit         (events.hit[p]),
      .ev_fault       (events.fault[p]),
      .ev_walk_started(events.walk_started[p]),
      .ev_retry_host  (events.retry_host[p]),
      .ev_retry_walk  (events.retry_walk[p]),
      .ev_walk_done   (events.walk_done[p])
    );
  end

  assign events.accepted = lk_accept;

  // REQUEST CROSSBAR
  logic [PORTS-1:0] flag_valid;
  logic [PORTS-1:0] flag_seq;
  logic [PORTS-1:0][67:0] flag_key;
  logic [BANKS-1:0] mnt_op_valid;
  mnt_op_t mnt_op;
  logic [BANKS-1:0] mnt_op_done;
  logic [BANKS-1:0] bank_reserve;
  logic [BANKS-1:0] bank_rmw_done;
  logic [BANKS-1:0] guest_valid;
  bank_req_t [BANKS-1:0] guest_req;

  ptw_request_xbar u_request_xbar (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .phase         (phase),
    .port_valid    (port_valid),
    .port_req      (port_req),
    .credit_return (credit_return),
    .flag_valid    (flag_valid),
    .flag_seq      (flag_seq),
    .flag_key      (flag_key),
    .mnt_op_valid  (mnt_op_valid),
    .mnt_kind      (mnt_op.kind),
    .mnt_scope     (mnt_op.scope),
    .mnt_way       (mnt_op.way),
    .mnt_set       (mnt_op.set),
    .mnt_vmid      (mnt_op.vmid),
    .mnt_asid      (mnt_op.asid),
    .mnt_region_tag(mnt_op.region_tag),
    .mnt_op_done   (mnt_op_done),
    .bank_reserve  (bank_reserve),
    .bank_rmw_done (bank_rmw_done),
    .bank_valid    (guest_valid),
    .bank_req      (guest_req)
  );

  // RANGE BANKS
  logic [BANKS-1:0] host_valid;
  host_req_t [BANKS-1:0] host_req;
  logic [BANKS-1:0] result_valid;
  stage_result_t [BANKS-1:0] result;
  bank_req_t [BANKS-1:0] guest_carry;
  host_req_t [BANKS-1:0] host_carry;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ptw_range_bank #(.WAYS(WAYS)) u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .phase       (phase),
      .guest_valid (guest_valid[b]),
      .guest_req   (guest_req[b]),
      .host_valid  (host_valid[b]),
      .host_req    (host_req[b]),
      .mnt_desc    (mnt_op.desc),
      .reserve     (bank_reserve[b]),
      .rmw_done    (bank_rmw_done[b]),
      .result_valid(result_valid[b]),
      .result      (result[b]),
      .guest_carry (guest_carry[b]),
      .host_carry  (host_carry[b])
    );
  end

  // BANK-TO-BANK CROSSBAR
  logic [PORTS-1:0] port_lost;
  logic [PORTS-1:0][67:0] port_lost_key;
  logic [BANKS-1:0] lane_valid;
  lane_entry_t [BANKS-1:0] lane;

  ptw_bank_xbar u_bank_xbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .phase        (phase),
    .result_valid (result_valid),
    .result       (result),
    .guest_carry  (guest_carry),
    .port_lost    (port_lost),
    .port_lost_key(port_lost_key),
    .host_valid   (host_valid),
    .host_req     (host_req),
    .flag_valid   (flag_valid),
    .flag_seq     (flag_seq),
    .flag_key     (flag_key),
    .lane_valid   (lane_valid),
    .lane         (lane)
  );

  // RESPONSE CROSSBAR
  logic [PORTS-1:0] walk_start;
  walk_req_t [PORTS-1:0] walk_start_info;
  logic [PORTS-1:0] walk_done_valid;
  logic [PORTS-1:0][63:0] walk_done_rsp;
  logic [PORTS-1:0] walk_done_ready;

  ptw_response_xbar u_response_xbar (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .phase          (phase),
    .result_valid   (result_valid),
    .result         (result),
    .host_carry     (host_carry),
    .lane_valid     (lane_valid),
    .lane           (lane),
    .rsp_valid      (rsp_valid),
    .rsp            (rsp),
    .walk_start     (walk_start),
    .walk_start_info(walk_start_info),
    .walk_done_valid(walk_done_valid),
    .walk_done_rsp  (walk_done_rsp),
    .walk_done_ready(walk_done_ready),
    .lost           (port_lost),
    .lost_key       (port_lost_key)
  );

  // WALK AND MAINTENANCE UNIT
  walk_req_t walk_start_slot [PORTS];
  logic [63:0] walk_done_slot [PORTS];
  logic [39:0] ctx_base;
  logic [3:0] credits;
  logic [7:0] walk_busy;

  for (genvar p = 0; p < PORTS; p++) begin : g_slot
    assign walk_start_slot[p] = walk_start_info[p];
    assign walk_done_rsp[p] = walk_done_slot[p];
  end

  ptw_walk_unit #(.WAYS(WAYS)) u_walk (
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .scan_en          (scan_en),
    .walk_start       (walk_start),
    .walk_start_info  (walk_start_slot),
    .walk_done_valid  (walk_done_valid),
    .walk_done_rsp    (walk_done_slot),
    .walk_done_ready  (walk_done_ready),
    .mnt_op_valid     (mnt_op_valid),
    .mnt_op           (mnt_op),
    .mnt_op_done      (mnt_op_done),
    .lk_accept        (lk_accept),
    .lk_fixed_rsp     (lk_fixed_rsp),
    .init_done        (init_done),
    .mnt_req_valid    (mnt_req_valid),
    .mnt_req_ready    (mnt_req_ready),
    .mnt_req_data     (mnt_req_data),
    .mnt_rsp_valid    (mnt_rsp_valid),
    .mnt_rsp_ready    (mnt_rsp_ready),
    .mnt_rsp_data     (mnt_rsp_data),
    .rd_link_up       (rd_link_up),
    .rd_req_valid     (rd_req_valid),
    .rd_req_data      (rd_req_data),
    .rd_req_credit    (rd_req_credit),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .rd_rsp_slot      (rd_rsp_slot),
    .rd_rsp_beat      (rd_rsp_beat),
    .rd_rsp_error     (rd_rsp_error),
    .ctx_base         (ctx_base),
    .credits          (credits),
    .walk_busy        (walk_busy),
    .ev_walk_cache_hit(events.walk_cache_hit),
    .ev_read_sent     (events.read_sent),
    .ev_stale_beat    (events.stale_beat),
    .ev_maint_done    (events.maint_done),
    .ev_maint_refused (events.maint_refused)
  );

  // REGISTER RING
  ptw_ring_regs u_ring_regs (
    .clk           (clk),
    .rst           (rst),
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .events        (events),
    .ctx_base      (ctx_base),
    .init_done     (init_done),
    .walk_busy     (walk_busy),
    .credits       (credits),
    .link_up       (rd_link_up)
  );

endmodule
