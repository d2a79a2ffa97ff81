// Shared types and constants of the translation unit.
package ptw_pkg;

  localparam int PORTS = 8;
  localparam int BANKS = 8;
  localparam int SETS = 64;

  // RESPONSE KINDS AND CODES
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_FAULT = 2'd1;
  localparam logic [1:0] KIND_WALK = 2'd2;
  localparam logic [1:0] KIND_RETRY = 2'd3;

  // Codes 2 and 4 are reserved: no lookup can give them.
  localparam logic [3:0] FAULT_GUEST_PERM = 4'd1;
  localparam logic [3:0] FAULT_HOST_PERM = 4'd3;
  localparam logic [3:0] FAULT_WALK_GUEST = 4'd5;
  localparam logic [3:0] FAULT_WALK_HOST = 4'd6;
  localparam logic [3:0] FAULT_WALK_READ = 4'd7;

  localparam logic [3:0] RETRY_HOST_CONFLICT = 4'd1;
  localparam logic [3:0] RETRY_WALK_BUSY = 4'd2;

  // MAINTENANCE OPCODES AND STATUS
  localparam logic [3:0] OP_INSTALL = 4'd1;
  localparam logic [3:0] OP_INVALIDATE = 4'd2;

  localparam logic [3:0] MNT_DONE = 4'd0;
  localparam logic [3:0] MNT_CROSSES_REGION = 4'd2;
  localparam logic [3:0] MNT_BASE_ABOVE_LIMIT = 4'd3;
  localparam logic [3:0] MNT_OUTPUT_RANGE = 4'd4;
  localparam logic [3:0] MNT_BAD_WAY = 4'd5;
  localparam logic [3:0] MNT_BAD_OPCODE = 4'd6;

  localparam logic [1:0] SCOPE_ALL = 2'd0;
  localparam logic [1:0] SCOPE_VMID = 2'd1;
  localparam logic [1:0] SCOPE_REGION = 2'd2;
  localparam logic [1:0] SCOPE_ASID = 2'd3;

  // LOOKUP REQUEST
  typedef struct packed {
    logic [3:0] access;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] gvpn;
  } lk_req_t;

  // RANGE DESCRIPTOR
  typedef struct packed {
    logic [39:0] out_page;
    logic [17:0] limit;
    logic [17:0] base;
    logic [8:0] region_tag;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic [3:0] attr;
    logic [3:0] perms;
    logic global_map;
    logic stage;
    logic valid;
  } desc_t;

  // LOOKUP RESPONSE
  typedef struct packed {
    logic [4:0] zero;
    logic completion;
    logic [3:0] code;
    logic [1:0] kind;
    logic [3:0] host_attr;
    logic [3:0] guest_attr;
    logic [3:0] perms;
    logic [39:0] hppn;
  } lk_rsp_t;

  // WALK REQUEST, FROM THE RESPONSE CROSSBAR
  typedef struct packed {
    logic host_only;
    logic [3:0] guest_attr;
    logic [3:0] guest_perms;
    logic [35:0] gppn;
    logic [3:0] access;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] gvpn;
  } walk_req_t;

  // MAINTENANCE OPERATION, TO THE BANKS
  localparam logic [1:0] BANK_OP_CLEAR = 2'd0;
  localparam logic [1:0] BANK_OP_INSTALL = 2'd1;
  localparam logic [1:0] BANK_OP_INVALIDATE = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] set;
    logic [3:0] way;
    desc_t desc;
    logic [1:0] scope;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [8:0] region_tag;
  } mnt_op_t;

  // COUNTER EVENTS
  typedef struct packed {
    logic [PORTS-1:0] accepted;
    logic [PORTS-1:0] hit;
    logic [PORTS-1:0] fault;
    logic [PORTS-1:0] walk_started;
    logic [PORTS-1:0] retry_host;
    logic [PORTS-1:0] retry_walk;
    logic [PORTS-1:0] walk_done;
    logic walk_cache_hit;
    logic read_sent;
    logic stale_beat;
    logic maint_done;
    logic maint_refused;
  } ptw_events_t;

  // SET INDEX OF A PAGE
  // region is page[35:18]
  function automatic logic [8:0] set_index(input logic [17:0] region, input logic [8:0] vmid_low);
    set_index = region[8:0] ^ region[17:9] ^ vmid_low;
  endfunction

endpackage
