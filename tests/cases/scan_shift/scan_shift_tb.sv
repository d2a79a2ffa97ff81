`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chain_table.svh"

  localparam real PERIOD_NS = 10.0;         // both clocks in shift mode
  localparam int RUN = 24;                  // length of the forced runs of 0 and 1

  // CLOCKS
  // Both clocks are in phase, so the ring chain shifts on the same edges.
  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // SCAN PORTS
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [31:0] scan_out;

  ptw dut (
    .clk(clk),
    .rst_n(1'b1),
    .lk0_req_valid(1'b0), .lk0_req_data(72'd0),
    .lk1_req_valid(1'b0), .lk1_req_data(72'd0),
    .lk2_req_valid(1'b0), .lk2_req_data(72'd0),
    .lk3_req_valid(1'b0), .lk3_req_data(72'd0),
    .lk4_req_valid(1'b0), .lk4_req_data(72'd0),
    .lk5_req_valid(1'b0), .lk5_req_data(72'd0),
    .lk6_req_valid(1'b0), .lk6_req_data(72'd0),
    .lk7_req_valid(1'b0), .lk7_req_data(72'd0),
    .rd_req_credit(1'b0),
    .rd_rsp_valid(1'b0),
    .rd_rsp_data(256'd0),
    .rd_rsp_slot(3'd0),
    .rd_rsp_beat(1'b0),
    .rd_rsp_error(1'b0),
    .mnt_req_valid(1'b0),
    .mnt_req_data(96'd0),
    .mnt_rsp_ready(1'b0),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // A 31-bit LFSR per chain with its own seed, broken by runs of 0 and 1 at
  // places that differ from chain to chain.
  bit sent [CHAINS][CYCLES + 1];
  logic seen [CHAINS][CYCLES + 1];

  function automatic bit pattern_bit(int chain, int cycle, ref bit [30:0] state);
    int start;
    state = {state[29:0], state[30] ^ state[27]};
    start = 40 + 13 * chain;
    if (cycle >= start && cycle < start + RUN) return 1'b0;
    if (cycle >= start + 3 * RUN && cycle < start + 4 * RUN) return 1'b1;
    return state[0];
  endfunction

  // Edge e captures the bit driven before it, sent[k][e]. The value sampled
  // at edge e is the chain's output after edge e - 1.
  initial begin
    bit [30:0] state [CHAINS];
    for (int k = 0; k < CHAINS; k++) state[k] = 31'h1234_567 + 31'(k) * 31'h0101_0F1 + 31'd1;
    for (int e = 1; e <= CYCLES; e++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][e] = pattern_bit(k, e, state[k]);
        scan_in[k] = sent[k][e];
      end
      @(posedge clk);
      for (int k = 0; k < CHAINS; k++) seen[k][e] = scan_out[k];
    end
    check();
    $finish;
  end

  // CHECK
  // The output at edge e carries the bit captured at edge e - LENGTH, inverted
  // where the chain holds an odd number of inversions.
  task automatic check();
    int failed;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int e = LENGTH[k] + 1; e <= CYCLES; e++) begin
        if (seen[k][e] !== (sent[k][e - LENGTH[k]] ^ INVERT[k])) begin
          wrong++;
          if (first < 0) first = e;
        end
      end
      if (CYCLES - LENGTH[k] < LENGTH[k] || LENGTH[k] < 1) begin
        $display("chain %0d length %0d %s FAIL (the run is too short for the chain)", k, LENGTH[k],
                 INVERT[k] ? "inverted" : "direct");
        failed++;
      end else if (wrong == 0) begin
        $display("chain %0d length %0d %s PASS", k, LENGTH[k], INVERT[k] ? "inverted" : "direct");
      end else begin
        $display("chain %0d length %0d %s FAIL (%0d of %0d bits wrong, first at edge %0d: %b%s)", k, LENGTH[k],
                 INVERT[k] ? "inverted" : "direct", wrong, CYCLES - LENGTH[k], first, seen[k][first],
                 delay_seen(k));
        failed++;
      end
    end
    if (failed != 0) $fatal(1, "%0d scan chains failed", failed);
  endtask

  // Delay and polarity at which the output matches, to tell a short or long
  // chain from a broken one.
  function automatic string delay_seen(int k);
    for (int delay = 1; delay < CYCLES / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        match = 1;
        for (int e = CYCLES / 2 + 1; e <= CYCLES && match; e++) begin
          if (seen[k][e] !== (sent[k][e - delay] ^ 1'(invert))) match = 0;
        end
        if (match) return $sformatf("; the stream comes out %0d edges later%s", delay, invert ? ", inverted" : "");
      end
    end
    return "; the stream does not come out";
  endfunction

  // WATCHDOG
  initial begin
    #((CYCLES + 10) * PERIOD_NS);
    $display("scan shift: watchdog");
    $fatal(1, "scan shift did not finish");
  end

endmodule
