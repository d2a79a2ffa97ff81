// Request crossbar: bank hash, admission queues and per-bank admission.
module ptw_request_xbar
  import ptw_pkg::*;
  import ptw_lookup_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         phase,
  // lookup ports
  input  logic [PORTS-1:0]             port_valid,
  input  lk_req_t [PORTS-1:0]          port_req,
  output logic [PORTS-1:0]             credit_return,
  // retry flags
  input  logic [PORTS-1:0]             flag_valid,
  input  logic [PORTS-1:0]             flag_seq,
  input  logic [PORTS-1:0][67:0]       flag_key,
  // maintenance
  input  logic [BANKS-1:0]             mnt_op_valid,
  input  logic [1:0]                   mnt_kind,
  input  logic [1:0]                   mnt_scope,
  input  logic [3:0]                   mnt_way,
  input  logic [5:0]                   mnt_set,
  input  logic [15:0]                  mnt_vmid,
  input  logic [15:0]                  mnt_asid,
  input  logic [8:0]                   mnt_region_tag,
  output logic [BANKS-1:0]             mnt_op_done,
  input  logic [BANKS-1:0]             bank_reserve,
  input  logic [BANKS-1:0]             bank_rmw_done,
  // admitted requests
  output logic [BANKS-1:0]             bank_valid,
  output bank_req_t [BANKS-1:0]        bank_req
);

  localparam int REQUESTERS = PORTS + 1;
  localparam int MAINTENANCE = PORTS;

  // HASH AND RETRY MARK
  queue_entry_t [PORTS-1:0] entry;
  logic [PORTS-1:0] head_valid;
  queue_entry_t [PORTS-1:0] head;
  logic [PORTS-1:0] pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    logic [8:0] index;

    assign index = set_index(port_req[p].gvpn[35:18], port_req[p].vmid[8:0]);
    assign entry[p].bank = BANKS'(1) << index[2:0];
    assign entry[p].set = index[8:3];
    assign entry[p].mark = flag_valid[p] && (port_req[p][67:0] == flag_key[p]);
    assign entry[p].mark_seq = flag_seq[p];
    assign entry[p].req = port_req[p];

    ptw_admission_queue u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (port_valid[p]),
      .entry     (entry[p]),
      .pop       (pop[p]),
      .head_valid(head_valid[p]),
      .head      (head[p])
    );
  end

  // CANDIDATES
  bank_req_t [REQUESTERS-1:0] candidate;

  for (genvar p = 0; p < PORTS; p++) begin : g_candidate
    assign candidate[p].maintenance = 1'b0;
    assign candidate[p].op = '0;
    assign candidate[p].scope = '0;
    assign candidate[p].way = '0;
    assign candidate[p].set = head[p].set;
    assign candidate[p].port = PORTS'(1) << p;
    assign candidate[p].mark = head[p].mark;
    assign candidate[p].mark_seq = head[p].mark_seq;
    assign candidate[p].req = head[p].req;
  end

  assign candidate[MAINTENANCE].maintenance = 1'b1;
  assign candidate[MAINTENANCE].op = mnt_kind;
  assign candidate[MAINTENANCE].scope = mnt_scope;
  assign candidate[MAINTENANCE].way = mnt_way;
  assign candidate[MAINTENANCE].set = mnt_set;
  assign candidate[MAINTENANCE].port = '0;
  assign candidate[MAINTENANCE].mark = 1'b0;
  assign candidate[MAINTENANCE].mark_seq = 1'b0;
  assign candidate[MAINTENANCE].req = '{access: 4'd0, vmid: mnt_vmid, asid: mnt_asid,
                                        gvpn: {mnt_region_tag, 27'd0}};

  // PER-BANK ADMISSION
  logic [BANKS-1:0][REQUESTERS-1:0] grant;
  logic [BANKS-1:0] admitted;
  logic [BANKS-1:0] mnt_busy_q;
  logic [BANKS-1:0] clear_done_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic admit;
    logic [REQUESTERS-1:0] request;
    bank_req_t winner;

    // A pending set rewrite owns this bank's next guest slot.
    assign admit = phase && !bank_reserve[b];

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[p] = admit && head_valid[p] && head[p].bank[b];
      end
      request[MAINTENANCE] = admit && mnt_op_valid[b] && !mnt_busy_q[b];
    end

    ptw_round_robin #(.N(REQUESTERS)) u_arbiter (
      .clk    (clk),
      .rst    (rst),
      .advance(1'b1),
      .request(request),
      .grant  (grant[b])
    );

    assign admitted[b] = |request;

    always_comb begin
      winner = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        winner |= {$bits(bank_req_t){grant[b][r]}} & candidate[r];
      end
    end

    ptw_stage_reg #(.WIDTH($bits(bank_req_t))) u_winner (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .load   (admitted[b]),
      .d      (winner),
      .q      (bank_req[b])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_valid[b] <= 1'b0;
        mnt_busy_q[b] <= 1'b0;
        clear_done_q[b] <= 1'b0;
      end else begin
        bank_valid[b] <= admitted[b];
        clear_done_q[b] <= grant[b][MAINTENANCE] && (mnt_kind == BANK_OP_CLEAR);
        if (grant[b][MAINTENANCE] && (mnt_kind != BANK_OP_CLEAR)) begin
          mnt_busy_q[b] <= 1'b1;
        end else if (bank_rmw_done[b]) begin
          mnt_busy_q[b] <= 1'b0;
        end
      end
    end
  end

  // A clear is done once admitted, because it needs no read; a set rewrite is
  // done when its bank issues the last write.
  assign mnt_op_done = clear_done_q | bank_rmw_done;

  // QUEUE POP AND CREDIT RETURN
  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop |= grant[b][PORTS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
