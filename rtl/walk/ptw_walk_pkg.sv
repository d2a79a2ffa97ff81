// Types shared by the parts of the walk and maintenance unit.
package ptw_walk_pkg;

  localparam int SLOTS = 8;

  // WALK-CACHE OPERATIONS
  typedef enum logic [1:0] {
    WC_PROBE_A = 2'd0,
    WC_PROBE_B = 2'd1,
    WC_FILL_A  = 2'd2,
    WC_FILL_B  = 2'd3
  } wc_op_e;

  // Pair B level codes: 0 ASID-table entry, 1 level 3, 2 level 2, 3 level 1.
  typedef struct packed {
    wc_op_e op;
    logic [1:0] code;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] gvpn;
    logic [35:0] gtable;       // guest table page (key of pair A, data of pair B)
    logic [39:0] hpage;        // host page (data of pair A)
  } wc_req_t;

  // READ OF ONE 64-BIT TABLE ENTRY
  typedef struct packed {
    logic [39:0] page;
    logic [8:0] index;
  } rd_entry_req_t;

  // MAINTENANCE COMMAND, DECODED
  typedef enum logic [1:0] {
    CMD_INSTALL = 2'd0,
    CMD_INVALIDATE = 2'd1,
    CMD_REFUSED = 2'd2
  } cmd_kind_e;

  typedef struct packed {
    cmd_kind_e kind;
    logic [7:0] tag;
    logic [3:0] opcode;
    logic [3:0] status;        // refusal code of a refused command
    logic [2:0] bank;
    logic [5:0] set;
    logic [3:0] way;
    logic [1:0] scope;
    ptw_pkg::desc_t desc;      // install: the new descriptor; invalidate: vmid, asid and region tag
  } mnt_cmd_t;

endpackage
