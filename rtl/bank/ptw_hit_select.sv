// Lowest matching way, output page, permission check and set index of the output.
module ptw_hit_select
  import ptw_pkg::*;
  import ptw_lookup_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  way_match_t [WAYS-1:0] way,
  input  logic          host_stage,
  input  logic [3:0]    access,
  input  logic [8:0]    vmid_low,
  input  logic [3:0]    guest_perms,
  output stage_result_t result
);

  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] chosen;
  logic seen;
  logic [WAYS-1:0][21:0] upper;
  logic [WAYS-1:0][8:0] index;

  // LOWEST HIT
  always_comb begin
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      hit[w] = way[w].hit;
      chosen[w] = way[w].hit & ~seen;
      seen = seen | way[w].hit;
    end
  end

  // PER-WAY UPPER PAGE AND INDEX
  // INSTALL refuses a range whose output passes the stage's page width, so
  // the add never carries out of bit 39 (or, at the guest stage, past bit 35)
  // and needs no check.
  // Every way finishes its add and hash before the select, which keeps the
  // incrementer off the path behind the priority chain.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      upper[w] = way[w].high + {21'd0, way[w].low_sum[18]};
      index[w] = upper[w][8:0] ^ upper[w][17:9] ^ vmid_low;
    end
  end

  // SELECT
  logic [39:0] page;
  logic [3:0] perms;
  logic [3:0] attr;
  logic [8:0] page_index;
  logic perm_fault;
  logic matched;

  always_comb begin
    page = '0;
    perms = '0;
    attr = '0;
    page_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      page |= {40{chosen[w]}} & {upper[w][21:0], way[w].low_sum[17:0]};
      perms |= {4{chosen[w]}} & way[w].perms;
      attr |= {4{chosen[w]}} & way[w].attr;
      page_index |= {9{chosen[w]}} & index[w];
    end
  end

  assign matched = |hit;
  assign perm_fault = |(access & ~perms);

  // PERMISSION CHECK
  always_comb begin
    result.hit = matched && !perm_fault;
    result.fault = '0;
    if (matched && perm_fault) begin
      result.fault = 3'(host_stage ? FAULT_HOST_PERM : FAULT_GUEST_PERM);
    end
    result.index = page_index;
    result.page = page;
    result.perms = host_stage ? (perms & guest_perms) : perms;
    result.attr = attr;
  end

endmodule
