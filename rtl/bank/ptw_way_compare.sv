// Match of one stored descriptor against a lookup key or an invalidation scope.
module ptw_way_compare
  import ptw_pkg::*;
  import ptw_lookup_pkg::*;
(
  input  desc_t       entry,
  input  logic        host_stage,
  input  logic [8:0]  tag,
  input  logic [17:0] low,
  input  logic [15:0] vmid,
  input  logic [15:0] asid,
  input  logic [1:0]  scope,
  output way_match_t  match,
  output logic        kill
);

  logic vmid_equal;
  logic asid_equal;
  logic tag_equal;
  logic in_range;

  assign vmid_equal = entry.vmid == vmid;
  assign asid_equal = entry.asid == asid;
  assign tag_equal = entry.region_tag == tag;
  assign in_range = (entry.base <= low) && (low <= entry.limit);

  // LOOKUP
  assign match.hit = entry.valid && (entry.stage == host_stage) && vmid_equal && tag_equal && in_range
                     && (host_stage || entry.global_map || asid_equal);

  // The low part of the output add is done here as one three-input sum, so
  // that the select stage only adds a carry above bit 17.
  assign match.low_sum = {1'b0, entry.out_page[17:0]} + {1'b0, low} - {1'b0, entry.base};
  assign match.high = entry.out_page[39:18];
  assign match.perms = entry.perms;
  assign match.attr = entry.attr;

  // INVALIDATION
  always_comb begin
    case (scope)
      SCOPE_ALL:    kill = entry.valid;
      SCOPE_VMID:   kill = entry.valid && vmid_equal;
      SCOPE_REGION: kill = entry.valid && vmid_equal && tag_equal;
      default:      kill = entry.valid && !entry.stage && vmid_equal && asid_equal && !entry.global_map;
    endcase
  end

endmodule
