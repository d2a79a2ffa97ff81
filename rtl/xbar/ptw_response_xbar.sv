// Response crossbar: host results and guest lanes to the ports, walk-slot claim and completions.
module ptw_response_xbar
  import ptw_pkg::*;
  import ptw_lookup_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          phase,
  // host results
  input  logic [BANKS-1:0]              result_valid,
  input  stage_result_t [BANKS-1:0]     result,
  input  host_req_t [BANKS-1:0]         host_carry,
  // guest result lanes
  input  logic [BANKS-1:0]              lane_valid,
  input  lane_entry_t [BANKS-1:0]       lane,
  // ports
  output logic [PORTS-1:0]              rsp_valid,
  output lk_rsp_t [PORTS-1:0]           rsp,
  // walk slots
  output logic [PORTS-1:0]              walk_start,
  output walk_req_t [PORTS-1:0]         walk_start_info,
  input  logic [PORTS-1:0]              walk_done_valid,
  input  logic [PORTS-1:0][63:0]        walk_done_rsp,
  output logic [PORTS-1:0]              walk_done_ready,
  // host-bank conflicts, for the retry flags
  output logic [PORTS-1:0]              lost,
  output logic [PORTS-1:0][67:0]        lost_key
);

  localparam int SOURCES = 2 * BANKS;

  typedef struct packed {
    logic [PORTS-1:0] port;
    logic miss;
    lk_rsp_t rsp;
    walk_req_t walk;
  } source_t;

  // SOURCES
  logic [SOURCES-1:0] source_valid;
  source_t [SOURCES-1:0] source;

  for (genvar h = 0; h < BANKS; h++) begin : g_host_source
    source_t entry;

    always_comb begin
      entry = '0;
      entry.port = host_carry[h].port;
      entry.miss = !result[h].hit && (result[h].fault == 3'd0);
      if (result[h].hit) begin
        entry.rsp.kind = KIND_HIT;
        entry.rsp.hppn = result[h].page;
        entry.rsp.perms = result[h].perms;
        entry.rsp.guest_attr = host_carry[h].guest_attr;
        entry.rsp.host_attr = result[h].attr;
      end else begin
        entry.rsp.kind = KIND_FAULT;
        entry.rsp.code = {1'b0, result[h].fault};
      end

      // A host-only walk needs no guest virtual page or ASID.
      entry.walk.host_only = 1'b1;
      entry.walk.guest_attr = host_carry[h].guest_attr;
      entry.walk.guest_perms = host_carry[h].guest_perms;
      entry.walk.gppn = host_carry[h].gppn;
      entry.walk.access = host_carry[h].access;
      entry.walk.vmid = host_carry[h].vmid;
    end

    assign source_valid[h] = phase && result_valid[h];
    assign source[h] = entry;
  end

  for (genvar g = 0; g < BANKS; g++) begin : g_lane_source
    source_t entry;

    always_comb begin
      entry = '0;
      entry.port = lane[g].port;
      entry.miss = lane[g].miss;
      entry.rsp.kind = lane[g].kind;
      entry.rsp.code = {2'b00, lane[g].code};
      entry.walk.access = lane[g].req.access;
      entry.walk.vmid = lane[g].req.vmid;
      entry.walk.asid = lane[g].req.asid;
      entry.walk.gvpn = lane[g].req.gvpn;
    end

    assign source_valid[BANKS+g] = phase && lane_valid[g];
    assign source[BANKS+g] = entry;
  end

  // PER PORT
  logic [PORTS-1:0] busy_q;

  assign walk_done_ready = {PORTS{!phase && !rst}};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [SOURCES-1:0] chosen;
    source_t picked;
    logic fixed;
    logic claim;
    logic completion;
    lk_rsp_t fixed_rsp;

    // Lookups admitted on one edge have distinct ports, so at most one
    // source is aimed at a port on each edge.
    always_comb begin
      picked = '0;
      for (int s = 0; s < SOURCES; s++) begin
        chosen[s] = source_valid[s] && source[s].port[p];
        picked |= {$bits(source_t){chosen[s]}} & source[s];
      end
    end

    assign fixed = |chosen;

    // The lane carries the key of a lookup that lost host arbitration.
    assign lost[p] = fixed && !picked.miss && (picked.rsp.kind == KIND_RETRY) && (picked.rsp.code == RETRY_HOST_CONFLICT);
    assign lost_key[p] = {picked.walk.vmid, picked.walk.asid, picked.walk.gvpn};
    assign claim = fixed && picked.miss && !busy_q[p];
    assign completion = !phase && walk_done_valid[p];

    always_comb begin
      fixed_rsp = picked.rsp;
      if (picked.miss) begin
        fixed_rsp = '0;
        fixed_rsp.kind = busy_q[p] ? KIND_RETRY : KIND_WALK;
        fixed_rsp.code = busy_q[p] ? RETRY_WALK_BUSY : 4'd0;
      end
    end

    ptw_stage_reg #(.WIDTH($bits(lk_rsp_t))) u_rsp (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .load   (fixed || completion),
      .d      (completion ? lk_rsp_t'(walk_done_rsp[p]) : fixed_rsp),
      .q      (rsp[p])
    );

    ptw_stage_reg #(.WIDTH($bits(walk_req_t))) u_walk (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .load   (claim),
      .d      (picked.walk),
      .q      (walk_start_info[p])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_valid[p] <= 1'b0;
        walk_start[p] <= 1'b0;
        busy_q[p] <= 1'b0;
      end else begin
        rsp_valid[p] <= fixed || completion;
        walk_start[p] <= claim;
        if (claim) begin
          busy_q[p] <= 1'b1;
        end else if (completion) begin
          busy_q[p] <= 1'b0;
        end
      end
    end

    // Unknown operands mean that the state has not yet seen a reset, so the
    // check skips them.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ($isunknown(chosen) || (chosen & (chosen - 1'b1)) == '0);
      end
    end
  end

endmodule
