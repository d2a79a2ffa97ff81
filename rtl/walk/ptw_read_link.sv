// Read link to the L2: credits, round-robin read issue and beat return.
module ptw_read_link
  import ptw_walk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        quiet,         // outputs go low one edge ahead of rst
  input  logic                        scan_en,
  input  logic                        init_finish,   // init completes at this edge

  // walk contexts
  input  logic [SLOTS-1:0]            request,
  input  rd_entry_req_t [SLOTS-1:0]   entry_req,
  output logic [SLOTS-1:0]            grant,
  output logic [SLOTS-1:0]            done,
  output logic [SLOTS-1:0]            error,
  output logic [SLOTS-1:0][63:0]      entry,

  // link
  output logic                        rd_link_up,
  output logic                        rd_req_valid,
  output logic [63:0]                 rd_req_data,
  input  logic                        rd_req_credit,
  input  logic                        rd_rsp_valid,
  input  logic [255:0]                rd_rsp_data,
  input  logic [2:0]                  rd_rsp_slot,
  input  logic                        rd_rsp_beat,
  input  logic                        rd_rsp_error,

  output logic [3:0]                  credits,
  output logic                        ev_read_sent,
  output logic                        ev_stale_beat
);

  // LINK STATE
  logic link_up_q;
  logic link_sampled_q;        // rd_link_up as the L2 saw it with the credit
  logic credit_in_q;
  logic credit;
  logic credit_seen_q;
  logic [3:0] credits_q;

  // PER-SLOT READ STATE
  logic [SLOTS-1:0] outstanding_q;
  logic [SLOTS-1:0][1:0] got_q;
  logic [SLOTS-1:0] error_q;
  logic [SLOTS-1:0][2:0] want_q;        // beat and word of the wanted entry
  logic [SLOTS-1:0] done_q;

  // ISSUE
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] pick;
  logic send;
  logic [2:0] pick_slot;
  rd_entry_req_t picked;
  logic [SLOTS-1:0] grant_q;
  logic req_valid_q;
  logic [63:0] req_data_q;

  assign eligible = request & ~outstanding_q & {SLOTS{link_up_q && credits_q != 4'd0}};

  ptw_walk_arbiter #(.N(SLOTS)) u_arbiter (
    .clk    (clk),
    .rst    (rst),
    .request(eligible),
    .grant  (pick)
  );

  assign send = |pick;

  always_comb begin
    pick_slot = 3'd0;
    picked = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pick[s]) begin
        pick_slot = 3'(s);
      end
      picked |= {$bits(rd_entry_req_t){pick[s]}} & entry_req[s];
    end
  end

  assign credit = credit_in_q && link_sampled_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
      link_sampled_q <= 1'b0;
      credit_in_q <= 1'b0;
      credit_seen_q <= 1'b0;
      credits_q <= 4'd0;
      grant_q <= '0;
      req_valid_q <= 1'b0;
    end else begin
      if (quiet) begin
        link_up_q <= 1'b0;
      end else if (init_finish) begin
        link_up_q <= 1'b1;
      end
      link_sampled_q <= link_up_q;
      credit_in_q <= rd_req_credit;
      if (credit) begin
        credit_seen_q <= 1'b1;
      end
      credits_q <= credits_q + {3'd0, credit} - {3'd0, send};
      grant_q <= pick;
      req_valid_q <= send && !quiet;
    end
  end

  // Line address is PA[51:6]; the slot number rides in bits 48:46.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_data_q <= '0;
    end else if (send) begin
      req_data_q <= {15'd0, pick_slot, picked.page, picked.index[8:3]};
    end
  end

  // BEAT INPUT REGISTERS
  logic rsp_valid_q;
  logic [2:0] rsp_slot_q;
  logic rsp_beat_q;
  logic rsp_error_q;
  logic [255:0] rsp_data_q;
  logic data_clk;

  ptw_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (rd_rsp_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data_q <= rd_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rd_rsp_valid;
    end
    rsp_slot_q <= rd_rsp_slot;
    rsp_beat_q <= rd_rsp_beat;
    rsp_error_q <= rd_rsp_error;
  end

  // BEAT ACCEPTANCE
  // A beat is kept only for a slot with a read outstanding that lacks this
  // beat, and only after the first credit since reset. Others are dropped.
  logic take;
  logic complete;
  logic wanted;
  logic [2:0] slot_want;
  logic [63:0] word;
  logic stale_q;

  assign slot_want = want_q[rsp_slot_q];
  assign take = rsp_valid_q && credit_seen_q && outstanding_q[rsp_slot_q] && !got_q[rsp_slot_q][rsp_beat_q];
  assign complete = take && got_q[rsp_slot_q][!rsp_beat_q];
  assign wanted = take && (slot_want[2] == rsp_beat_q);

  always_comb begin
    case (slot_want[1:0])
      2'd0: word = rsp_data_q[63:0];
      2'd1: word = rsp_data_q[127:64];
      2'd2: word = rsp_data_q[191:128];
      default: word = rsp_data_q[255:192];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
      got_q <= '0;
      error_q <= '0;
      want_q <= '0;
      done_q <= '0;
      stale_q <= 1'b0;
    end else begin
      done_q <= '0;
      stale_q <= rsp_valid_q && !take;
      for (int s = 0; s < SLOTS; s++) begin
        if (pick[s]) begin
          outstanding_q[s] <= 1'b1;
          got_q[s] <= 2'b00;
          error_q[s] <= 1'b0;
          want_q[s] <= picked.index[2:0];
        end else if (take && rsp_slot_q == 3'(s)) begin
          got_q[s][rsp_beat_q] <= 1'b1;
          error_q[s] <= error_q[s] | rsp_error_q;
          if (complete) begin
            outstanding_q[s] <= 1'b0;
            done_q[s] <= 1'b1;
          end
        end
      end
    end
  end

  // WANTED ENTRY PER SLOT
  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [63:0] entry_q;

    assign load = wanted && rsp_slot_q == 3'(s);

    ptw_clock_gate u_gate (
      .clk        (clk),
      .enable     (load | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        entry_q <= word;
      end
    end

    assign entry[s] = entry_q;
  end

  // OUTPUTS
  assign grant = grant_q;
  assign done = done_q;
  assign error = error_q;
  assign rd_link_up = link_up_q;
  assign rd_req_valid = req_valid_q;
  assign rd_req_data = req_data_q;
  assign credits = credits_q;
  assign ev_read_sent = req_valid_q;
  assign ev_stale_beat = stale_q;

  // CHECKS
  // Unknown operands mean that the state has not yet seen a reset, so the
  // check skips them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      credit_overflow: assert ($isunknown({credit, send, credits_q}) || !(credit && !send && credits_q == 4'hF));
    end
  end

endmodule
