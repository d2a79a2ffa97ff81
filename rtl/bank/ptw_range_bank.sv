// Range bank: descriptor macros, parallel way compare, hit select and set rewrite.
module ptw_range_bank
  import ptw_pkg::*;
  import ptw_lookup_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          phase,           // high in cycles that end on a guest-slot edge
  input  logic          guest_valid,     // admitted request, in cycles ending on a guest input edge
  input  bank_req_t     guest_req,
  input  logic          host_valid,      // host lookup, in cycles ending on a host input edge
  input  host_req_t     host_req,
  input  desc_t         mnt_desc,
  output logic          reserve,
  output logic          rmw_done,
  output logic          result_valid,
  output stage_result_t result,
  output bank_req_t     guest_carry,
  output host_req_t     host_carry
);

  localparam int MACROS = WAYS / 2;

  logic guest_edge;
  logic host_edge;

  assign guest_edge = ~phase;
  assign host_edge = phase;

  // SET REWRITE
  logic clear;
  logic rewrite_access;
  logic rewrite_write;
  logic [MACROS-1:0] rewrite_enable;
  logic [255:0] rewrite_data;
  rewrite_op_t request;
  logic [5:0] operation_set;
  logic [1:0] operation_scope;
  logic [8:0] operation_tag;
  logic [15:0] operation_vmid;
  logic [15:0] operation_asid;
  logic read_mnt_q;
  logic [WAYS-1:0] kill;
  logic [WAYS-1:0] row_valid;
  logic [MACROS-1:0][255:0] rdata;

  assign clear = guest_valid && guest_req.maintenance && (guest_req.op == BANK_OP_CLEAR);

  assign request.install = guest_req.op == BANK_OP_INSTALL;
  assign request.way = guest_req.way;
  assign request.scope = guest_req.scope;
  assign request.set = guest_req.set;
  assign request.tag = guest_req.req.gvpn[35:27];
  assign request.vmid = guest_req.req.vmid;
  assign request.asid = guest_req.req.asid;

  ptw_bank_rewrite #(.WAYS(WAYS)) u_rewrite (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (guest_edge && guest_valid && guest_req.maintenance && !clear),
    .request     (request),
    .read_done   (read_mnt_q),
    .kill        (kill),
    .valid       (row_valid),
    .rdata       (rdata),
    .write_slot  (guest_edge),
    .desc        (mnt_desc),
    .set         (operation_set),
    .scope       (operation_scope),
    .tag         (operation_tag),
    .vmid        (operation_vmid),
    .asid        (operation_asid),
    .access      (rewrite_access),
    .write       (rewrite_write),
    .write_enable(rewrite_enable),
    .write_data  (rewrite_data),
    .reserve     (reserve),
    .done        (rmw_done)
  );

  // BANK INPUT REGISTER
  logic access_d;
  logic [MACROS-1:0] write_d;
  logic [5:0] addr_d;
  logic lookup_d;
  logic mnt_read_d;

  always_comb begin
    access_d = 1'b0;
    write_d = '0;
    addr_d = host_req.set;
    lookup_d = 1'b0;
    mnt_read_d = 1'b0;
    if (rewrite_access) begin
      access_d = 1'b1;
      write_d = rewrite_write ? rewrite_enable : '0;
      addr_d = operation_set;
      mnt_read_d = !rewrite_write;
    end else if (guest_edge && guest_valid) begin
      access_d = 1'b1;
      write_d = {MACROS{clear}};
      addr_d = guest_req.set;
      lookup_d = !guest_req.maintenance;
      mnt_read_d = guest_req.maintenance && !clear;
    end else if (host_edge && host_valid) begin
      access_d = 1'b1;
      lookup_d = 1'b1;
    end
  end

  logic access_q;
  logic [MACROS-1:0] write_q;
  logic [5:0] addr_q;
  logic [255:0] wdata_q;
  logic lookup_q;
  logic host_q;
  logic mnt_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      write_q <= '0;
      lookup_q <= 1'b0;
      host_q <= 1'b0;
      mnt_read_q <= 1'b0;
    end else begin
      access_q <= access_d;
      write_q <= write_d;
      lookup_q <= lookup_d;
      host_q <= host_edge;
      mnt_read_q <= mnt_read_d;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr_d;
  end

  ptw_stage_reg #(.WIDTH(256)) u_wdata (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   ((rewrite_access && rewrite_write) || (guest_edge && clear)),
    .d      (rewrite_access ? rewrite_data : 256'd0),
    .q      (wdata_q)
  );

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    ptw_sram_64x256 u_sram (
      .clk  (clk),
      .ce   (access_q),
      .we   (write_q[m]),
      .addr (addr_q),
      .wdata(wdata_q),
      .rdata(rdata[m])
    );
  end

  // CARRIED FIELDS
  // Guest fields load on guest input edges and host fields on host input
  // edges. Each register holds for two cycles, which covers the next stage
  // of its own lookup while the other stage uses the bank in between.
  bank_req_t guest_key_q;
  bank_req_t guest_mid_q;
  host_req_t host_key_q;
  host_req_t host_mid_q;
  logic guest_key_lookup_q;
  logic host_key_valid_q;

  ptw_stage_reg #(.WIDTH($bits(bank_req_t))) u_guest_key (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (guest_edge && guest_valid && !guest_req.maintenance),
    .d      (guest_req),
    .q      (guest_key_q)
  );

  ptw_stage_reg #(.WIDTH($bits(bank_req_t))) u_guest_mid (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (guest_edge && guest_key_lookup_q),
    .d      (guest_key_q),
    .q      (guest_mid_q)
  );

  ptw_stage_reg #(.WIDTH($bits(host_req_t))) u_host_key (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (host_edge && host_valid),
    .d      (host_req),
    .q      (host_key_q)
  );

  ptw_stage_reg #(.WIDTH($bits(host_req_t))) u_host_mid (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (host_edge && host_key_valid_q),
    .d      (host_key_q),
    .q      (host_mid_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      guest_key_lookup_q <= 1'b0;
      host_key_valid_q <= 1'b0;
    end else begin
      if (guest_edge) begin
        guest_key_lookup_q <= guest_valid && !guest_req.maintenance;
      end
      if (host_edge) begin
        host_key_valid_q <= host_valid;
      end
    end
  end

  assign guest_carry = guest_mid_q;
  assign host_carry = host_mid_q;

  // WAY COMPARE
  logic compare_host;
  logic [8:0] key_tag;
  logic [17:0] key_low;
  logic [15:0] key_vmid;
  logic [15:0] key_asid;
  way_match_t [WAYS-1:0] match;
  desc_t [WAYS-1:0] entry;
  logic read_lookup_q;
  logic read_host_q;

  // COMPARE KEY REGISTER
  // The key of the access is registered beside the macro read, so that the
  // compare sees flops and the read data alone.
  logic [58:0] key_d;

  always_comb begin
    if (host_q) begin
      key_d = {host_key_q.gppn[35:27], host_key_q.gppn[17:0], host_key_q.vmid, 16'd0};
    end else if (mnt_read_q) begin
      key_d = {operation_tag, 18'd0, operation_vmid, operation_asid};
    end else begin
      key_d = {guest_key_q.req.gvpn[35:27], guest_key_q.req.gvpn[17:0], guest_key_q.req.vmid, guest_key_q.req.asid};
    end
  end

  ptw_stage_reg #(.WIDTH(59)) u_key (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (lookup_q || mnt_read_q),
    .d      (key_d),
    .q      ({key_tag, key_low, key_vmid, key_asid})
  );

  assign compare_host = read_host_q;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign entry[w] = (w % 2 == 0) ? rdata[w/2][127:0] : rdata[w/2][255:128];
    assign row_valid[w] = entry[w].valid;

    ptw_way_compare u_compare (
      .entry     (entry[w]),
      .host_stage(compare_host),
      .tag       (key_tag),
      .low       (key_low),
      .vmid      (key_vmid),
      .asid      (key_asid),
      .scope     (operation_scope),
      .match     (match[w]),
      .kill      (kill[w])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_lookup_q <= 1'b0;
      read_host_q <= 1'b0;
      read_mnt_q <= 1'b0;
    end else begin
      read_lookup_q <= lookup_q;
      read_host_q <= host_q;
      read_mnt_q <= mnt_read_q;
    end
  end

  // COMPARE REGISTER
  way_match_t [WAYS-1:0] matched_q;
  logic matched_valid_q;
  logic matched_host_q;

  ptw_stage_reg #(.WIDTH($bits(way_match_t) * WAYS)) u_matched (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (read_lookup_q),
    .d      (match),
    .q      (matched_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      matched_valid_q <= 1'b0;
      matched_host_q <= 1'b0;
    end else begin
      matched_valid_q <= read_lookup_q;
      matched_host_q <= read_host_q;
    end
  end

  // HIT SELECT
  logic select_host;
  stage_result_t selected;

  assign select_host = matched_host_q;

  ptw_hit_select #(.WAYS(WAYS)) u_select (
    .way        (matched_q),
    .host_stage (select_host),
    .access     (select_host ? host_mid_q.access : guest_mid_q.req.access),
    .vmid_low   (guest_mid_q.req.vmid[8:0]),
    .guest_perms(host_mid_q.guest_perms),
    .result     (selected)
  );

  ptw_stage_reg #(.WIDTH($bits(stage_result_t))) u_result (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (matched_valid_q),
    .d      (selected),
    .q      (result)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= matched_valid_q;
    end
  end

  // SLOT RULES
  // Unknown operands mean that the state has not yet seen a reset, so the
  // checks skip them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($isunknown({guest_valid, phase}) || !(guest_valid && phase));
      assert ($isunknown({host_valid, phase}) || !(host_valid && !phase));
      assert ($isunknown({guest_valid, reserve}) || !(guest_valid && reserve));
      assert ($isunknown({guest_valid, rewrite_access}) || !(guest_valid && rewrite_access));
    end
  end

endmodule
