// Bank-to-bank crossbar: host arbitration, retry flags and guest result lanes.
module ptw_bank_xbar
  import ptw_pkg::*;
  import ptw_lookup_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          phase,
  // guest results of every bank
  input  logic [BANKS-1:0]              result_valid,
  input  stage_result_t [BANKS-1:0]     result,
  input  bank_req_t [BANKS-1:0]         guest_carry,
  // host lookups
  output logic [BANKS-1:0]              host_valid,
  output host_req_t [BANKS-1:0]         host_req,
  // retry flags
  input  logic [PORTS-1:0]              port_lost,
  input  logic [PORTS-1:0][67:0]        port_lost_key,
  output logic [PORTS-1:0]              flag_valid,
  output logic [PORTS-1:0]              flag_seq,
  output logic [PORTS-1:0][67:0]        flag_key,
  // guest result lanes
  output logic [BANKS-1:0]              lane_valid,
  output lane_entry_t [BANKS-1:0]       lane
);

  typedef struct packed {
    logic [PORTS-1:0] port;
    lk_req_t req;
    logic [5:0] host_set;
    logic [35:0] gppn;
    logic [3:0] perms;
    logic [3:0] attr;
    logic [1:0] fault;         // guest fault codes are 1 and 2
  } guest_done_t;

  logic [PORTS-1:0][PORTS-1:0] older;

  // PRIORITY AND AGE, ONE EDGE AHEAD
  // The flag state and each lookup's port are known before its guest result,
  // so priority and the pairwise age order of the guest banks are registered
  // on the edge before arbitration.
  logic [BANKS-1:0] flagged_q;
  logic [BANKS-1:0][BANKS-1:0] older_q;

  for (genvar g = 0; g < BANKS; g++) begin : g_age
    logic [PORTS-1:0] port;
    logic [PORTS-1:0] age_row;
    logic flagged;

    assign port = guest_carry[g].port;
    assign flagged = guest_carry[g].mark && (|(port & flag_valid))
                     && (guest_carry[g].mark_seq == (|(port & flag_seq)));

    always_comb begin
      age_row = '0;
      for (int p = 0; p < PORTS; p++) begin
        age_row |= {PORTS{port[p]}} & older[p];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        flagged_q[g] <= 1'b0;
      end else if (phase) begin
        flagged_q[g] <= flagged;
      end
    end

    for (genvar k = 0; k < BANKS; k++) begin : g_pair
      always_ff @(posedge clk) begin
        if (phase) begin
          older_q[g][k] <= |(age_row & guest_carry[k].port);
        end
      end
    end
  end

  // HOST ARBITRATION
  logic [BANKS-1:0] arbitrate;
  logic [BANKS-1:0][BANKS-1:0] grant;
  logic [BANKS-1:0][BANKS-1:0] chosen_q;

  for (genvar g = 0; g < BANKS; g++) begin : g_arbitrate
    assign arbitrate[g] = !phase && result_valid[g] && result[g].hit;
  end

  for (genvar h = 0; h < BANKS; h++) begin : g_host
    logic [BANKS-1:0] request;

    always_comb begin
      for (int g = 0; g < BANKS; g++) begin
        request[g] = arbitrate[g] && (result[g].index[2:0] == 3'(h));
      end
    end

    ptw_host_arbiter #(.N(BANKS)) u_arbiter (
      .clk    (clk),
      .rst    (rst),
      .request(request),
      .flagged(flagged_q),
      .older  (older_q),
      .grant  (grant[h])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        chosen_q[h] <= '0;
      end else begin
        chosen_q[h] <= grant[h];
      end
    end
  end

  // GUEST RESULT REGISTER
  guest_done_t [BANKS-1:0] done_q;
  logic [BANKS-1:0] done_valid_q;
  logic [BANKS-1:0] done_hit_q;
  logic [BANKS-1:0] done_flagged_q;

  for (genvar g = 0; g < BANKS; g++) begin : g_done
    guest_done_t done;

    assign done.port = guest_carry[g].port;
    assign done.req = guest_carry[g].req;
    assign done.host_set = result[g].index[8:3];
    assign done.gppn = result[g].page[35:0];
    assign done.perms = result[g].perms;
    assign done.attr = result[g].attr;
    assign done.fault = result[g].fault[1:0];

    ptw_stage_reg #(.WIDTH($bits(guest_done_t))) u_done (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .load   (!phase && result_valid[g]),
      .d      (done),
      .q      (done_q[g])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        done_valid_q[g] <= 1'b0;
        done_hit_q[g] <= 1'b0;
        done_flagged_q[g] <= 1'b0;
      end else begin
        done_valid_q[g] <= !phase && result_valid[g];
        done_hit_q[g] <= result[g].hit;
        done_flagged_q[g] <= flagged_q[g];
      end
    end
  end

  // HOST LOOKUPS TO THE HOST BANKS
  logic [BANKS-1:0] won;

  for (genvar h = 0; h < BANKS; h++) begin : g_host_req
    always_comb begin
      host_req[h] = '0;
      for (int g = 0; g < BANKS; g++) begin
        host_req[h].set |= {6{chosen_q[h][g]}} & done_q[g].host_set;
        host_req[h].port |= {PORTS{chosen_q[h][g]}} & done_q[g].port;
        host_req[h].access |= {4{chosen_q[h][g]}} & done_q[g].req.access;
        host_req[h].vmid |= {16{chosen_q[h][g]}} & done_q[g].req.vmid;
        host_req[h].gppn |= {36{chosen_q[h][g]}} & done_q[g].gppn;
        host_req[h].guest_perms |= {4{chosen_q[h][g]}} & done_q[g].perms;
        host_req[h].guest_attr |= {4{chosen_q[h][g]}} & done_q[g].attr;
      end
    end

    assign host_valid[h] = |chosen_q[h];
  end

  always_comb begin
    won = '0;
    for (int h = 0; h < BANKS; h++) begin
      won |= chosen_q[h];
    end
  end

  // RETRY FLAGS
  logic [BANKS-1:0] lost;
  logic [BANKS-1:0] ends_at_guest;
  logic [PORTS-1:0] port_release;

  assign lost = done_valid_q & done_hit_q & ~won;
  assign ends_at_guest = done_valid_q & ~done_hit_q;

  // A flag is released here and set when the lost lookup's retry reaches
  // the response crossbar, which already steers its key to the port.
  always_comb begin
    port_release = '0;
    for (int g = 0; g < BANKS; g++) begin
      port_release |= {PORTS{done_flagged_q[g] && (won[g] || ends_at_guest[g])}} & done_q[g].port;
    end
  end

  ptw_retry_flags u_flags (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .lost        (port_lost),
    .lost_key    (port_lost_key),
    .release_flag(port_release),
    .valid       (flag_valid),
    .seq         (flag_seq),
    .key         (flag_key),
    .older       (older)
  );

  // GUEST RESULT LANES
  lane_entry_t [BANKS-1:0] lane_first_q;
  logic [BANKS-1:0] lane_first_valid_q;

  for (genvar g = 0; g < BANKS; g++) begin : g_lane
    lane_entry_t entry;
    logic enter;

    assign enter = ends_at_guest[g] || lost[g];
    assign entry.port = done_q[g].port;
    assign entry.req = done_q[g].req;
    assign entry.miss = ends_at_guest[g] && (done_q[g].fault == 2'd0);

    always_comb begin
      if (lost[g]) begin
        entry.kind = KIND_RETRY;
        entry.code = 2'(RETRY_HOST_CONFLICT);
      end else if (done_q[g].fault != 2'd0) begin
        entry.kind = KIND_FAULT;
        entry.code = done_q[g].fault;
      end else begin
        entry.kind = KIND_WALK;
        entry.code = 2'd0;
      end
    end

    ptw_stage_reg #(.WIDTH($bits(lane_entry_t))) u_first (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .load   (enter),
      .d      (entry),
      .q      (lane_first_q[g])
    );

    ptw_stage_reg #(.WIDTH($bits(lane_entry_t))) u_second (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .load   (phase && lane_first_valid_q[g]),
      .d      (lane_first_q[g]),
      .q      (lane[g])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_first_valid_q[g] <= 1'b0;
        lane_valid[g] <= 1'b0;
      end else if (phase) begin
        lane_first_valid_q[g] <= enter;
        lane_valid[g] <= lane_first_valid_q[g];
      end
    end
  end

endmodule
