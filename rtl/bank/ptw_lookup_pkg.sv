// Types of the lookup datapath between ports, crossbars and range banks.
package ptw_lookup_pkg;

  import ptw_pkg::*;

  // ADMISSION QUEUE ENTRY
  typedef struct packed {
    logic [BANKS-1:0] bank;    // one-hot
    logic [5:0] set;
    logic mark;
    logic mark_seq;
    lk_req_t req;
  } queue_entry_t;

  // ADMITTED REQUEST, REQUEST CROSSBAR TO GUEST BANK
  typedef struct packed {
    logic maintenance;
    logic [1:0] op;            // BANK_OP_* of a maintenance request
    logic [1:0] scope;
    logic [3:0] way;
    logic [5:0] set;
    logic [PORTS-1:0] port;    // one-hot
    logic mark;                // replay of the lookup held by the port's retry flag
    logic mark_seq;
    lk_req_t req;              // maintenance: region tag in gvpn[35:27]
  } bank_req_t;

  // SET REWRITE OF A BANK
  typedef struct packed {
    logic install;
    logic [3:0] way;
    logic [1:0] scope;
    logic [5:0] set;
    logic [8:0] tag;
    logic [15:0] vmid;
    logic [15:0] asid;
  } rewrite_op_t;

  // HOST LOOKUP, BANK-TO-BANK CROSSBAR TO HOST BANK
  typedef struct packed {
    logic [5:0] set;
    logic [PORTS-1:0] port;
    logic [3:0] access;
    logic [15:0] vmid;
    logic [35:0] gppn;
    logic [3:0] guest_perms;
    logic [3:0] guest_attr;
  } host_req_t;

  // PER-WAY COMPARE RESULT
  typedef struct packed {
    logic hit;
    logic [18:0] low_sum;      // output page bits 18:0 before the carry into bit 18 is added above
    logic [21:0] high;         // output page of the base, bits 39:18
    logic [3:0] perms;
    logic [3:0] attr;
  } way_match_t;

  // SELECTED RESULT OF ONE BANK ACCESS
  typedef struct packed {
    logic hit;                 // matched and passed the stage checks
    logic [2:0] fault;         // fault code, zero when none; a miss has neither
    logic [8:0] index;         // set index of the output page (guest stage)
    logic [39:0] page;
    logic [3:0] perms;         // host stage: guest AND host
    logic [3:0] attr;
  } stage_result_t;

  // LOOKUP THAT ENDS AT THE GUEST STAGE
  typedef struct packed {
    logic [PORTS-1:0] port;
    logic miss;                // claims a walk slot
    logic [1:0] kind;
    logic [1:0] code;          // guest fault or host-bank conflict
    lk_req_t req;
  } lane_entry_t;

endpackage
