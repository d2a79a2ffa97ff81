`timescale 1ns / 1ps

module ptw_tb;
  import ptw_tb_pkg::*;
  import ptw_ref_model::*;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real period_ns;
  real ring_period_ns;

  // PORTS
  logic [7:0] lk_req_valid;
  logic [7:0] lk_req_ready;
  logic [7:0][71:0] lk_req_data;
  logic [7:0] lk_rsp_valid;
  logic [7:0][63:0] lk_rsp_data;
  logic rd_link_up;
  logic rd_req_valid;
  logic [63:0] rd_req_data;
  logic rd_req_credit;
  logic rd_rsp_valid;
  logic [255:0] rd_rsp_data;
  logic [2:0] rd_rsp_slot;
  logic rd_rsp_beat;
  logic rd_rsp_error;
  logic mnt_req_valid;
  logic mnt_req_ready;
  logic [95:0] mnt_req_data;
  logic mnt_rsp_valid;
  logic mnt_rsp_ready;
  logic [15:0] mnt_rsp_data;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Random inputs replace the agents before the first reset in the reset_both run
  logic garbage;
  logic garbage_ring;
  logic [7:0] junk_valid;
  logic [7:0][71:0] junk_data;
  logic [95:0] junk_mnt;
  logic [255:0] junk_beat;
  logic [7:0] junk_bits;
  logic [31:0] junk_ring;
  logic junk_ring_valid;

  logic [7:0] dut_lk_req_valid;
  logic [7:0][71:0] dut_lk_req_data;
  logic dut_rd_req_credit;
  logic dut_rd_rsp_valid;
  logic [255:0] dut_rd_rsp_data;
  logic [2:0] dut_rd_rsp_slot;
  logic dut_rd_rsp_beat;
  logic dut_rd_rsp_error;
  logic dut_mnt_req_valid;
  logic [95:0] dut_mnt_req_data;
  logic dut_mnt_rsp_ready;
  logic dut_ring_in_valid;
  logic [31:0] dut_ring_in_data;

  // Raw beat on the read link, sent whatever the link state
  logic raw_beat;
  logic [2:0] raw_slot;

  assign dut_lk_req_valid = garbage ? junk_valid : lk_req_valid;
  assign dut_lk_req_data = garbage ? junk_data : lk_req_data;
  assign dut_rd_req_credit = garbage ? junk_bits[0] : rd_req_credit;
  assign dut_rd_rsp_valid = garbage ? junk_bits[1] : (raw_beat | rd_rsp_valid);
  assign dut_rd_rsp_data = garbage ? junk_beat : rd_rsp_data;
  assign dut_rd_rsp_slot = garbage ? junk_bits[4:2] : (raw_beat ? raw_slot : rd_rsp_slot);
  assign dut_rd_rsp_beat = garbage ? junk_bits[5] : rd_rsp_beat;
  assign dut_rd_rsp_error = garbage ? junk_bits[6] : (!raw_beat & rd_rsp_error);
  assign dut_mnt_req_valid = garbage ? junk_bits[7] : mnt_req_valid;
  assign dut_mnt_req_data = garbage ? junk_mnt : mnt_req_data;
  assign dut_mnt_rsp_ready = garbage ? junk_valid[0] : mnt_rsp_ready;
  assign dut_ring_in_valid = garbage_ring ? junk_ring_valid : ring_in_valid;
  assign dut_ring_in_data = garbage_ring ? junk_ring : ring_in_data;

  ptw dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk0_req_valid(dut_lk_req_valid[0]), .lk0_req_ready(lk_req_ready[0]), .lk0_req_data(dut_lk_req_data[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]), .lk0_rsp_data(lk_rsp_data[0]),
    .lk1_req_valid(dut_lk_req_valid[1]), .lk1_req_ready(lk_req_ready[1]), .lk1_req_data(dut_lk_req_data[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]), .lk1_rsp_data(lk_rsp_data[1]),
    .lk2_req_valid(dut_lk_req_valid[2]), .lk2_req_ready(lk_req_ready[2]), .lk2_req_data(dut_lk_req_data[2]),
    .lk2_rsp_valid(lk_rsp_valid[2]), .lk2_rsp_data(lk_rsp_data[2]),
    .lk3_req_valid(dut_lk_req_valid[3]), .lk3_req_ready(lk_req_ready[3]), .lk3_req_data(dut_lk_req_data[3]),
    .lk3_rsp_valid(lk_rsp_valid[3]), .lk3_rsp_data(lk_rsp_data[3]),
    .lk4_req_valid(dut_lk_req_valid[4]), .lk4_req_ready(lk_req_ready[4]), .lk4_req_data(dut_lk_req_data[4]),
    .lk4_rsp_valid(lk_rsp_valid[4]), .lk4_rsp_data(lk_rsp_data[4]),
    .lk5_req_valid(dut_lk_req_valid[5]), .lk5_req_ready(lk_req_ready[5]), .lk5_req_data(dut_lk_req_data[5]),
    .lk5_rsp_valid(lk_rsp_valid[5]), .lk5_rsp_data(lk_rsp_data[5]),
    .lk6_req_valid(dut_lk_req_valid[6]), .lk6_req_ready(lk_req_ready[6]), .lk6_req_data(dut_lk_req_data[6]),
    .lk6_rsp_valid(lk_rsp_valid[6]), .lk6_rsp_data(lk_rsp_data[6]),
    .lk7_req_valid(dut_lk_req_valid[7]), .lk7_req_ready(lk_req_ready[7]), .lk7_req_data(dut_lk_req_data[7]),
    .lk7_rsp_valid(lk_rsp_valid[7]), .lk7_rsp_data(lk_rsp_data[7]),
    .rd_link_up(rd_link_up),
    .rd_req_valid(rd_req_valid),
    .rd_req_data(rd_req_data),
    .rd_req_credit(dut_rd_req_credit),
    .rd_rsp_valid(dut_rd_rsp_valid),
    .rd_rsp_data(dut_rd_rsp_data),
    .rd_rsp_slot(dut_rd_rsp_slot),
    .rd_rsp_beat(dut_rd_rsp_beat),
    .rd_rsp_error(dut_rd_rsp_error),
    .mnt_req_valid(dut_mnt_req_valid),
    .mnt_req_ready(mnt_req_ready),
    .mnt_req_data(dut_mnt_req_data),
    .mnt_rsp_valid(mnt_rsp_valid),
    .mnt_rsp_ready(dut_mnt_rsp_ready),
    .mnt_rsp_data(mnt_rsp_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(dut_ring_in_valid),
    .ring_in_data(dut_ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // AGENTS
  for (genvar p = 0; p < PORTS; p++) begin : g_core
    ptw_core_model #(.PORT(p)) u_core (
      .clk(clk),
      .req_valid(lk_req_valid[p]),
      .req_ready(lk_req_ready[p]),
      .req_data(lk_req_data[p])
    );
  end

  ptw_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(dut_lk_req_valid),
    .req_ready(lk_req_ready),
    .req_data(dut_lk_req_data),
    .rsp_valid(lk_rsp_valid),
    .rsp_data(lk_rsp_data),
    .rd_link_up(rd_link_up),
    .rd_req_valid(rd_req_valid),
    .mnt_req_ready(mnt_req_ready),
    .mnt_rsp_valid(mnt_rsp_valid)
  );

  ptw_l2_model u_l2 (
    .clk(clk),
    .rd_link_up(rd_link_up),
    .rd_req_valid(rd_req_valid),
    .rd_req_data(rd_req_data),
    .rd_req_credit(rd_req_credit),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_slot(rd_rsp_slot),
    .rd_rsp_beat(rd_rsp_beat),
    .rd_rsp_error(rd_rsp_error)
  );

  ptw_maint_agent u_maint (
    .clk(clk),
    .mnt_req_valid(mnt_req_valid),
    .mnt_req_ready(mnt_req_ready),
    .mnt_req_data(mnt_req_data),
    .mnt_rsp_valid(mnt_rsp_valid),
    .mnt_rsp_ready(mnt_rsp_ready),
    .mnt_rsp_data(mnt_rsp_data)
  );

  ptw_ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // CLOCK GENERATION
  initial begin
    period_ns = 0.9;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if (period_ns <= 0.0) period_ns = 0.9;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk is free-running at 5.0 ns with its own phase, so the ratio to clk is not an integer
  initial begin
    ring_period_ns = 5.0;
    ring_clk = 1'b0;
    #1.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    junk_valid <= 8'(rnd64(STREAM_JUNK));
    junk_data <= {rnd64(STREAM_JUNK), rnd64(STREAM_JUNK), rnd64(STREAM_JUNK), rnd64(STREAM_JUNK), rnd64(STREAM_JUNK),
                  rnd64(STREAM_JUNK), rnd64(STREAM_JUNK), rnd64(STREAM_JUNK), rnd64(STREAM_JUNK), rnd64(STREAM_JUNK)};
    junk_mnt <= {rnd64(STREAM_JUNK), rnd64(STREAM_JUNK)};
    junk_beat <= {rnd64(STREAM_JUNK), rnd64(STREAM_JUNK), rnd64(STREAM_JUNK), rnd64(STREAM_JUNK)};
    junk_bits <= 8'(rnd64(STREAM_JUNK));
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    junk_ring <= 32'(rnd64(STREAM_RING_JUNK));
    junk_ring_valid <= 1'(rnd64(STREAM_RING_JUNK));
  end

  // STEP CLOCKS
  // Sequences wait for edges of these copies, which come after every other bench process has acted.
  logic step_clk;
  logic ring_step_clk;

  initial begin
    step_clk = 1'b0;
    ring_step_clk = 1'b0;
  end

  always @(posedge clk) begin
    #(SEQUENCE_STEP_NS);
    step_clk = 1'b1;
  end

  always @(negedge clk) begin
    #(SEQUENCE_STEP_NS);
    step_clk = 1'b0;
  end

  always @(posedge ring_clk) begin
    #(SEQUENCE_STEP_NS);
    ring_step_clk = 1'b1;
  end

  always @(negedge ring_clk) begin
    #(SEQUENCE_STEP_NS);
    ring_step_clk = 1'b0;
  end

  // CONSTANTS OF THE SCENARIOS
  localparam logic [15:0] VM_A = 16'h02C5;
  localparam logic [15:0] VM_B = 16'h1103;
  localparam logic [15:0] VM_C = 16'h7F0E;
  localparam logic [15:0] VM_PROBE = 16'hFFFE;
  localparam logic [15:0] ASID_A = 16'h0031;
  localparam logic [15:0] ASID_B = 16'h0A17;
  localparam logic [39:0] CTX_PAGE = 40'hA5_0000_0100;
  localparam logic [39:0] HOST_OUT_BASE = 40'h12_3400_0000;
  localparam int HOST_SET = 33;
  localparam int PAIR_PAGES = 256;

  localparam int RESET_EDGES = 32;       // shortest core reset
  localparam int RING_RESET_EDGES = 4;   // shortest ring reset
  int tag_next;
  int hosts_installed;  // bit per host bank whose host range is installed

  // TIMING HELPERS
  task automatic clocks(int n);
    repeat (n) @(posedge step_clk);
  endtask

  task automatic ring_clocks(int n);
    repeat (n) @(posedge ring_step_clk);
  endtask

  // Changes that every core model must see on the same edge are made between edges
  task automatic at_negedge();
    @(negedge clk);
  endtask

  task automatic finish_run();
    repeat (4) @(posedge step_clk);
    if (arbiter_stop_reason != "") fail({"host arbitration not followed after ", arbiter_stop_reason});
    note($sformatf("host arbitration: %0d slots replayed, %0d left more than one reading, %0d held at most",
                   arbiter_slots, arbiter_choices, arbiter_most));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // RESETS
  // Both are asynchronous inputs, so they change away from the clock edges.
  task automatic core_reset_pulse(int edges);
    @(posedge step_clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (edges) @(posedge step_clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int edges);
    @(posedge ring_step_clk);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b0;
    ring_frames_free = 1;
    repeat (edges) @(posedge ring_step_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b1;
    ring_clocks(3);
    ring_frames_free = 0;
  endtask

  task automatic wait_init();
    int n;
    n = 0;
    while (!(rst_n && !core_in_reset && link_up_edge >= 0 && l2_walker_credits >= l2_credits_at_link_up)) begin
      @(posedge step_clk);
      n++;
      if (n > 3000) begin
        fail("init did not finish");
        finish_run();
      end
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_EDGES) @(posedge step_clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge ring_step_clk);
        #(ring_period_ns * 0.2);
        ring_rst_n = 1'b1;
      end
    join
    wait_init();
  endtask

  // RING ACCESS
  task automatic ring_send(bit forward, logic [31:0] header, logic [31:0] data);
    ring_req_t r;
    r.forward = forward;
    r.header = header;
    r.data = data;
    ring_q.push_back(r);
  endtask

  task automatic ring_result(output ring_rsp_t r);
    int n;
    n = 0;
    while (ring_rsp_q.size() == 0) begin
      @(posedge step_clk);
      n++;
      if (n > 20000) begin
        fail("ring access never finished");
        finish_run();
      end
    end
    r = ring_rsp_q.pop_front();
  endtask

  task automatic ring_access(bit write, logic [15:0] addr, logic [31:0] data, output int status, output logic [31:0] rdata);
    ring_rsp_t r;
    ring_send(0, ring_header(NODE_ID, write, 0, 0, addr), write ? data : 32'(rnd64()));
    ring_result(r);
    status = r.status;
    rdata = r.data;
    if (write && status != 2 && !r.lost && rdata != data)
      fail($sformatf("ring write response to %h carries %h, not the write data %h", addr, rdata, data));
    if (!write && status == 1 && rdata != 0) fail($sformatf("unmapped read of %h returned %h", addr, rdata));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] value);
    int status;
    ring_access(0, addr, '0, status, value);
    if (status != 0) fail($sformatf("register read %h status %0d", addr, status));
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] value);
    int status;
    logic [31:0] echo;
    ring_access(1, addr, value, status, echo);
    if (status != 0) fail($sformatf("register write %h status %0d", addr, status));
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic set_ctx(logic [39:0] page);
    reg_write(REG_CTX_LO, page[31:0]);
    reg_write(REG_CTX_HI, {24'h0, page[39:32]});
    ctx_base = page;
  endtask

  function automatic logic [31:0] status_expected();
    logic [31:0] s;
    s = '0;
    s[0] = 1'b1;
    for (int p = 0; p < PORTS; p++) s[8+p] = walk_active[p] != 0;
    s[19:16] = 4'(l2_walker_credits);
    s[20] = 1'b1;
    return s;
  endfunction

  // Counters compare once traffic has drained; WALK_CACHE_HITS is only reported
  task automatic check_counters(string what, output logic [31:0] cache_hits);
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(16'(REG_LOOKUPS + i), value);
      if (i == CNT_WALK_CACHE_HITS) cache_hits = value;
      else if (value != 32'(exp_cnt[i]))
        fail($sformatf("%s: counter %h reads %0d, the bench counted %0d", what, REG_LOOKUPS + i, value, exp_cnt[i]));
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++) reg_write(16'(REG_LOOKUPS + i), 32'(rnd64()));
    clear_counts();
    for (int i = 0; i < COUNTERS; i++) reg_expect(16'(REG_LOOKUPS + i), 0, "cleared counter");
  endtask

  // MAINTENANCE
  task automatic mnt_post(logic [95:0] b0, logic [95:0] b1, int beats);
    mnt_cmd_t c;
    c.beat0 = b0;
    c.beat1 = b1;
    c.beats = beats;
    mnt_q.push_back(c);
  endtask

  task automatic mnt_wait_idle();
    int n;
    n = 0;
    do begin
      @(posedge step_clk);
      n++;
      if (n > 60000) begin
        fail("maintenance queue never drained");
        finish_run();
      end
    end while (mnt_busy != 0 || mnt_q.size() != 0);
  endtask

  function automatic logic [7:0] next_tag();
    tag_next++;
    return 8'(tag_next);
  endfunction

  task automatic install(int way, bit host, bit global_bit, logic [3:0] perms, logic [3:0] attr, logic [15:0] vmid,
                         logic [15:0] asid, logic [35:0] base, logic [35:0] limit, logic [39:0] out, output int status);
    mnt_post(install_beat0(next_tag(), 4'(way), host, global_bit, perms, attr, vmid, asid, base),
             install_beat1(limit, out), 2);
    mnt_wait_idle();
    status = mnt_last_status;
  endtask

  task automatic install_ok(int way, bit host, bit global_bit, logic [3:0] perms, logic [3:0] attr, logic [15:0] vmid,
                            logic [15:0] asid, logic [35:0] base, logic [35:0] limit, logic [39:0] out);
    int status;
    install(way, host, global_bit, perms, attr, vmid, asid, base, limit, out, status);
  endtask

  task automatic invalidate(int scope, logic [15:0] vmid, logic [15:0] asid, logic [35:0] page);
    mnt_post(invalidate_beat(next_tag(), scope, vmid, asid, page), '0, 1);
    mnt_wait_idle();
  endtask

  // WAYS is found from the install refusals, because the bench may not read the parameter
  task automatic probe_ways();
    int status;
    int found;
    logic [35:0] base;
    found = 2;
    ways = MAX_WAYS;
    for (int w = MAX_WAYS - 1; w >= 3; w -= 2) begin
      ways = w + 1;
      base = page_at(5, 17, VM_PROBE, 9'h1FF, 18'(w * 8));
      mnt_post(install_beat0(next_tag(), 4'(w), 0, 0, 4'hF, 4'h0, VM_PROBE, 16'h0, base),
               install_beat1(base + 3, 40'h1000), 2);
      probe_mode = 1;
      mnt_wait_idle();
      probe_mode = 0;
      if (mnt_last_status == ST_DONE) begin
        found = w + 1;
        break;
      end
      if (mnt_last_status != ST_WAY) fail($sformatf("install into way %0d answered status %0d", w, mnt_last_status));
    end
    ways = found;
    note($sformatf("the block answers as WAYS = %0d", ways));
  endtask

  // TRAFFIC HELPERS
  function automatic lookup_req_t make_req(logic [35:0] gvpn, logic [15:0] asid, logic [15:0] vmid, logic [3:0] access);
    lookup_req_t r;
    r.gvpn = gvpn;
    r.asid = asid;
    r.vmid = vmid;
    r.access = access;
    return r;
  endfunction

  task automatic wait_quiet(int limit);
    int n;
    bit busy;
    n = 0;
    forever begin
      @(posedge step_clk);
      busy = send_pending() != 0 || outstanding_fixed != 0 || outstanding_walks != 0 || mnt_busy != 0;
      for (int p = 0; p < PORTS; p++) busy |= port_holding[p];
      if (!busy) break;
      n++;
      if (n > limit) begin
        fail($sformatf("traffic did not drain: %0d queued, %0d fixed and %0d walks outstanding", send_pending(),
                       outstanding_fixed, outstanding_walks));
        finish_run();
      end
    end
    repeat (4) @(posedge step_clk);
  endtask

  task automatic send(int port, lookup_req_t r);
    send_q[port].push_back(r);
  endtask

  // PAIR GRID
  // One guest range per guest-bank/host-bank pair, and one host range per host bank.
  function automatic logic [35:0] pair_gvpn(int gb, int hb, int offset);
    return page_at(gb, hb * 8 + gb, VM_A, 9'(9'h100 + gb * 8 + hb), 18'(offset));
  endfunction

  function automatic logic [35:0] host_region(int hb);
    return page_at(hb, HOST_SET, VM_A, 9'(9'h0A0 + hb), 18'h0);
  endfunction

  function automatic logic [35:0] pair_gppn(int gb, int hb, int offset);
    return host_region(hb) + 36'(gb * PAIR_PAGES + offset);
  endfunction

  function automatic lookup_req_t pair_req(int gb, int hb, int offset, logic [3:0] access);
    return make_req(pair_gvpn(gb, hb, offset), ASID_A, VM_A, access);
  endfunction

  task automatic install_pair(int gb, int hb, logic [3:0] perms, bit global_bit);
    install_ok(0, 0, global_bit, perms, 4'(gb), VM_A, ASID_A, pair_gvpn(gb, hb, 0), pair_gvpn(gb, hb, PAIR_PAGES - 1),
               40'(pair_gppn(gb, hb, 0)));
  endtask

  task automatic install_host(int hb, logic [3:0] perms);
    install_ok(1, 1, 0, perms, 4'(8 + hb), VM_A, 16'h0, host_region(hb), host_region(hb) + 36'(8 * PAIR_PAGES - 1),
               HOST_OUT_BASE + 40'(hb) * 40'h10_0000);
    hosts_installed |= 1 << hb;
  endtask

  task automatic setup_pairs(int host_mask);
    for (int hb = 0; hb < BANKS; hb++) if (host_mask[hb]) install_host(hb, 4'hF);
    for (int gb = 0; gb < BANKS; gb++)
      for (int hb = 0; hb < BANKS; hb++) install_pair(gb, hb, 4'hF, 0);
  endtask

  // Host tables for the pair outputs, for lookups whose host range is missing
  task automatic map_pair_outputs(int hb, int pages, int fault_percent);
    for (int gb = 0; gb < BANKS; gb++)
      for (int o = 0; o < pages; o++)
        host_map(VM_A, pair_gppn(gb, hb, o), 64'h20_0000_0000 + longint'(rnd(1 << 24)),
                 chance(fault_percent) ? 4'(rnd(16)) : 4'hF, 4'(rnd(16)), !chance(fault_percent / 2));
  endtask

  // Guest tables for gvpns outside every range: eight pages in each of several regions
  logic [35:0] miss_gvpns[$];

  task automatic build_guest_tables(logic [15:0] vm, logic [15:0] asid, int regions, int fault_percent);
    logic [35:0] gvpn;
    logic [35:0] gppn;
    for (int r = 0; r < regions; r++) begin
      for (int k = 0; k < 8; k++) begin
        gvpn = page_at(int'(rnd(8)), int'(rnd(64)), vm, 9'(9'h1C0 + miss_gvpns.size() / 8), 18'(k * 37 + r));
        gppn = 36'h4_0000_0000 + 36'(rnd(1 << 26));
        host_map(vm, gppn, 64'h28_0000_0000 + longint'(rnd(1 << 24)), chance(fault_percent) ? 4'(rnd(16)) : 4'hF,
                 4'(rnd(16)), !chance(fault_percent / 2));
        guest_map(vm, asid, gvpn, gppn, chance(fault_percent) ? 4'(rnd(16)) : 4'hF, 4'(rnd(16)),
                  !chance(fault_percent / 2));
        miss_gvpns.push_back(gvpn);
      end
    end
  endtask

  task automatic common_setup();
    start_up();
    ctx_pages.delete();
    ctx_pages.push_back(CTX_PAGE);
    ctx_pages.push_back(40'h0);
    vm_create(VM_A);
    vm_create(VM_B);
    probe_ways();
    set_ctx(CTX_PAGE);
  endtask

  function automatic logic [3:0] random_access(int stream = STREAM_SEQUENCE);
    case (rnd(8, stream))
      0: return 4'b0010;
      1: return 4'b0100;
      2: return 4'b1001;
      3: return 4'(rnd(16, stream));
      default: return 4'b0001;
    endcase
  endfunction

  // FIGURES
  task automatic figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Hits whose response edge falls in [start, start + length), per 1000 cycles
  function automatic longint hits_per_kcycle(longint start, longint length);
    longint n;
    n = 0;
    foreach (hit_log[i]) if (hit_log[i].at_edge >= start && hit_log[i].at_edge < start + length) n++;
    return n * 1000 / length;
  endfunction

  // Idle ports show ready on every other edge, all together
  task automatic check_ready_pattern();
    logic [7:0] previous;
    @(posedge step_clk);
    previous = lk_req_ready;
    repeat (16) begin
      @(posedge step_clk);
      if ((lk_req_ready != 8'h00 && lk_req_ready != 8'hFF) || lk_req_ready == previous)
        fail($sformatf("idle lookup ready %b after %b; expected all ports together on alternate edges", lk_req_ready, previous));
      previous = lk_req_ready;
    end
  endtask

  // LATENCY
  task automatic test_latency();
    int latency_min;
    int latency_max;
    int pairs;
    int seen[BANKS*BANKS];
    logic [31:0] cache_hits;
    common_setup();
    setup_pairs(8'hFF);
    check_ready_pattern();
    log_hits = 1;
    hit_log.delete();

    // One lookup in flight at a time
    for (int i = 0; i < BANKS * BANKS; i++) begin
      send(i % PORTS, pair_req(i / BANKS, i % BANKS, int'(rnd(PAIR_PAGES)), random_access()));
      wait_quiet(400);
    end

    // Eight ports each slot, to eight distinct guest banks and eight distinct host banks
    at_negedge();
    for (int k = 0; k < BANKS * BANKS; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, pair_req((p + k) % BANKS, (p + k + k / BANKS) % BANKS, int'(rnd(PAIR_PAGES)), random_access()));
    wait_quiet(2000);

    latency_min = 1000;
    latency_max = 0;
    foreach (seen[i]) seen[i] = 0;
    foreach (hit_log[i]) begin
      if (hit_log[i].hbank < 0) continue;
      seen[hit_log[i].gbank * BANKS + hit_log[i].hbank]++;
      if (hit_log[i].latency < latency_min) latency_min = hit_log[i].latency;
      if (hit_log[i].latency > latency_max) latency_max = hit_log[i].latency;
    end
    pairs = 0;
    foreach (seen[i]) if (seen[i] > 0) pairs++;
    if (hit_log.size() != BANKS * BANKS * (PORTS + 1))
      fail($sformatf("%0d nested hits seen, expected %0d", hit_log.size(), BANKS * BANKS * (PORTS + 1)));
    figure("hit_latency_max_cycles", latency_max);
    figure("hit_latency_spread_cycles", latency_max - latency_min);
    figure("bank_pairs_measured", pairs);
    if (latency_max > 15) fail($sformatf("nested hit latency %0d above 15 cycles", latency_max));
    if (latency_max != latency_min) fail($sformatf("nested hit latency spread %0d..%0d", latency_min, latency_max));
    if (pairs != BANKS * BANKS) fail($sformatf("only %0d bank pairs measured", pairs));
    check_counters("latency", cache_hits);
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint first;
    longint rate;
    logic [31:0] cache_hits;
    common_setup();
    setup_pairs(8'hFF);
    idle_percent = 0;
    log_hits = 1;
    hit_log.delete();

    at_negedge();
    for (int k = 0; k < 1200; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, pair_req((p + k) % BANKS, (p + 2 * k + 3) % BANKS, int'(rnd(PAIR_PAGES)), 4'b0001));
    wait_quiet(6000);
    first = hit_log.size() > 0 ? hit_log[0].at_edge : 0;
    rate = hits_per_kcycle(first + 100, 2000);
    figure("nested_hits_per_kcycle", rate);
    if (rate < 4000) fail($sformatf("sustained workload reached %0d nested hits per 1000 cycles", rate));

    // Random bank spread, retries replayed
    hit_log.delete();
    at_negedge();
    for (int k = 0; k < 600; k++)
      for (int p = 0; p < PORTS; p++)
        send(p, pair_req(int'(rnd(BANKS)), int'(rnd(BANKS)), int'(rnd(PAIR_PAGES)), 4'b0001));
    wait_quiet(8000);
    first = hit_log.size() > 0 ? hit_log[0].at_edge : 0;
    figure("random_hits_per_kcycle", hits_per_kcycle(first + 100, 1000));
    check_counters("workload", cache_hits);
  endtask

  // RANDOM TRAFFIC
  function automatic lookup_req_t random_lookup(int miss_a, int miss_b, int stream = STREAM_SEQUENCE);
    int r;
    int index;
    r = int'(rnd(100, stream));
    if (r < 50)
      return pair_req(int'(rnd(BANKS, stream)), int'(rnd(BANKS, stream)), int'(rnd(32, stream)), random_access(stream));
    if (r < 56)
      return make_req(pair_gvpn(int'(rnd(BANKS, stream)), int'(rnd(BANKS, stream)), int'(rnd(32, stream))), ASID_B, VM_A,
                      random_access(stream));
    if (r < 62) return make_req(pair_gvpn(3, 0, int'(rnd(301, stream))), ASID_A, VM_A, random_access(stream));
    index = int'(rnd(miss_a, stream));
    if (r < 78) return make_req(miss_gvpns[index], ASID_A, VM_A, random_access(stream));
    index = miss_a + int'(rnd(miss_b, stream));
    if (r < 84 && miss_b > 0) return make_req(miss_gvpns[index], ASID_B, VM_A, random_access(stream));
    if (r < 88) return make_req(36'(rnd64(stream)), ASID_A, VM_B, random_access(stream));
    if (r < 91) return make_req(36'(rnd64(stream)), ASID_A, VM_C, random_access(stream));
    return make_req(36'(rnd64(stream)), ASID_A, VM_A, random_access(stream));
  endfunction

  task automatic random_setup();
    logic [63:0] no_context;
    common_setup();
    no_context = '0;
    mem_write(longint'(CTX_PAGE) * 4096 + longint'(VM_B) * 16 + 8, no_context);
    for (int hb = 0; hb < BANKS - 1; hb++) install_host(hb, hb == 5 ? 4'b0101 : 4'hF);
    for (int gb = 0; gb < BANKS; gb++)
      for (int hb = 0; hb < BANKS; hb++)
        install_pair(gb, hb, (gb + hb) % 5 == 0 ? 4'b0011 : 4'hF, gb == 2);
    // Overlapping range in a higher way of one set; the lower way wins where both match
    install_ok(2, 0, 0, 4'hF, 4'h6, VM_A, ASID_A, pair_gvpn(3, 0, 100), pair_gvpn(3, 0, 300),
               40'(pair_gppn(3, 1, 0)));
    map_pair_outputs(7, 32, 20);
    miss_gvpns.delete();
    build_guest_tables(VM_A, ASID_A, 4, 20);
    build_guest_tables(VM_A, ASID_B, 1, 0);
  endtask

  task automatic test_random();
    logic [31:0] cache_hits;
    random_setup();
    idle_percent = 20;
    l2_min_delay = 1;
    l2_max_delay = 12;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 90; k++) send(p, random_lookup(32, 8));
    wait_quiet(60000);
    note($sformatf("random: %0d accepted, %0d hits, %0d faults, %0d walks, %0d retries (%0d host), %0d walk completions",
                   accepts_seen, fixed_seen[0], fixed_seen[1], fixed_seen[2], fixed_seen[3], exp_cnt[CNT_RETRIES_HOST], walk_done_seen));
    if (fixed_seen[KIND_WALK] == 0 || fixed_seen[KIND_RETRY] == 0 || fixed_seen[KIND_FAULT] == 0)
      fail("random traffic did not reach every response kind");
    check_counters("random", cache_hits);
    reg_expect(REG_STATUS, status_expected(), "idle STATUS");
    note($sformatf("WALK_CACHE_HITS = %0d", cache_hits));
    if (cache_hits == 0) fail("no walk-cache hit in random traffic that repeats walks");
  endtask

  // MAINTENANCE UNDER LOAD
  bit traffic_on;
  longint max_install_latency;
  longint max_inval_latency;

  // Traffic threads run beside the sequence, so they act at a step of their own and draw their own numbers
  task automatic traffic_step();
    @(posedge clk);
    #(TRAFFIC_STEP_NS);
  endtask

  task automatic background_traffic(int miss_a, int miss_b);
    while (traffic_on) begin
      for (int p = 0; p < PORTS; p++)
        if (send_q[p].size() < 2 && replay_q[p].size() < 3) send(p, random_lookup(miss_a, miss_b, STREAM_TRAFFIC));
      traffic_step();
    end
  endtask

  task automatic mnt_checked(logic [95:0] b0, logic [95:0] b1, int beats);
    longint bound;
    mnt_post(b0, b1, beats);
    mnt_wait_idle();
    if (b0[95:92] == OP_INVALIDATE) begin
      bound = 6000;
      if (mnt_last_latency > max_inval_latency) max_inval_latency = mnt_last_latency;
    end else begin
      bound = 120;
      if (mnt_last_latency > max_install_latency) max_install_latency = mnt_last_latency;
    end
    if (mnt_last_latency > bound)
      fail($sformatf("maintenance command %h answered %0d cycles after its last beat", b0, mnt_last_latency));
  endtask

  task automatic pair_install_checked(int gb, int hb, int out_gb, int out_hb, logic [3:0] perms, bit global_bit);
    mnt_checked(install_beat0(next_tag(), 4'h0, 0, global_bit, perms, 4'(rnd(16)), VM_A, ASID_A, pair_gvpn(gb, hb, 0)),
                install_beat1(pair_gvpn(gb, hb, PAIR_PAGES - 1), 40'(pair_gppn(out_gb, out_hb, 0))), 2);
  endtask

  task automatic inval_checked(int scope, logic [15:0] vmid, logic [15:0] asid, logic [35:0] page);
    mnt_checked(invalidate_beat(next_tag(), scope, vmid, asid, page), '0, 1);
  endtask

  // A table entry changes, so the walks after the next invalidation must see the new value
  task automatic change_guest_leaf(logic [15:0] vm, logic [15:0] asid, logic [35:0] gvpn);
    logic [35:0] gppn;
    gppn = 36'h5_0000_0000 + 36'(rnd(1 << 26));
    host_map(vm, gppn, 64'h2C_0000_0000 + longint'(rnd(1 << 24)), 4'hF, 4'(rnd(16)), 1);
    guest_map(vm, asid, gvpn, gppn, 4'hF, 4'(rnd(16)), 1);
  endtask

  function automatic logic [35:0] pick_miss(int n);
    int index;
    index = int'(rnd(n));
    return miss_gvpns[index];
  endfunction

  task automatic move_leaf_table(logic [15:0] vm, logic [15:0] asid, logic [35:0] gvpn);
    logic [35:0] gppn;
    gppn = 36'h6_0000_0000 + 36'(rnd(1 << 26));
    host_map(vm, gppn, 64'h2E_0000_0000 + longint'(rnd(1 << 24)), 4'hF, 4'(rnd(16)), 1);
    relocate_guest_table(vm, asid, gvpn, 0, make_entry(gppn, 4'hF, 4'(rnd(16)), 1));
  endtask

  task automatic test_maint();
    logic [31:0] cache_hits;
    int gb;
    int hb;
    random_setup();
    live = 1;
    mnt_rsp_hold_percent = 30;
    mnt_early_percent = 30;
    idle_percent = 10;
    max_install_latency = 0;
    max_inval_latency = 0;
    traffic_on = 1;
    fork
      background_traffic(32, 8);
    join_none
    clocks(200);

    // Installs that replace ranges in use
    repeat (16) begin
      gb = int'(rnd(BANKS));
      hb = int'(rnd(BANKS));
      pair_install_checked(gb, hb, int'(rnd(BANKS)), int'(rnd(BANKS - 1)), chance(20) ? 4'b0011 : 4'hF, chance(20));
      clocks(int'(rnd(40)));
    end

    // A host range appears and is cleared again
    mnt_checked(install_beat0(next_tag(), 4'h1, 1, 0, 4'hF, 4'h3, VM_A, 16'h0, host_region(7)),
                install_beat1(host_region(7) + 36'(8 * PAIR_PAGES - 1), 40'h17_0000_0000), 2);
    clocks(100);
    inval_checked(2, VM_A, 16'h0, host_region(7));

    // Scope 2 on guest regions in use
    repeat (4) begin
      gb = int'(rnd(BANKS));
      hb = int'(rnd(BANKS - 1));
      inval_checked(2, VM_A, ASID_A, pair_gvpn(gb, hb, 5));
      clocks(60);
      pair_install_checked(gb, hb, gb, hb, 4'hF, 0);
    end

    // Table changes, each followed by an invalidation that leaves the ranges of VM_A alone
    repeat (3) begin
      change_guest_leaf(VM_A, ASID_A, pick_miss(32));
      move_leaf_table(VM_A, ASID_A, pick_miss(32));
      host_map(VM_A, pair_gppn(int'(rnd(BANKS)), 7, int'(rnd(32))), 64'h24_0000_0000 + longint'(rnd(1 << 20)), 4'hF,
               4'(rnd(16)), 1);
      clocks(int'(rnd(100)));
      inval_checked(1, VM_B, 16'h0, '0);
      clocks(200);
    end

    // Guest-stage ASID scope, then VM scope, then everything
    change_guest_leaf(VM_A, ASID_A, pick_miss(32));
    inval_checked(3, VM_A, ASID_A, '0);
    clocks(300);
    for (int g = 0; g < BANKS; g++) pair_install_checked(g, int'(rnd(BANKS - 1)), g, int'(rnd(BANKS - 1)), 4'hF, 0);
    clocks(200);
    inval_checked(1, VM_A, 16'h0, '0);
    clocks(200);
    for (int g = 0; g < BANKS; g++) pair_install_checked(g, g, g, g, 4'hF, 0);
    for (int h = 0; h < BANKS - 1; h++)
      mnt_checked(install_beat0(next_tag(), 4'h1, 1, 0, 4'hF, 4'(h), VM_A, 16'h0, host_region(h)),
                  install_beat1(host_region(h) + 36'(8 * PAIR_PAGES - 1), HOST_OUT_BASE + 40'(h) * 40'h10_0000), 2);
    clocks(200);
    move_leaf_table(VM_A, ASID_A, pick_miss(32));
    inval_checked(0, 16'h0, 16'h0, '0);
    clocks(100);
    traffic_on = 0;
    wait_quiet(20000);

    // One guest bank loaded by every port while installs target it
    setup_pairs(8'h7F);
    at_negedge();
    for (int k = 0; k < 200; k++)
      for (int p = 0; p < PORTS; p++) send(p, pair_req(3, (p + k) % (BANKS - 1), int'(rnd(PAIR_PAGES)), 4'b0001));
    clocks(40);
    repeat (6) begin
      pair_install_checked(3, int'(rnd(BANKS - 1)), 3, int'(rnd(BANKS - 1)), 4'hF, 0);
      clocks(int'(rnd(20)));
    end
    wait_quiet(20000);
    note($sformatf("maintenance latency after the last beat: installs %0d, invalidations %0d cycles",
                   max_install_latency, max_inval_latency));
    check_counters("maint", cache_hits);
  endtask

  // ERRORS ON THE READ LINK AND REFUSED COMMANDS
  task automatic wait_walk_done(int port);
    int n;
    n = 0;
    while (walk_active[port] != 0 || outstanding_fixed != 0) begin
      @(posedge step_clk);
      n++;
      if (n > 20000) begin
        fail($sformatf("walk on port %0d never completed", port));
        finish_run();
      end
    end
  endtask

  task automatic expect_refusal(logic [95:0] b0, logic [95:0] b1, int beats, int status);
    mnt_post(b0, b1, beats);
    mnt_wait_idle();
    if (mnt_last_status != status)
      fail($sformatf("command %h answered status %0d, expected %0d", b0, mnt_last_status, status));
  endtask

  task automatic test_errors();
    logic [31:0] cache_hits;
    logic [35:0] base;
    logic [35:0] gvpn;
    int seen_before;
    common_setup();
    miss_gvpns.delete();
    build_guest_tables(VM_A, ASID_A, 3, 0);
    setup_pairs(8'hFF);
    l2_min_delay = 2;
    l2_max_delay = 10;

    // Error on beat 0 of the first read; beat 1 is held back while the port keeps missing
    l2_error_next[3] = 1;
    l2_hold_next[3] = 150;
    send(3, make_req(miss_gvpns[0], ASID_A, VM_A, 4'b0001));
    clocks(30);
    repeat (4) send(3, make_req(miss_gvpns[1], ASID_A, VM_A, 4'b0001));
    wait_quiet(4000);

    // Error on beat 1 with beat 0 late, and on both beats
    l2_error_next[4] = 2;
    l2_hold_next[4] = 80;
    send(4, make_req(miss_gvpns[2], ASID_A, VM_A, 4'b0001));
    l2_error_next[5] = 3;
    send(5, make_req(miss_gvpns[3], ASID_A, VM_A, 4'b0001));
    wait_quiet(4000);

    // Error in the middle of a walk
    seen_before = l2_reads_slot[6];
    send(6, make_req(miss_gvpns[9], ASID_A, VM_A, 4'b0001));
    while (l2_reads_slot[6] < seen_before + 3) @(posedge step_clk);
    l2_error_next[6] = 1;
    wait_quiet(4000);
    l2_error_next[6] = 0;

    // Stale beats: idle slots, then a repeated beat number inside a read
    l2_stale_q.push_back('{slot: 5, beat: 0, counted: 1});
    l2_stale_q.push_back('{slot: 0, beat: 1, counted: 1});
    l2_stale_q.push_back('{slot: 7, beat: 1, counted: 1});
    clocks(10);
    l2_dup_next[2] = 1;
    send(2, make_req(miss_gvpns[17], ASID_A, VM_A, 4'b0001));
    wait_quiet(4000);
    l2_dup_next[1] = 1;
    send(1, make_req(miss_gvpns[20], ASID_A, VM_A, 4'b0001));
    wait_quiet(4000);
    check_counters("read-link errors", cache_hits);

    // Refusals, in the order the checks are made
    base = pair_gvpn(1, 1, 0);
    expect_refusal(install_beat0(next_tag(), 4'h0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, base),
                   install_beat1(base + 36'h4_0000, 40'h10), 2, ST_CROSSES);
    expect_refusal(install_beat0(next_tag(), 4'h0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, base + 36'h4_0005),
                   install_beat1(base + 36'h3, 40'h10), 2, ST_CROSSES);
    expect_refusal(install_beat0(next_tag(), 4'h0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, base + 36'h20),
                   install_beat1(base + 36'h1F, 40'hF_FFFF_FFFF), 2, ST_ORDER);
    expect_refusal(install_beat0(next_tag(), 4'h0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, base),
                   install_beat1(base + 36'hA, 40'hF_FFFF_FFF6), 2, ST_RANGE);
    expect_refusal(install_beat0(next_tag(), 4'h0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, base),
                   install_beat1(base, 40'h10_0000_0000), 2, ST_RANGE);
    expect_refusal(install_beat0(next_tag(), 4'h0, 1, 0, 4'hF, 4'h0, VM_A, ASID_A, base),
                   install_beat1(base + 36'h5, 40'hFF_FFFF_FFFB), 2, ST_RANGE);
    expect_refusal(install_beat0(next_tag(), 4'hF, 1, 0, 4'hF, 4'h0, VM_A, ASID_A, base),
                   install_beat1(base + 36'h5, 40'hFF_FFFF_FFFB), 2, ST_RANGE);
    for (int w = ways; w < 16; w++)
      expect_refusal(install_beat0(next_tag(), 4'(w), 0, 0, 4'hF, 4'h0, VM_A, ASID_A, base),
                     install_beat1(base + 36'h5, 40'h10), 2, ST_WAY);
    for (int op = 0; op < 16; op++) begin
      if (op == OP_INSTALL || op == OP_INVALIDATE) continue;
      expect_refusal({4'(op), next_tag(), 84'(rnd64())}, '0, 1, ST_OPCODE);
    end
    // The refused installs left the pair ranges in place
    for (int p = 0; p < PORTS; p++) send(p, pair_req(1, 1, int'(rnd(PAIR_PAGES)), 4'b0001));
    wait_quiet(2000);

    // Output at the top of the guest and host spaces is accepted and translates
    expect_refusal(install_beat0(next_tag(), 4'h1, 1, 0, 4'hF, 4'h2, VM_A, 16'h0, 36'hF_FFFF_FF00),
                   install_beat1(36'hF_FFFF_FFFF, 40'hFF_FFFF_FF00), 2, ST_DONE);
    gvpn = page_at(6, 40, VM_A, 9'h1A5, 18'h100);
    expect_refusal(install_beat0(next_tag(), 4'h1, 0, 0, 4'hF, 4'h1, VM_A, ASID_A, gvpn),
                   install_beat1(gvpn + 36'hFF, 40'hF_FFFF_FF00), 2, ST_DONE);
    expect_refusal(install_beat0(next_tag(), 4'h2, 0, 0, 4'hF, 4'h1, VM_A, ASID_A, gvpn),
                   install_beat1(gvpn + 36'h100, 40'hF_FFFF_FF00), 2, ST_RANGE);
    send(0, make_req(gvpn + 36'hFF, ASID_A, VM_A, 4'b0001));
    send(1, make_req(gvpn, ASID_A, VM_A, 4'b0001));
    send(2, make_req(gvpn + 36'h80, ASID_A, VM_A, 4'b1000));
    wait_quiet(2000);
    check_counters("refusals", cache_hits);

    // Stale beats before the first credit after a core reset
    l2_stale_at_link_up = 2;
    core_reset_pulse(RESET_EDGES);
    wait_init();
    l2_stale_at_link_up = 0;
    clocks(10);
    set_ctx(CTX_PAGE);
    send(4, make_req(miss_gvpns[5], ASID_A, VM_A, 4'b0001));
    wait_quiet(4000);
    check_counters("after reset", cache_hits);
  endtask

  // WALK-CACHE SETS
  function automatic logic [7:0] set_a(logic [35:0] page);
    return page[7:0] ^ VM_A[7:0];
  endfunction

  function automatic logic [7:0] set_b(logic [35:0] gvpn, int code);
    logic [26:0] prefix;
    prefix = code == 0 ? 27'h0 : code == 1 ? 27'(gvpn[35:27]) : code == 2 ? 27'(gvpn[35:18]) : gvpn[35:9];
    return prefix[7:0] ^ prefix[15:8] ^ prefix[23:16] ^ 8'(prefix[26:24]) ^ ASID_A[7:0] ^ ASID_A[15:8]
           ^ VM_A[7:0] ^ VM_A[15:8] ^ 8'(code);
  endfunction

  // No entry that a walk of other_gvpn may place shares a set with the level-1 entry or leaf table page of gvpn
  function automatic bit walk_cache_apart(logic [35:0] gvpn, logic [35:0] other_gvpn);
    logic [35:0] pages[$];
    for (int code = 0; code < 4; code++) if (set_b(other_gvpn, code) == set_b(gvpn, 3)) return 0;
    pages.push_back(vms[int'(VM_A)].asid_table + 36'(ASID_A[15:9]));
    for (int level = 3; level >= 0; level--) pages.push_back(guest_table_page(VM_A, ASID_A, other_gvpn, level));
    foreach (pages[i]) if (set_a(pages[i]) == set_a(guest_table_page(VM_A, ASID_A, gvpn, 0))) return 0;
    return 1;
  endfunction

  // REGISTER RING
  task automatic test_ring();
    int status;
    logic [31:0] value;
    logic [31:0] cache_hits;
    logic [7:0] node;
    longint before_reads;
    longint first_reads;
    longint second_reads;
    longint third_reads;
    logic [35:0] neighbours[8];
    common_setup();
    miss_gvpns.delete();
    build_guest_tables(VM_A, ASID_A, 2, 0);
    setup_pairs(8'hFF);

    // Leaves beside the repeated walk's own, each at a level-1 index one bit apart
    foreach (neighbours[k]) begin
      neighbours[k] = miss_gvpns[8] ^ (36'h200 << k);
      guest_map(VM_A, ASID_A, neighbours[k], 36'h4_1000_0000 + 36'(k), 4'hF, 4'h3, 1);
      host_map(VM_A, 36'h4_1000_0000 + 36'(k), 64'h2B_0000_0000 + longint'(k), 4'hF, 4'h9, 1);
    end

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, status_expected(), "idle STATUS");
    ring_access(1, REG_ID, 32'h1234_5678, status, value);
    if (status != 0) fail($sformatf("write to ID answered status %0d", status));
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_access(1, REG_STATUS, 32'hFFFF_FFFF, status, value);
    if (status != 0) fail($sformatf("write to STATUS answered status %0d", status));
    reg_expect(REG_STATUS, status_expected(), "STATUS after a write");

    // CTX_BASE holds 40 bits
    reg_write(REG_CTX_LO, 32'hDEAD_BEEF);
    reg_write(REG_CTX_HI, 32'hFFFF_FFFF);
    reg_expect(REG_CTX_LO, 32'hDEAD_BEEF, "CTX_BASE_LO");
    reg_expect(REG_CTX_HI, 32'h0000_00FF, "CTX_BASE_HI");
    reg_write(REG_CTX_HI, 32'h0000_0012);
    reg_expect(REG_CTX_HI, 32'h0000_0012, "CTX_BASE_HI");
    set_ctx(CTX_PAGE);
    reg_expect(REG_CTX_LO, CTX_PAGE[31:0], "CTX_BASE_LO");
    reg_expect(REG_CTX_HI, {24'h0, CTX_PAGE[39:32]}, "CTX_BASE_HI");

    // Unmapped words, some of them aliases of mapped ones in the low address bits
    for (int i = 0; i < 9; i++) begin
      logic [15:0] addr;
      addr = i == 0 ? 16'h0004 : i == 1 ? 16'h000F : i == 2 ? 16'h001C : i == 3 ? 16'h001F : i == 4 ? 16'h0020 :
             i == 5 ? 16'h0101 : i == 6 ? 16'h0110 : i == 7 ? 16'h8003 : 16'hFFFF;
      ring_access(0, addr, '0, status, value);
      if (status != 1) fail($sformatf("read of unmapped %h answered status %0d", addr, status));
      ring_access(1, addr, 32'hA5A5_5A5A, status, value);
      if (status != 1) fail($sformatf("write of unmapped %h answered status %0d", addr, status));
    end
    reg_expect(REG_CTX_LO, CTX_PAGE[31:0], "CTX_BASE_LO after unmapped writes");
    reg_expect(REG_CTX_HI, {24'h0, CTX_PAGE[39:32]}, "CTX_BASE_HI after unmapped writes");

    // Frames for other nodes, and responses, pass through one ring cycle later
    for (int i = 0; i < 12; i++) begin
      node = i < 8 ? 8'(i * 37 + 2) : 8'hFF;
      if (node == NODE_ID) node = 8'h00;
      ring_send(1, {node, 24'(rnd64())}, 32'(rnd64()));
      ring_send(1, {NODE_ID, 1'b1 & 1'(rnd(2)), 1'b1, 22'(rnd64())}, 32'(rnd64()));
    end
    for (int i = 0; i < 24; i++) begin
      ring_rsp_t r;
      ring_result(r);
    end

    // Counters against the bench's own counts
    clear_counters();
    for (int p = 0; p < PORTS; p++) send(p, pair_req(p, (p + 3) % BANKS, int'(rnd(PAIR_PAGES)), 4'b0001));
    wait_quiet(2000);
    at_negedge();
    send(0, pair_req(0, 5, 1, 4'b0001));
    send(1, pair_req(1, 5, 2, 4'b0001));
    send(2, pair_req(2, 5, 3, 4'b0001));
    wait_quiet(2000);
    install_pair(4, 4, 4'b0001, 0);
    send(5, pair_req(4, 4, 7, 4'b0010));
    send(6, make_req(miss_gvpns[0], ASID_A, VM_A, 4'b0001));
    send(6, make_req(miss_gvpns[1], ASID_A, VM_A, 4'b0001));
    expect_refusal({4'd9, next_tag(), 84'h0}, '0, 1, ST_OPCODE);
    l2_stale_q.push_back('{slot: 2, beat: 0, counted: 1});
    wait_quiet(4000);
    if (fixed_seen[KIND_RETRY] == 0) fail("no retry reached in the counter traffic");

    // A walk held on its last read shows in STATUS
    l2_hold_next[7] = 400;
    send(7, make_req(miss_gvpns[3], ASID_A, VM_A, 4'b0001));
    while (walk_active[7] == 0) @(posedge step_clk);
    clocks(60);
    reg_expect(REG_STATUS, status_expected(), "STATUS with a walk outstanding");
    wait_quiet(4000);

    // The same walk twice: the second finds its upper levels in the walk cache
    before_reads = exp_cnt[CNT_READS];
    send(2, make_req(miss_gvpns[8], ASID_A, VM_A, 4'b0001));
    wait_quiet(4000);
    first_reads = exp_cnt[CNT_READS] - before_reads;
    send(2, make_req(miss_gvpns[8], ASID_A, VM_A, 4'b0001));
    wait_quiet(4000);
    second_reads = exp_cnt[CNT_READS] - before_reads - first_reads;
    check_counters("ring counters", cache_hits);
    note($sformatf("repeated walk: %0d reads, then %0d; WALK_CACHE_HITS %0d", first_reads, second_reads, cache_hits));
    if (second_reads != 6) fail($sformatf("a repeated walk made %0d reads, not the six left by the walk cache", second_reads));

    // A walk whose entries all fall in other sets leaves the repeated walk's two entries in place
    foreach (neighbours[k]) begin
      if (!walk_cache_apart(miss_gvpns[8], neighbours[k])) fail($sformatf("neighbour %0d shares a walk-cache set", k));
      send(2, make_req(neighbours[k], ASID_A, VM_A, 4'b0001));
      wait_quiet(4000);
      before_reads = exp_cnt[CNT_READS];
      send(2, make_req(miss_gvpns[8], ASID_A, VM_A, 4'b0001));
      wait_quiet(4000);
      third_reads = exp_cnt[CNT_READS] - before_reads;
      if (third_reads != 6)
        fail($sformatf("after a walk in other sets (neighbour %0d) the repeated walk made %0d reads, not six", k, third_reads));
    end
    clear_counters();
  endtask

  // CORE RESET
  task automatic ring_read_after_reset(string what);
    ring_rsp_t r;
    ring_result(r);
    if (r.lost) fail($sformatf("%s: ring access lost", what));
    else if (r.status == 0 && r.data != ID_VALUE) fail($sformatf("%s: ID read done with data %h", what, r.data));
    else if (r.status != 0 && r.status != 2) fail($sformatf("%s: ring access answered status %0d", what, r.status));
  endtask

  task automatic test_reset_core();
    logic [31:0] cache_hits;
    ring_rsp_t r;
    longint t0;
    int transfer;
    int n;
    random_setup();
    l2_min_delay = 5;
    l2_max_delay = 40;
    idle_percent = 0;

    // Reset in the middle of lookups, walks with reads outstanding, a sweep and a ring access
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 12; k++) send(p, random_lookup(32, 8));
    clocks(20);
    mnt_post(invalidate_beat(next_tag(), 0, 16'h0, 16'h0, '0), '0, 1);
    n = 0;
    while (n < 2000) begin
      bit reads;
      reads = 0;
      for (int s = 0; s < PORTS; s++) if (l2_outstanding[s] != 0) reads = 1;
      if (reads && outstanding_walks > 1 && n > 100) break;
      @(posedge step_clk);
      n++;
    end
    if (n >= 2000) fail("no walk with a read outstanding before the core reset");
    ring_send(0, ring_header(NODE_ID, 0, 0, 0, REG_ID), 32'h0);
    clocks(int'(rnd(30)));
    core_reset_pulse(RESET_EDGES + int'(rnd(8)));
    ring_read_after_reset("ring access across a core reset");
    wait_init();
    for (int p = 0; p < PORTS; p++) begin
      send_q[p].delete();
      replay_q[p].delete();
      replay_due[p].delete();
    end
    mnt_q.delete();
    wait_quiet(8000);

    // Register state after the reset; the tables are empty, so a former hit now walks
    reg_expect(REG_CTX_LO, 32'h0, "CTX_BASE_LO after core reset");
    reg_expect(REG_CTX_HI, 32'h0, "CTX_BASE_HI after core reset");
    reg_expect(REG_STATUS, status_expected(), "STATUS after core reset");
    check_counters("after core reset", cache_hits);
    for (int p = 0; p < PORTS; p++) send(p, pair_req(p, (p + 1) % BANKS, 9, 4'b0001));
    wait_quiet(8000);

    // Ring access in the middle of a long core reset is answered at once with status 2
    fork
      core_reset_pulse(120);
    join_none
    clocks(50);
    ring_send(0, ring_header(NODE_ID, 0, 0, 0, REG_ID), 32'h0);
    ring_result(r);
    if (r.status != 2) fail($sformatf("ring access during core reset answered status %0d", r.status));
    if (r.latency > 7) fail($sformatf("status 2 sampled %0d ring cycles after the header was sent", r.latency));
    while (!rst_n) @(posedge step_clk);
    wait_init();

    // Accesses presented in the first cycle after the reset ends
    @(posedge step_clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    clocks(8);
    for (int p = 0; p < PORTS; p++) send(p, pair_req(p, p, 3, 4'b0001));
    mnt_post(install_beat0(next_tag(), 4'h0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, pair_gvpn(0, 0, 0)),
             install_beat1(pair_gvpn(0, 0, PAIR_PAGES - 1), 40'(pair_gppn(0, 0, 0))), 2);
    clocks(RESET_EDGES - 8);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    raw_slot = 3'h3;
    raw_beat = 1'b1;
    ring_send(0, ring_header(NODE_ID, 0, 0, 0, REG_ID), 32'h0);
    @(posedge step_clk);
    #(period_ns * 0.1);
    raw_beat = 1'b0;
    ring_read_after_reset("ring access right after core reset");

    // A beat during init comes before the first credit, so it is counted
    clocks(60);
    #(period_ns * 0.2);
    raw_slot = 3'h6;
    raw_beat = 1'b1;
    @(posedge step_clk);
    #(period_ns * 0.1);
    raw_beat = 1'b0;
    exp_cnt[CNT_STALE_BEATS]++;
    wait_init();
    wait_quiet(8000);
    check_counters("first cycle after core reset", cache_hits);

    // A core reset in each cycle of a ring transfer
    // The read is of CTX_BASE_LO, which the reset clears, so a read done must carry the value from before it
    t0 = cycle;
    reg_expect(REG_ID, ID_VALUE, "ID");
    transfer = int'(cycle - t0);
    for (int offset = 0; offset < transfer + 6; offset += 3) begin
      bit write;
      write = offset % 2 == 1;
      if (!write) reg_write(REG_CTX_LO, 32'h0000_0DEF);
      ring_send(0, ring_header(NODE_ID, write, 0, 0, REG_CTX_LO), 32'h0000_0ABC);
      clocks(offset);
      core_reset_pulse(RESET_EDGES);
      ring_result(r);
      if (r.lost) fail($sformatf("core reset %0d cycles into a ring transfer lost the access", offset));
      else if (r.status != 0 && r.status != 2)
        fail($sformatf("core reset %0d cycles into a ring transfer: status %0d", offset, r.status));
      else if (!write && r.status == 0 && r.data != 32'h0000_0DEF)
        fail($sformatf("core reset %0d cycles into a ring read: done with data %h, not the %h held before the reset", offset, r.data,
                       32'h0000_0DEF));
      else if (!write && r.status == 2 && r.data != 0)
        fail($sformatf("core reset %0d cycles into a ring read: status 2 with data %h", offset, r.data));
      wait_init();
      if (write) begin
        logic [31:0] value;
        reg_read(REG_CTX_LO, value);
        if ((value != 0 && value != 32'h0000_0ABC) || (r.status == 2 && value != 0))
          fail($sformatf("CTX_BASE_LO %h after a write answered status %0d raced a core reset", value, r.status));
        reg_write(REG_CTX_LO, 32'h0);
      end
    end

    // Full function afterwards
    set_ctx(CTX_PAGE);
    setup_pairs(8'h7F);
    l2_min_delay = 1;
    l2_max_delay = 12;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 15; k++) send(p, random_lookup(32, 8));
    wait_quiet(20000);
    check_counters("after the reset loop", cache_hits);

    // A core reset while every bank holds ranges in eight sets; init clears them all, so every former hit walks
    note("core reset with every bank in use");
    core_reset_pulse(RESET_EDGES);
    wait_init();
    for (int gb = 0; gb < BANKS; gb++)
      for (int hb = 0; hb < BANKS; hb++) send((gb + hb) % PORTS, pair_req(gb, hb, 11, 4'b0001));
    wait_quiet(20000);
    check_counters("after a reset with every bank in use", cache_hits);
  endtask

  // RING RESET
  task automatic pair_traffic();
    while (traffic_on) begin
      for (int p = 0; p < PORTS; p++)
        if (send_q[p].size() < 2)
          send(p, pair_req(int'(rnd(BANKS, STREAM_TRAFFIC)), int'(rnd(BANKS, STREAM_TRAFFIC)),
                           int'(rnd(PAIR_PAGES, STREAM_TRAFFIC)), 4'b0001));
      traffic_step();
    end
  endtask

  task automatic test_reset_ring();
    logic [31:0] cache_hits;
    logic [31:0] current;
    logic [31:0] written;
    ring_rsp_t r;
    longint hits_before;
    common_setup();
    setup_pairs(8'hFF);
    traffic_on = 1;
    fork
      pair_traffic();
    join_none
    current = CTX_PAGE[31:0];
    for (int offset = 0; offset < 14; offset++) begin
      written = 32'(rnd64());
      hits_before = fixed_seen[KIND_HIT];
      ring_send(0, ring_header(NODE_ID, 1, 0, 0, REG_CTX_LO), written);
      ring_clocks(offset);
      fork
        ring_reset_pulse(offset % 3 == 0 ? RING_RESET_EDGES : RING_RESET_EDGES + 1);
      join_none
      while (ring_rst_n) @(posedge ring_step_clk);
      ring_send(0, ring_header(NODE_ID, 0, 0, 0, REG_CTX_LO), 32'h0);
      ring_result(r);
      if (!r.lost && r.status != 0) fail($sformatf("ring write cut by a ring reset answered status %0d", r.status));
      ring_result(r);
      if (r.lost || r.status != 0) fail($sformatf("first ring access after a ring reset: lost %0d status %0d", r.lost, r.status));
      else if (r.data != current && r.data != written)
        fail($sformatf("CTX_BASE_LO %h after a write cut by a ring reset, expected %h or %h", r.data, current, written));
      else current = r.data;
      if (fixed_seen[KIND_HIT] == hits_before) fail("lookups stopped during a ring reset");
    end
    traffic_on = 0;
    wait_quiet(4000);
    set_ctx(CTX_PAGE);
    check_counters("ring reset", cache_hits);
  endtask

  // BOTH RESETS FROM A RANDOM STATE
  task automatic test_reset_both();
    logic [31:0] cache_hits;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    garbage = 1;
    garbage_ring = 1;
    clocks(40);
    @(posedge step_clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    garbage_ring = 0;
    fork
      begin
        repeat (RESET_EDGES) @(posedge step_clk);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        garbage = 0;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge ring_step_clk);
        #(ring_period_ns * 0.5);
        ring_rst_n = 1'b1;
      end
    join
    wait_init();
    ctx_pages.delete();
    ctx_pages.push_back(CTX_PAGE);
    vm_create(VM_A);
    vm_create(VM_B);
    probe_ways();
    set_ctx(CTX_PAGE);
    reg_expect(REG_ID, ID_VALUE, "ID");
    for (int i = 0; i < COUNTERS; i++) if (i != CNT_MAINT_DONE && i != CNT_MAINT_REFUSED && i != CNT_READS)
      reg_expect(16'(REG_LOOKUPS + i), 0, "counter after reset");
    setup_pairs(8'h7F);
    map_pair_outputs(7, 16, 10);
    miss_gvpns.delete();
    build_guest_tables(VM_A, ASID_A, 2, 10);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 20; k++) send(p, random_lookup(16, 0));
    wait_quiet(20000);
    invalidate(1, VM_A, 16'h0, '0);
    for (int p = 0; p < PORTS; p++) send(p, pair_req(p, 2, 4, 4'b0001));
    wait_quiet(8000);
    check_counters("reset_both", cache_hits);
    reg_expect(REG_STATUS, status_expected(), "STATUS");
  endtask

  // DIRECTED CASES FROM THE DESIGN REVIEW
  // Replays of one lookup on one port until it is answered otherwise than RETRY 1
  task automatic replay_until_won(int port, lookup_req_t a, output int lost, output logic [63:0] final_rsp);
    int n;
    int index;
    lost = 0;
    index = rsp_log.size();
    n = 0;
    forever begin
      @(posedge step_clk);
      n++;
      while (index < rsp_log.size()) begin
        if (rsp_log[index].port == port && rsp_log[index].req == a && !rsp_log[index].rsp[58]) begin
          if (rsp_log[index].rsp[53:52] == KIND_RETRY && rsp_log[index].rsp[57:54] == 1) lost++;
          else begin
            final_rsp = rsp_log[index].rsp;
            return;
          end
        end
        index++;
      end
      if (n > 4000) begin
        fail($sformatf("port %0d lookup %s never won its host bank", port, req_str(a)));
        final_rsp = '0;
        return;
      end
    end
  endtask

  task automatic stop_port(int port);
    send_q[port].delete();
    replay_q[port].delete();
    replay_due[port].delete();
  endtask

  // A guest leaf table page alone in its line of host leaf entries
  function automatic logic [35:0] isolated_gvpn(int k);
    logic [35:0] base;
    base = page_at(1, 20 + k, VM_A, 9'h1F0, 18'h0);
    guest_map(VM_A, ASID_A, base + 36'h3, 36'h7_0000_0100 + 36'(k), 4'hF, 4'h5, 1);
    host_map(VM_A, 36'h7_0000_0100 + 36'(k), 64'h2A_0000_0100 + longint'(k), 4'hF, 4'h6, 1);
    vms[int'(VM_A)].next_gpage = (vms[int'(VM_A)].next_gpage + 64'hF) & ~64'h7;
    guest_map(VM_A, ASID_A, base + 36'h203, 36'h7_0000_0000 + 36'(k), 4'hF, 4'h5, 1);
    host_map(VM_A, 36'h7_0000_0000 + 36'(k), 64'h2A_0000_0000 + longint'(k), 4'hF, 4'h6, 1);
    vms[int'(VM_A)].next_gpage = (vms[int'(VM_A)].next_gpage + 64'hF) & ~64'h7;
    return base + 36'h203;
  endfunction

  task automatic test_review();
    int lost;
    int worst;
    logic [63:0] final_rsp;
    logic [31:0] cache_hits;
    lookup_req_t a;
    logic [35:0] isolated[4];
    logic [35:0] g;
    int seen_before;
    common_setup();
    setup_pairs(8'h7F);
    map_pair_outputs(7, 16, 0);
    miss_gvpns.delete();
    build_guest_tables(VM_A, ASID_A, 2, 0);
    for (int k = 0; k < 4; k++) isolated[k] = isolated_gvpn(k);

    // The first walk of every slot after the reset is a host walk of a guest range's output
    for (int p = 0; p < PORTS; p++) send(p, pair_req(p, 7, p, 4'b0001));
    wait_quiet(4000);

    log_responses = 1;
    rsp_log.delete();

    // Retry flag kept for the lost lookup: ports 1 and 2 stream to host bank 5, port 0's loser replays after an unrelated hit
    at_negedge();
    for (int k = 0; k < 400; k++) begin
      send(1, pair_req(1, 5, k % PAIR_PAGES, 4'b0001));
      send(2, pair_req(2, 5, (k + 7) % PAIR_PAGES, 4'b0001));
    end
    clocks(30);
    worst = 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      a = pair_req(0, 5, 100 + attempt, 4'b0001);
      send(0, a);
      send(0, pair_req(3, 3, attempt, 4'b0001));
      replay_until_won(0, a, lost, final_rsp);
      if (lost > worst) worst = lost;
      if (lost > HOST_RETRY_BOUND + 1) fail($sformatf("lookup retried %0d times for host bank 5", lost));
      wait_walk_free(0);
    end
    note($sformatf("retry flag case: at most %0d host retries before a win", worst));
    if (worst == 0) fail("the retry flag case never saw a host-bank loss");

    // Three ports: 1 and 7 stream to host bank 5, port 0 replays every 16 cycles
    stop_port(2);
    for (int k = 0; k < 400; k++) send(7, pair_req(7, 5, (k + 3) % PAIR_PAGES, 4'b0001));
    worst = 0;
    for (int attempt = 0; attempt < 10; attempt++) begin
      a = pair_req(0, 5, 40 + attempt, 4'b0001);
      send(0, a);
      replay_until_won(0, a, lost, final_rsp);
      if (lost > worst) worst = lost;
      if (lost > HOST_RETRY_BOUND + 1) fail($sformatf("three-port case: %0d host retries", lost));
    end
    note($sformatf("three-port case: at most %0d host retries before a win", worst));
    stop_port(1);
    stop_port(7);
    wait_quiet(4000);
    log_responses = 0;

    // A walk refills the walk cache while an invalidation clears it
    live = 1;
    l2_min_delay = 2;
    l2_max_delay = 8;
    foreach (isolated[k]) begin
      int release_delay;
      release_delay = k == 0 ? 5 : k == 1 ? 60 : k == 2 ? 150 : 240;
      g = guest_table_page(VM_A, ASID_A, isolated[k], 0);
      l2_hold_line = host_leaf_addr(VM_A, g, 0) >> 6;
      l2_hold_line_active = 1;
      seen_before = l2_hold_line_seen;
      send(2, make_req(isolated[k], ASID_A, VM_A, 4'b0001));
      while (l2_hold_line_seen == seen_before) @(posedge step_clk);
      move_leaf_table(VM_A, ASID_A, isolated[k]);
      mnt_post(invalidate_beat(next_tag(), 1, VM_B, 16'h0, '0), '0, 1);
      clocks(release_delay);
      l2_hold_line_release = 1;
      wait_quiet(8000);
      send(3, make_req(isolated[k], ASID_A, VM_A, 4'b0001));
      wait_quiet(8000);
    end

    // An invalidation races a lookup accepted near the end of its clear, and that lookup's walk
    l2_min_delay = 10;
    l2_max_delay = 30;
    for (int offset = -6; offset <= 16; offset += 2) begin
      install_pair(4, 7, 4'hF, 0);
      wait_quiet(2000);
      at_negedge();
      if (offset < 0) begin
        send(offset & 7, pair_req(4, 7, 5, 4'b0001));
        clocks(-offset);
        mnt_post(invalidate_beat(next_tag(), 2, VM_A, ASID_A, pair_gvpn(4, 7, 0)), '0, 1);
      end else begin
        mnt_post(invalidate_beat(next_tag(), 2, VM_A, ASID_A, pair_gvpn(4, 7, 0)), '0, 1);
        clocks(offset);
        send(offset & 7, pair_req(4, 7, 5, 4'b0001));
      end
      wait_quiet(8000);
    end

    // Output page limits at install
    expect_refusal(install_beat0(next_tag(), 4'h0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, pair_gvpn(5, 1, 0)),
                   install_beat1(pair_gvpn(5, 1, 5), 40'hF_FFFF_FFFB), 2, ST_RANGE);
    expect_refusal(install_beat0(next_tag(), 4'h0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, pair_gvpn(5, 1, 0)),
                   install_beat1(pair_gvpn(5, 1, 4), 40'hF_FFFF_FFFB), 2, ST_DONE);
    expect_refusal(install_beat0(next_tag(), 4'h1, 1, 0, 4'hF, 4'h0, VM_A, 16'h0, 36'hF_FFFF_FFF8),
                   install_beat1(36'hF_FFFF_FFFF, 40'hFF_FFFF_FFF9), 2, ST_RANGE);
    expect_refusal(install_beat0(next_tag(), 4'h1, 1, 0, 4'hF, 4'h0, VM_A, 16'h0, 36'hF_FFFF_FFF8),
                   install_beat1(36'hF_FFFF_FFFF, 40'hFF_FFFF_FFF8), 2, ST_DONE);
    for (int o = 0; o <= 5; o++) send(o, pair_req(5, 1, o, 4'b0001));
    wait_quiet(4000);
    check_counters("review", cache_hits);

    check_bank_contention();
    check_idle_bank();
    check_every_way();
    check_partial_rows();
    check_walk_races();
    check_counters("review, directed cases", cache_hits);
  endtask

  // Admission contention on guest bank 0
  task automatic check_bank_contention();
    int hits[PORTS];
    log_hits = 1;
    hit_log.delete();
    at_negedge();
    for (int k = 0; k < 48; k++)
      for (int p = 0; p < PORTS; p++) send(p, pair_req(0, (p + k) % (BANKS - 1), int'(rnd(PAIR_PAGES)), 4'b0001));
    wait_quiet(4000);
    foreach (hits[p]) hits[p] = 0;
    foreach (hit_log[i]) hits[hit_log[i].port]++;
    for (int p = 0; p < PORTS; p++)
      if (hits[p] != 48) fail($sformatf("port %0d: %0d hits in guest bank 0 contention, expected 48", p, hits[p]));
    log_hits = 0;
    hit_log.delete();
  endtask

  // A descriptor that an all-zero request would hit is placed in bank 6, set 0, with its output in host bank 2.
  // An empty admission slot of bank 6 taken as a lookup would then win host bank 2 from port 0.
  task automatic check_idle_bank();
    logic [35:0] base;
    base = page_at(6, 0, 16'h0, 9'h0, 18'h0);
    install_ok(0, 0, 1, 4'hF, 4'h0, 16'h0, 16'h0, base, base + 36'h3F, 40'(page_at(2, 10, 16'h0, 9'h0AB, 18'h0)));
    at_negedge();
    for (int k = 0; k < 40; k++) send(0, pair_req(1, 2, k, 4'b0001));
    wait_quiet(4000);
    inval_checked(2, 16'h0, 16'h0, base);
  endtask

  // Every way of every bank, in sets one row-address bit apart
  task automatic check_every_way();
    int row_sets[7] = '{0, 1, 2, 4, 8, 16, 32};
    int set;
    int index;
    logic [35:0] base;
    logic [35:0] installed[$];
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < ways; w++)
        for (int k = 0; k < 7; k++) begin
          set = w % 2 == 0 ? row_sets[k] : 63 - row_sets[k];
          base = page_at(b, set, VM_A, 9'(9'h040 + w * 8 + k), 18'(16 * k));
          install_ok(w, 0, 0, 4'hF, 4'(w), VM_A, ASID_A, base, base + 36'hF,
                     40'(host_region((b + w + k) % (BANKS - 1)) + 36'(1024 + (b * 8 + w) * 16 % 1024)));
          installed.push_back(base);
        end
    index = 0;
    foreach (installed[i]) begin
      send(index % PORTS, make_req(installed[i] + 36'(rnd(16)), ASID_A, VM_A, 4'b0001));
      index++;
    end
    wait_quiet(20000);
  endtask

  // Invalidation keeping one descriptor per row
  // Way 1 survives in the first row and the lower way in the others, so a later install into way 0 must leave
  // way 1 in place.
  task automatic check_partial_rows();
    bit doomed;
    logic [35:0] base;
    logic [35:0] kept[$];
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < ways; w++) begin
        doomed = w == 0 || (w > 1 && w % 2 == 1);
        base = page_at(b, 5, doomed ? VM_B : VM_A, 9'(9'h090 + w), 18'h0);
        install_ok(w, 0, 0, 4'hF, 4'(w), doomed ? VM_B : VM_A, ASID_A, base, base + 36'h7,
                   40'(host_region(b % (BANKS - 1)) + 36'(512 + w * 8)));
        if (!doomed) kept.push_back(base);
      end
    inval_checked(1, VM_B, 16'h0, '0);
    for (int b = 0; b < BANKS; b++) begin
      base = page_at(b, 5, VM_A, 9'h09F, 18'h0);
      install_ok(0, 0, 0, 4'hF, 4'h0, VM_A, ASID_A, base, base + 36'h7,
                 40'(host_region(b % (BANKS - 1)) + 36'(600)));
      kept.push_back(base);
    end
    foreach (kept[i]) send(i % PORTS, make_req(kept[i] + 36'(rnd(8)), ASID_A, VM_A, 4'b0001));
    wait_quiet(8000);
  endtask

  // Walks at high host pages, racing invalidations
  // The context read lands in page AA_AAAA_AFFA and the tables from 55_5555_5000 on, which drives every bit of
  // the read page high at least once. Each port's walk is held past the clear phase of an invalidation, and
  // the response must wait for it.
  task automatic check_walk_races();
    localparam logic [15:0] VM_HIGH = 16'h5A3C;
    localparam logic [39:0] CTX_HIGH = 40'hAA_AAAA_AFA0;
    next_host_page = 64'h55_5555_5000;
    ctx_pages.push_back(CTX_HIGH);
    vm_create(VM_HIGH);
    set_ctx(CTX_HIGH);
    miss_gvpns.delete();
    build_guest_tables(VM_HIGH, ASID_A, 1, 0);
    l2_min_delay = 2;
    l2_max_delay = 8;
    for (int p = 0; p < PORTS; p++) begin
      l2_hold_next[p] = 600;
      send(p, make_req(miss_gvpns[p], ASID_A, VM_HIGH, 4'b0001));
      while (walk_active[p] == 0) @(posedge step_clk);
      mnt_post(invalidate_beat(next_tag(), 2, VM_C, 16'h0, pair_gvpn(p, 0, 0)), '0, 1);
      wait_quiet(8000);
    end
    for (int p = 0; p < PORTS; p++) send(p, make_req(miss_gvpns[(p + 3) % 8], ASID_A, VM_HIGH, 4'b0001));
    wait_quiet(8000);
  endtask


  task automatic wait_walk_free(int port);
    while (walk_active[port] != 0) @(posedge step_clk);
  endtask

  // RUN
  function automatic void init_state();
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    armed = 0;
    core_in_reset = 0;
    ring_armed = 0;
    link_up_edge = -1;
    reset_rise_edge = 0;
    replay_enable = 1;
    idle_percent = 0;
    outstanding_fixed = 0;
    outstanding_walks = 0;
    walk_done_seen = 0;
    accepts_seen = 0;
    log_hits = 0;
    log_responses = 0;
    max_latency_seen = 0;
    for (int k = 0; k < 4; k++) fixed_seen[k] = 0;
    for (int p = 0; p < PORTS; p++) begin
      walk_active[p] = 0;
      port_flush[p] = 0;
      port_holding[p] = 0;
      l2_error_next[p] = 0;
      l2_hold_next[p] = 0;
      l2_dup_next[p] = 0;
      l2_outstanding[p] = 0;
      l2_error_req_edge[p] = -1;
      l2_unexplained_read[p] = -1;
      l2_reads_slot[p] = 0;
    end
    l2_credits_at_link_up = 8;
    l2_min_delay = 1;
    l2_max_delay = 12;
    l2_stale_at_link_up = 0;
    l2_hold_line_active = 0;
    l2_hold_line_release = 0;
    l2_hold_line_seen = 0;
    l2_walker_credits = 0;
    l2_link_seen = 0;
    mnt_rsp_hold_percent = 0;
    mnt_early_percent = 0;
    mnt_busy = 0;
    mnt_completed = 0;
    mnt_dropped = 0;
    probe_mode = 0;
    ring_busy = 0;
    ring_frames_free = 0;
    ring_timeout = 400;
    live = 0;
    ways = MAX_WAYS;
    ctx_base = '0;
    tag_next = 0;
    hosts_installed = 0;
    traffic_on = 0;
    clear_counts();
    tables_reset();
  endfunction

  initial begin
    int seed;
    int budget;
    init_state();
    garbage = 0;
    garbage_ring = 0;
    raw_beat = 0;
    raw_slot = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    rng_seed(longint'(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    case (test_name)
      "latency": budget = 40000;
      "workload": budget = 40000;
      "random": budget = 120000;
      "maint": budget = 150000;
      "errors": budget = 80000;
      "ring": budget = 60000;
      "reset_core": budget = 150000;
      "reset_ring": budget = 60000;
      "reset_both": budget = 60000;
      "review": budget = 120000;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    if (test_name == "reset_both") rst_n = 1'b1;
    if (test_name == "reset_both") ring_rst_n = 1'b1;
    $display("test %s seed %0d", test_name, seed);

    fork
      begin
        repeat (budget) @(posedge step_clk);
        fail($sformatf("watchdog: the run did not finish in %0d cycles", budget));
        finish_run();
      end
    join_none

    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "random": test_random();
      "maint": test_maint();
      "errors": test_errors();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: test_review();
    endcase
    note($sformatf("%s done: %0d lookups accepted, %0d walk completions, longest fixed latency %0d", test_name,
                   accepts_seen, walk_done_seen, max_latency_seen));
    finish_run();
  end

endmodule
