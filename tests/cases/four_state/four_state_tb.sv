`timescale 1ns / 1ps

module four_state_tb;

  localparam int PORTS = 8;
  localparam real CLK_NS = 0.9;
  localparam real RING_CLK_NS = 5.0;
  localparam int RESET_EDGES = 32;          // shortest core reset
  localparam int RING_RESET_EDGES = 4;      // shortest ring reset
  localparam int QUIET_EDGE = 4;            // outputs are at reset values from edge 3 of a reset
  localparam int CHECK_EDGES = 700;         // edges checked after the core reset
  localparam int READ_DELAY = 4;
  localparam int ERROR_LIMIT = 20;

  localparam logic [63:0] WALK_STARTED = 64'h0020_0000_0000_0000;
  localparam logic [63:0] WALK_FAULT_CONTEXT = 64'h0590_0000_0000_0000;  // completion, FAULT 6
  localparam logic [31:0] ID_VALUE = 32'h5054_5701;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  // ring_clk runs with its own phase, so its edges fall between those of clk
  initial begin
    #1.37;
    forever #(RING_CLK_NS / 2.0) ring_clk = ~ring_clk;
  end

  // PORTS
  logic [PORTS-1:0] lk_req_valid = '0;
  logic [PORTS-1:0] lk_req_ready;
  logic [PORTS-1:0][71:0] lk_req_data = '0;
  logic [PORTS-1:0] lk_rsp_valid;
  logic [PORTS-1:0][63:0] lk_rsp_data;
  logic rd_link_up;
  logic rd_req_valid;
  logic [63:0] rd_req_data;
  logic rd_req_credit = 1'b0;
  logic rd_rsp_valid = 1'b0;
  logic [255:0] rd_rsp_data = '0;
  logic [2:0] rd_rsp_slot = '0;
  logic rd_rsp_beat = 1'b0;
  logic rd_rsp_error = 1'b0;
  logic mnt_req_valid = 1'b0;
  logic mnt_req_ready;
  logic [95:0] mnt_req_data = '0;
  logic mnt_rsp_valid;
  logic mnt_rsp_ready = 1'b1;
  logic [15:0] mnt_rsp_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  ptw dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk0_req_valid(lk_req_valid[0]), .lk0_req_ready(lk_req_ready[0]), .lk0_req_data(lk_req_data[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]), .lk0_rsp_data(lk_rsp_data[0]),
    .lk1_req_valid(lk_req_valid[1]), .lk1_req_ready(lk_req_ready[1]), .lk1_req_data(lk_req_data[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]), .lk1_rsp_data(lk_rsp_data[1]),
    .lk2_req_valid(lk_req_valid[2]), .lk2_req_ready(lk_req_ready[2]), .lk2_req_data(lk_req_data[2]),
    .lk2_rsp_valid(lk_rsp_valid[2]), .lk2_rsp_data(lk_rsp_data[2]),
    .lk3_req_valid(lk_req_valid[3]), .lk3_req_ready(lk_req_ready[3]), .lk3_req_data(lk_req_data[3]),
    .lk3_rsp_valid(lk_rsp_valid[3]), .lk3_rsp_data(lk_rsp_data[3]),
    .lk4_req_valid(lk_req_valid[4]), .lk4_req_ready(lk_req_ready[4]), .lk4_req_data(lk_req_data[4]),
    .lk4_rsp_valid(lk_rsp_valid[4]), .lk4_rsp_data(lk_rsp_data[4]),
    .lk5_req_valid(lk_req_valid[5]), .lk5_req_ready(lk_req_ready[5]), .lk5_req_data(lk_req_data[5]),
    .lk5_rsp_valid(lk_rsp_valid[5]), .lk5_rsp_data(lk_rsp_data[5]),
    .lk6_req_valid(lk_req_valid[6]), .lk6_req_ready(lk_req_ready[6]), .lk6_req_data(lk_req_data[6]),
    .lk6_rsp_valid(lk_rsp_valid[6]), .lk6_rsp_data(lk_rsp_data[6]),
    .lk7_req_valid(lk_req_valid[7]), .lk7_req_ready(lk_req_ready[7]), .lk7_req_data(lk_req_data[7]),
    .lk7_rsp_valid(lk_rsp_valid[7]), .lk7_rsp_data(lk_rsp_data[7]),
    .rd_link_up(rd_link_up),
    .rd_req_valid(rd_req_valid),
    .rd_req_data(rd_req_data),
    .rd_req_credit(rd_req_credit),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_slot(rd_rsp_slot),
    .rd_rsp_beat(rd_rsp_beat),
    .rd_rsp_error(rd_rsp_error),
    .mnt_req_valid(mnt_req_valid),
    .mnt_req_ready(mnt_req_ready),
    .mnt_req_data(mnt_req_data),
    .mnt_rsp_valid(mnt_rsp_valid),
    .mnt_rsp_ready(mnt_rsp_ready),
    .mnt_rsp_data(mnt_rsp_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // RESETS
  // Both are held low from time zero for exactly their minimum lengths and
  // rise between edges, as asynchronous inputs do.
  int edge_count = 0;
  int ring_edge_count = 0;
  bit core_checked = 0;
  bit ring_checked = 0;
  bit core_out = 0;

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge ring_clk) ring_edge_count <= ring_edge_count + 1;

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #(CLK_NS * 0.4);
    rst_n = 1'b1;
    core_out = 1;
  end

  initial begin
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
    #(RING_CLK_NS * 0.3);
    ring_rst_n = 1'b1;
  end

  // OUTPUT CHECKS
  // Control outputs must be 0 or 1 at every edge from edge 4 of each reset on,
  // which sees the values driven after edge 3. Data outputs may be unknown
  // only while their valid is low.
  always @(posedge clk) begin
    if (edge_count + 1 >= QUIET_EDGE) begin
      core_checked = 1;
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(lk_req_ready[p])) fail($sformatf("lk%0d_req_ready is %b", p, lk_req_ready[p]));
        if ($isunknown(lk_rsp_valid[p])) fail($sformatf("lk%0d_rsp_valid is %b", p, lk_rsp_valid[p]));
        else if (lk_rsp_valid[p] && $isunknown(lk_rsp_data[p]))
          fail($sformatf("lk%0d_rsp_data is %h while valid", p, lk_rsp_data[p]));
      end
      if ($isunknown(rd_link_up)) fail($sformatf("rd_link_up is %b", rd_link_up));
      if ($isunknown(rd_req_valid)) fail($sformatf("rd_req_valid is %b", rd_req_valid));
      else if (rd_req_valid && $isunknown(rd_req_data)) fail($sformatf("rd_req_data is %h while valid", rd_req_data));
      if ($isunknown(mnt_req_ready)) fail($sformatf("mnt_req_ready is %b", mnt_req_ready));
      if ($isunknown(mnt_rsp_valid)) fail($sformatf("mnt_rsp_valid is %b", mnt_rsp_valid));
      else if (mnt_rsp_valid && $isunknown(mnt_rsp_data)) fail($sformatf("mnt_rsp_data is %h while valid", mnt_rsp_data));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %h", scan_out));
    end
    if (ring_checked) check_ring("clk");
  end

  always @(posedge ring_clk) begin
    if (ring_edge_count + 1 >= QUIET_EDGE) begin
      ring_checked = 1;
      check_ring("ring_clk");
    end
  end

  function automatic void check_ring(string clock);
    if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b at a %s edge", ring_out_valid, clock));
    else if (ring_out_valid && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data is %h while valid at a %s edge", ring_out_data, clock));
  endfunction

  // READ LINK
  // The L2 grants eight credits once the link is up and one more for every
  // read. Every read is answered with two beats of zeros, so a walk ends at an
  // invalid context word 0.
  typedef struct {
    int slot;
    int beat;
    int due;
  } beat_t;

  int credits_granted = 0;
  int reads = 0;
  beat_t beats[$];

  always @(negedge clk) begin
    rd_req_credit <= 1'b0;
    rd_rsp_valid <= 1'b0;
    if (rd_link_up === 1'b1 && credits_granted < PORTS + reads) begin
      rd_req_credit <= 1'b1;
      credits_granted++;
    end
    if (beats.size() > 0 && beats[0].due <= edge_count) begin
      rd_rsp_valid <= 1'b1;
      rd_rsp_slot <= 3'(beats[0].slot);
      rd_rsp_beat <= 1'(beats[0].beat);
      void'(beats.pop_front());
    end
  end

  always @(posedge clk) begin
    if (rd_req_valid === 1'b1) begin
      reads++;
      beats.push_back('{slot: int'(rd_req_data[48:46]), beat: 0, due: edge_count + READ_DELAY});
      beats.push_back('{slot: int'(rd_req_data[48:46]), beat: 1, due: edge_count + READ_DELAY + 1});
    end
  end

  // LOOKUPS
  // One lookup a port once ready rises. The tables are empty after init, so
  // each one starts a walk and its completion follows.
  bit [PORTS-1:0] sent = '0;
  int accepted[PORTS];
  int fixed[PORTS];
  int completions[PORTS];

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (core_out && !sent[p] && !lk_req_valid[p]) begin
        lk_req_valid[p] <= 1'b1;
        lk_req_data[p] <= {4'b0001, 16'h0100 + 16'(p), 16'h0031, 36'h0_0040_0000 * 36'(p + 1) + 36'h123};
      end
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (lk_req_valid[p] && lk_req_ready[p] === 1'b1) begin
        accepted[p]++;
        sent[p] = 1;
        lk_req_valid[p] <= 1'b0;
      end
      if (lk_rsp_valid[p] === 1'b1) begin
        if (lk_rsp_data[p][58]) begin
          completions[p]++;
          if (lk_rsp_data[p] !== WALK_FAULT_CONTEXT)
            fail($sformatf("port %0d: walk completion %h, expected %h", p, lk_rsp_data[p], WALK_FAULT_CONTEXT));
        end else begin
          fixed[p]++;
          if (lk_rsp_data[p] !== WALK_STARTED)
            fail($sformatf("port %0d: fixed response %h, expected %h", p, lk_rsp_data[p], WALK_STARTED));
        end
      end
    end
  end

  // REGISTER RING
  // One read of ID after init, driven after ring edges.
  logic [31:0] ring_beats[$];

  task automatic ring_beat(logic [31:0] data);
    @(posedge ring_clk);
    #(RING_CLK_NS * 0.25);
    ring_in_valid = 1'b1;
    ring_in_data = data;
  endtask

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_beats.push_back(ring_out_data);
  end

  initial begin
    wait (rd_link_up === 1'b1);
    ring_beat(32'h0100_0000);
    ring_beat(32'h0000_0000);
    @(posedge ring_clk);
    #(RING_CLK_NS * 0.25);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // END OF RUN
  initial begin
    int missing;
    wait (core_out);
    repeat (CHECK_EDGES) @(posedge clk);
    missing = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p] != 1 || fixed[p] != 1 || completions[p] != 1) begin
        fail($sformatf("port %0d: %0d accepted, %0d fixed responses, %0d walk completions, expected one each",
                       p, accepted[p], fixed[p], completions[p]));
        missing++;
      end
    end
    if (ring_beats.size() != 2) fail($sformatf("ring: %0d response beats, expected 2", ring_beats.size()));
    else if (ring_beats[0] !== 32'h0140_0000 || ring_beats[1] !== ID_VALUE)
      fail($sformatf("ring: response %h %h, expected 01400000 %h", ring_beats[0], ring_beats[1], ID_VALUE));
    if (!core_checked || !ring_checked) fail("the output checks never ran");
    $display("four-state: %0d clk edges after the core reset, %0d lookups answered, %0d reads", CHECK_EDGES,
             PORTS - missing, reads);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RESET_EDGES + CHECK_EDGES + 1000) * CLK_NS);
    $display("FOUR-STATE FAIL: watchdog");
    $fatal(1, "four-state check did not finish");
  end

endmodule
