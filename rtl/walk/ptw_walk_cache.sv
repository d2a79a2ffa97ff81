// Walk cache: two direct-mapped pairs of tag and data macros on one shared port.
module ptw_walk_cache
  import ptw_walk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [SLOTS-1:0]      request,
  input  wc_req_t [SLOTS-1:0]   req,
  output logic [SLOTS-1:0]      grant,
  output logic [SLOTS-1:0]      response,
  output logic                  hit,
  output logic [39:0]           data,

  input  logic                  clear_start,
  output logic                  clear_done,
  output logic                  init_done,
  output logic                  ev_hit
);

  // ARBITRATION
  logic [SLOTS-1:0] inflight_q;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] grant_q;
  logic valid_a_q;

  ptw_walk_arbiter #(.N(SLOTS)) u_arbiter (
    .clk    (clk),
    .rst    (rst),
    .request(request & ~inflight_q),
    .grant  (pick)
  );

  // FIELDS OF THE GRANTED CONTEXT
  wc_req_t selected;
  wc_req_t fields_q;
  logic [2:0] slot_b_q;
  logic valid_b_q;
  logic [2:0] grant_slot;

  always_comb begin
    selected = '0;
    grant_slot = 3'd0;
    for (int s = 0; s < SLOTS; s++) begin
      selected |= {$bits(wc_req_t){grant_q[s]}} & req[s];
      if (grant_q[s]) begin
        grant_slot = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a_q) begin
      fields_q <= selected;
      slot_b_q <= grant_slot;
    end
  end

  // INDEX, TAG AND DATA WORDS
  logic probe_b;
  logic fill;
  logic [26:0] prefix;
  logic [7:0] index_a;
  logic [7:0] index_b;
  logic [63:0] tag_a;
  logic [63:0] tag_b;

  assign probe_b = fields_q.op == WC_PROBE_B || fields_q.op == WC_FILL_B;
  assign fill = fields_q.op == WC_FILL_A || fields_q.op == WC_FILL_B;

  always_comb begin
    case (fields_q.code)
      2'd0: prefix = 27'd0;
      2'd1: prefix = {18'd0, fields_q.gvpn[35:27]};
      2'd2: prefix = {9'd0, fields_q.gvpn[35:18]};
      default: prefix = fields_q.gvpn[35:9];
    endcase
  end

  assign index_a = fields_q.gtable[7:0] ^ fields_q.vmid[7:0];
  assign index_b = prefix[7:0] ^ prefix[15:8] ^ prefix[23:16] ^ {5'd0, prefix[26:24]}
                 ^ fields_q.asid[7:0] ^ fields_q.asid[15:8]
                 ^ fields_q.vmid[7:0] ^ fields_q.vmid[15:8] ^ {6'd0, fields_q.code};
  assign tag_a = {11'd0, fields_q.gtable, fields_q.vmid, 1'b1};
  assign tag_b = {2'd0, prefix, fields_q.code, fields_q.asid, fields_q.vmid, 1'b1};

  // CLEAR AND INIT SWEEP
  logic sweep_q;
  logic init_q;                // the sweep also zeroes the data macros
  logic init_done_q;
  logic [7:0] sweep_index_q;
  logic clear_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q <= 1'b1;
      init_q <= 1'b1;
      init_done_q <= 1'b0;
      sweep_index_q <= 8'd0;
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= 1'b0;
      if (sweep_q) begin
        sweep_index_q <= sweep_index_q + 8'd1;
        if (sweep_index_q == 8'hFF) begin
          sweep_q <= 1'b0;
          init_q <= 1'b0;
          init_done_q <= 1'b1;
          clear_done_q <= !init_q;
        end
      end else if (clear_start) begin
        sweep_q <= 1'b1;
      end
    end
  end

  // MACRO INPUT REGISTERS
  // While a sweep runs, probes answer miss and fills are dropped without a
  // macro access. Walks busy in the clear phase make no fill, and a fill
  // taken in the phase's first cycle, before the sweep starts, is erased by
  // the sweep before any probe can read it.
  logic access;
  logic tag_ce_a_q;
  logic tag_ce_b_q;
  logic data_ce_a_q;
  logic data_ce_b_q;
  logic we_q;
  logic [7:0] addr_a_q;
  logic [7:0] addr_b_q;
  logic [63:0] tag_wdata_a_q;
  logic [63:0] tag_wdata_b_q;
  logic [63:0] data_wdata_a_q;
  logic [63:0] data_wdata_b_q;
  logic [63:0] expect_c_q;
  logic valid_c_q;
  logic probe_c_q;
  logic pair_b_c_q;
  logic [2:0] slot_c_q;

  assign access = valid_b_q && !sweep_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_ce_a_q <= 1'b0;
      tag_ce_b_q <= 1'b0;
      data_ce_a_q <= 1'b0;
      data_ce_b_q <= 1'b0;
      we_q <= 1'b0;
    end else if (sweep_q) begin
      tag_ce_a_q <= 1'b1;
      tag_ce_b_q <= 1'b1;
      data_ce_a_q <= init_q;
      data_ce_b_q <= init_q;
      we_q <= 1'b1;
    end else begin
      tag_ce_a_q <= access && !probe_b;
      tag_ce_b_q <= access && probe_b;
      data_ce_a_q <= access && !probe_b;
      data_ce_b_q <= access && probe_b;
      we_q <= fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_q) begin
      addr_a_q <= sweep_index_q;
      addr_b_q <= sweep_index_q;
      tag_wdata_a_q <= '0;
      tag_wdata_b_q <= '0;
      data_wdata_a_q <= '0;
      data_wdata_b_q <= '0;
    end else if (valid_b_q) begin
      addr_a_q <= index_a;
      addr_b_q <= index_b;
      tag_wdata_a_q <= tag_a;
      tag_wdata_b_q <= tag_b;
      data_wdata_a_q <= {24'd0, fields_q.hpage};
      data_wdata_b_q <= {28'd0, fields_q.gtable};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_b_q) begin
      expect_c_q <= probe_b ? tag_b : tag_a;
      probe_c_q <= access && !fill;
      pair_b_c_q <= probe_b;
      slot_c_q <= slot_b_q;
    end
  end

  // MACROS
  logic [63:0] tag_a_rdata;
  logic [63:0] tag_b_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] data_a_rdata;
  logic [63:0] data_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  ptw_sram_256x64 u_tag_a (
    .clk  (clk),
    .ce   (tag_ce_a_q),
    .we   (we_q),
    .addr (addr_a_q),
    .wdata(tag_wdata_a_q),
    .rdata(tag_a_rdata)
  );

  ptw_sram_256x64 u_data_a (
    .clk  (clk),
    .ce   (data_ce_a_q),
    .we   (we_q),
    .addr (addr_a_q),
    .wdata(data_wdata_a_q),
    .rdata(data_a_rdata)
  );

  ptw_sram_256x64 u_tag_b (
    .clk  (clk),
    .ce   (tag_ce_b_q),
    .we   (we_q),
    .addr (addr_b_q),
    .wdata(tag_wdata_b_q),
    .rdata(tag_b_rdata)
  );

  ptw_sram_256x64 u_data_b (
    .clk  (clk),
    .ce   (data_ce_b_q),
    .we   (we_q),
    .addr (addr_b_q),
    .wdata(data_wdata_b_q),
    .rdata(data_b_rdata)
  );

  // READ STAGE
  logic valid_d_q;
  logic probe_d_q;
  logic pair_b_d_q;
  logic [2:0] slot_d_q;
  logic [63:0] expect_d_q;

  always_ff @(posedge clk) begin
    if (valid_c_q) begin
      probe_d_q <= probe_c_q;
      pair_b_d_q <= pair_b_c_q;
      slot_d_q <= slot_c_q;
      expect_d_q <= expect_c_q;
    end
  end

  // COMPARE AND RESPONSE
  logic match;
  logic [SLOTS-1:0] response_q;
  logic hit_q;
  logic [39:0] data_q;

  assign match = probe_d_q && ((pair_b_d_q ? tag_b_rdata : tag_a_rdata) == expect_d_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_q <= '0;
      hit_q <= 1'b0;
    end else begin
      response_q <= '0;
      if (valid_d_q) begin
        response_q[slot_d_q] <= 1'b1;
      end
      hit_q <= valid_d_q && match;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_d_q) begin
      data_q <= pair_b_d_q ? {4'd0, data_b_rdata[35:0]} : data_a_rdata[39:0];
    end
  end

  // PIPELINE VALIDS AND INFLIGHT MASK
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_q <= '0;
      grant_q <= '0;
      valid_a_q <= 1'b0;
      valid_b_q <= 1'b0;
      valid_c_q <= 1'b0;
      valid_d_q <= 1'b0;
    end else begin
      inflight_q <= (inflight_q | pick) & ~response_q;
      grant_q <= pick;
      valid_a_q <= |pick;
      valid_b_q <= valid_a_q;
      valid_c_q <= valid_b_q;
      valid_d_q <= valid_c_q;
    end
  end

  // OUTPUTS
  assign grant = grant_q;
  assign response = response_q;
  assign hit = hit_q;
  assign data = data_q;
  assign clear_done = clear_done_q;
  assign init_done = init_done_q;
  assign ev_hit = hit_q;

endmodule
