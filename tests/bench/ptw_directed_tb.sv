`timescale 1ns / 1ps

// Directed bench of rules at the ports of ptw that the main bench's runs do not
// reach. It drives the ports itself, takes the request and response formats
// from the main bench's package, and judges each case from the interface
// specification's rule alone.
//
// +test=retry_flag_reset: a core reset clears the retry flags (interface
// specification, Resets and initialization, Core reset). Guest banks 0, 1 and
// 2 each hold a range whose output lies in one host range of host bank 5, so
// any two of their lookups in one slot meet at host bank 5.
//   1. After the first reset, port 0 (guest bank 0) and port 1 (guest bank 1)
//      meet. The pointer is 0, so port 0 wins and port 1 gets RETRY 1; its flag
//      is set with the lookup's key. Port 1 does not replay, so the flag is
//      still held when the second reset comes.
//   2. After the second reset the same two lookups meet again. With the flag
//      cleared, port 1's lookup is no priority lookup: port 0 wins by the round
//      robin, the pointer moves to guest bank 1, and port 1 gets RETRY 1 and a
//      new flag. Its replay is a priority lookup and wins, which leaves the
//      pointer at guest bank 1.
//   3. Port 1 (guest bank 1) and port 2 (guest bank 2) meet: the pointer at
//      guest bank 1 gives port 1 the win and port 2 RETRY 1, whose replay wins.
// A flag held through the reset makes port 1 win in step 2, or, where the reset
// left the flag without the key, keeps the new flag from being set, so the
// replay wins by the round robin and moves the pointer past guest bank 1, and
// port 2 wins in step 3.
module ptw_directed_tb;
  import ptw_tb_pkg::*;

  // PORTS
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_ready;
  logic [PORTS-1:0][71:0] req_data;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0][63:0] rsp_data;
  logic rd_link_up;
  logic rd_req_valid;
  logic [63:0] rd_req_data;
  logic mnt_req_valid;
  logic mnt_req_ready;
  logic [95:0] mnt_req_data;
  logic mnt_rsp_valid;
  logic [15:0] mnt_rsp_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [31:0] scan_out;

  // The read link is idle: every lookup of these cases hits at both stages.
  ptw dut (
    .clk(clk), .rst_n(rst_n),
    .lk0_req_valid(req_valid[0]), .lk0_req_ready(req_ready[0]), .lk0_req_data(req_data[0]),
    .lk0_rsp_valid(rsp_valid[0]), .lk0_rsp_data(rsp_data[0]),
    .lk1_req_valid(req_valid[1]), .lk1_req_ready(req_ready[1]), .lk1_req_data(req_data[1]),
    .lk1_rsp_valid(rsp_valid[1]), .lk1_rsp_data(rsp_data[1]),
    .lk2_req_valid(req_valid[2]), .lk2_req_ready(req_ready[2]), .lk2_req_data(req_data[2]),
    .lk2_rsp_valid(rsp_valid[2]), .lk2_rsp_data(rsp_data[2]),
    .lk3_req_valid(req_valid[3]), .lk3_req_ready(req_ready[3]), .lk3_req_data(req_data[3]),
    .lk3_rsp_valid(rsp_valid[3]), .lk3_rsp_data(rsp_data[3]),
    .lk4_req_valid(req_valid[4]), .lk4_req_ready(req_ready[4]), .lk4_req_data(req_data[4]),
    .lk4_rsp_valid(rsp_valid[4]), .lk4_rsp_data(rsp_data[4]),
    .lk5_req_valid(req_valid[5]), .lk5_req_ready(req_ready[5]), .lk5_req_data(req_data[5]),
    .lk5_rsp_valid(rsp_valid[5]), .lk5_rsp_data(rsp_data[5]),
    .lk6_req_valid(req_valid[6]), .lk6_req_ready(req_ready[6]), .lk6_req_data(req_data[6]),
    .lk6_rsp_valid(rsp_valid[6]), .lk6_rsp_data(rsp_data[6]),
    .lk7_req_valid(req_valid[7]), .lk7_req_ready(req_ready[7]), .lk7_req_data(req_data[7]),
    .lk7_rsp_valid(rsp_valid[7]), .lk7_rsp_data(rsp_data[7]),
    .rd_link_up(rd_link_up), .rd_req_valid(rd_req_valid), .rd_req_data(rd_req_data), .rd_req_credit(1'b0),
    .rd_rsp_valid(1'b0), .rd_rsp_data(256'h0), .rd_rsp_slot(3'h0), .rd_rsp_beat(1'b0), .rd_rsp_error(1'b0),
    .mnt_req_valid(mnt_req_valid), .mnt_req_ready(mnt_req_ready), .mnt_req_data(mnt_req_data),
    .mnt_rsp_valid(mnt_rsp_valid), .mnt_rsp_ready(1'b1), .mnt_rsp_data(mnt_rsp_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(1'b0), .ring_in_data(32'h0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in(32'h0), .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns;
  longint edges;  // rising clk edges so far
  int fails;
  string test;

  initial begin
    period_ns = 0.9;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if (period_ns <= 0.0) period_ns = 0.9;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.1;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always @(posedge clk) edges <= edges + 1;

  // Inputs change and outputs are read at falling edges, half a cycle from the
  // edges that sample them.
  task automatic fall(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic void fail(string msg);
    fails++;
    $display("BENCH ERROR edge %0d: %s", edges, msg);
  endfunction

  task automatic finish();
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", fails);
    $finish;
  endtask

  // One cycle of a wait that ends the run after LIMIT cycles
  task automatic tick(inout int n, input int limit, input string what);
    fall();
    if (++n > limit) begin
      fail(what);
      finish();
    end
  endtask

  // RESET AND INIT
  // rst_n low for 40 edges; init is done when mnt_req_ready is first high.
  task automatic core_reset();
    int n;
    fall();
    rst_n = 1'b0;
    fall(40);
    rst_n = 1'b1;
    n = 0;
    while (!mnt_req_ready) tick(n, 1000, "init did not end within 1000 cycles of the reset");
  endtask

  // MAINTENANCE
  task automatic mnt_beat(logic [95:0] beat);
    int n;
    mnt_req_data = beat;
    mnt_req_valid = 1'b1;
    n = 0;
    while (!mnt_req_ready) tick(n, 200, "maintenance beat not accepted");
    fall();
    mnt_req_valid = 1'b0;
  endtask

  logic [7:0] tag;

  task automatic install(bit host, logic [15:0] vmid, logic [15:0] asid, logic [35:0] base, logic [35:0] limit,
                         logic [39:0] out, logic [3:0] attr);
    int n;
    tag++;
    mnt_beat(install_beat0(tag, 4'h0, host, 1'b0, 4'hF, attr, vmid, asid, base));
    mnt_beat(install_beat1(limit, out));
    n = 0;
    while (!mnt_rsp_valid) tick(n, 200, "no maintenance response");
    if (mnt_rsp_data != {4'(ST_DONE), OP_INSTALL, tag})
      fail($sformatf("install of %h answered %h, not done with tag %h", base, mnt_rsp_data, tag));
    fall();
  endtask

  // LOOKUPS
  // Each port takes one lookup at a time here; its fixed response is the first
  // response with bit 58 clear after the accepting edge.
  task automatic lookups(logic [PORTS-1:0] ports, lookup_req_t r[PORTS], output logic [63:0] rsp[PORTS]);
    int n;
    logic [PORTS-1:0] waiting;
    n = 0;
    while ((req_ready & ports) != ports) tick(n, 200, $sformatf("ports %b never ready together", ports));
    for (int p = 0; p < PORTS; p++) begin
      req_data[p] = 72'(r[p]);
      rsp[p] = '0;
    end
    req_valid = ports;
    fall();
    req_valid = '0;
    waiting = ports;
    n = 0;
    while (waiting != 0) begin
      tick(n, 100, $sformatf("no fixed response on ports %b", waiting));
      for (int p = 0; p < PORTS; p++)
        if (waiting[p] && rsp_valid[p] && !rsp_data[p][58]) begin
          rsp[p] = rsp_data[p];
          waiting[p] = 1'b0;
        end
    end
  endtask

  // THE RANGES
  localparam logic [15:0] VM = 16'h02C5;
  localparam logic [15:0] ASID = 16'h0031;
  localparam int PAGES = 256;
  localparam logic [39:0] HOST_OUT = 40'h12_3400_0000;
  localparam logic [3:0] GUEST_ATTR = 4'h5;
  localparam logic [3:0] HOST_ATTR = 4'h6;

  function automatic logic [35:0] guest_base(int gb);
    return page_at(gb, 12 + gb, VM, 9'(9'h120 + gb), 18'h0);
  endfunction

  function automatic logic [35:0] host_base();
    return page_at(5, 33, VM, 9'h0A5, 18'h0);
  endfunction

  task automatic install_ranges();
    install(1'b1, VM, 16'h0, host_base(), host_base() + 36'(3 * PAGES - 1), HOST_OUT, HOST_ATTR);
    for (int gb = 0; gb < 3; gb++)
      install(1'b0, VM, ASID, guest_base(gb), guest_base(gb) + 36'(PAGES - 1), 40'(host_base() + 36'(gb * PAGES)),
              GUEST_ATTR);
  endtask

  function automatic lookup_req_t lookup(int gb, int offset);
    lookup_req_t r;
    r.gvpn = guest_base(gb) + 36'(offset);
    r.asid = ASID;
    r.vmid = VM;
    r.access = 4'b0001;
    return r;
  endfunction

  function automatic logic [63:0] hit(int gb, int offset);
    return rsp_hit(HOST_OUT + 40'(gb * PAGES + offset), 4'hF, GUEST_ATTR, HOST_ATTR, 1'b0);
  endfunction

  // Two ports' lookups in one slot; the first named port must win
  task automatic meet(string what, int winner, int winner_gb, int loser, int loser_gb, int offset,
                      output lookup_req_t lost);
    lookup_req_t r[PORTS];
    logic [63:0] rsp[PORTS];
    r[winner] = lookup(winner_gb, offset);
    r[loser] = lookup(loser_gb, offset + 1);
    lookups(PORTS'(1 << winner) | PORTS'(1 << loser), r, rsp);
    if (rsp[winner] != hit(winner_gb, offset))
      fail($sformatf("%s: port %0d (%s) answered %s, not %s", what, winner, req_str(r[winner]), rsp_str(rsp[winner]),
                     rsp_str(hit(winner_gb, offset))));
    if (rsp[loser] != rsp_kind(KIND_RETRY, 1, 1'b0))
      fail($sformatf("%s: port %0d (%s) answered %s, not RETRY 1", what, loser, req_str(r[loser]), rsp_str(rsp[loser])));
    lost = r[loser];
  endtask

  task automatic replay(string what, int port, lookup_req_t r, int gb, int offset);
    lookup_req_t q[PORTS];
    logic [63:0] rsp[PORTS];
    q[port] = r;
    lookups(PORTS'(1 << port), q, rsp);
    if (rsp[port] != hit(gb, offset))
      fail($sformatf("%s: port %0d's replay (%s) answered %s, not %s", what, port, req_str(r), rsp_str(rsp[port]),
                     rsp_str(hit(gb, offset))));
  endtask

  task automatic test_retry_flag_reset();
    lookup_req_t lost;
    core_reset();
    install_ranges();
    meet("first meeting", 0, 0, 1, 1, 20, lost);
    fall(40);  // port 1's flag is set; port 1 does not replay
    core_reset();
    install_ranges();
    meet("meeting after a reset with port 1's flag held", 0, 0, 1, 1, 20, lost);
    replay("replay after the reset", 1, lost, 1, 21);
    meet("meeting of guest banks 1 and 2", 1, 1, 2, 2, 40, lost);
    replay("replay of guest bank 2", 2, lost, 2, 41);
  endtask

  initial begin
    edges = 0;
    fails = 0;
    tag = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = '0;
    req_data = '0;
    mnt_req_valid = 1'b0;
    mnt_req_data = '0;
    #30 ring_rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test)) test = "retry_flag_reset";
    $display("test %s", test);
    fork
      begin
        fall(20000);
        fail("watchdog: the run did not end in 20000 cycles");
        finish();
      end
    join_none
    case (test)
      "retry_flag_reset": test_retry_flag_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
