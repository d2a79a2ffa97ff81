`timescale 1ns / 1ps

package ptw_tb_pkg;

  // SIZES
  localparam int PORTS = 8;
  localparam int BANKS = 8;
  localparam int SETS = 64;
  localparam int MAX_WAYS = 10;
  localparam int HIT_LATENCY = 14;
  localparam int ADMISSION_BOUND = 44;  // 9 requesters, two queue entries, two cycles a round, install write slot
  localparam int HOST_RETRY_BOUND = 7;

  // RESPONSE KINDS
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_FAULT = 2'd1;
  localparam logic [1:0] KIND_WALK = 2'd2;
  localparam logic [1:0] KIND_RETRY = 2'd3;

  // MAINTENANCE
  localparam logic [3:0] OP_INSTALL = 4'd1;
  localparam logic [3:0] OP_INVALIDATE = 4'd2;
  localparam int ST_DONE = 0;
  localparam int ST_CROSSES = 2;
  localparam int ST_ORDER = 3;
  localparam int ST_RANGE = 4;
  localparam int ST_WAY = 5;
  localparam int ST_OPCODE = 6;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CTX_LO = 16'h01;
  localparam logic [15:0] REG_CTX_HI = 16'h02;
  localparam logic [15:0] REG_STATUS = 16'h03;
  localparam logic [15:0] REG_LOOKUPS = 16'h10;
  localparam logic [15:0] REG_HITS = 16'h11;
  localparam logic [15:0] REG_FAULTS = 16'h12;
  localparam logic [15:0] REG_WALKS_STARTED = 16'h13;
  localparam logic [15:0] REG_RETRIES_HOST = 16'h14;
  localparam logic [15:0] REG_RETRIES_WALK = 16'h15;
  localparam logic [15:0] REG_WALKS_DONE = 16'h16;
  localparam logic [15:0] REG_WALK_CACHE_HITS = 16'h17;
  localparam logic [15:0] REG_READS = 16'h18;
  localparam logic [15:0] REG_STALE_BEATS = 16'h19;
  localparam logic [15:0] REG_MAINT_DONE = 16'h1A;
  localparam logic [15:0] REG_MAINT_REFUSED = 16'h1B;
  localparam logic [31:0] ID_VALUE = 32'h5054_5701;
  localparam logic [7:0] NODE_ID = 8'h01;

  // Counter index = register address - 0x10
  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_FAULTS = 2;
  localparam int CNT_WALKS_STARTED = 3;
  localparam int CNT_RETRIES_HOST = 4;
  localparam int CNT_RETRIES_WALK = 5;
  localparam int CNT_WALKS_DONE = 6;
  localparam int CNT_WALK_CACHE_HITS = 7;
  localparam int CNT_READS = 8;
  localparam int CNT_STALE_BEATS = 9;
  localparam int CNT_MAINT_DONE = 10;
  localparam int CNT_MAINT_REFUSED = 11;
  localparam int COUNTERS = 12;

  // Lookup request, laid out as lk<i>_req_data
  typedef struct packed {
    logic [3:0] access;  // user, execute, write, read
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] gvpn;
  } lookup_req_t;

  typedef struct {
    lookup_req_t req;
    longint accept_edge;
    int tries;
  } pending_t;

  // TIME AND ERRORS
  longint cycle;
  longint ring_cycle;
  int errors;
  int error_limit = 20;
  string test_name;

  // RANDOM NUMBERS
  // Each process draws from a stream of its own, so that the numbers it gets do not depend on the order in
  // which a simulator runs the processes of one edge. That order changes with the design under test.
  localparam int STREAM_SEQUENCE = 0;
  localparam int STREAM_TRAFFIC = 1;
  localparam int STREAM_SCOREBOARD = 2;
  localparam int STREAM_L2 = 3;
  localparam int STREAM_MAINT = 4;
  localparam int STREAM_RING = 5;
  localparam int STREAM_JUNK = 6;
  localparam int STREAM_RING_JUNK = 7;
  localparam int STREAM_CORE = 8;  // one per port from here
  localparam int STREAMS = STREAM_CORE + PORTS;
  longint unsigned rng_state[STREAMS];

  // STEPS AFTER A CLOCK EDGE
  // Bench processes sample the block's outputs at the edge and act at their own step after it, one process
  // kind a step, so that whatever one of them changes in shared state is seen the same way in every run.
  localparam real L2_STEP_NS = 0.01;
  localparam real MAINT_STEP_NS = 0.02;
  localparam real CORE_STEP_NS = 0.03;
  localparam real SEQUENCE_STEP_NS = 0.04;
  localparam real TRAFFIC_STEP_NS = 0.05;

  // SHARED AGENT STATE
  // Requests waiting to be sent per port; retried lookups go to the replay queue first.
  lookup_req_t send_q[PORTS][$];
  lookup_req_t replay_q[PORTS][$];
  longint replay_due[PORTS][$];  // -1: replay once the port's walk has completed
  int replay_enable = 1;
  int walk_retry_wait = 90;      // chance that a core holds a walk-slot retry until its walk completes
  int idle_percent = 0;  // chance that a core model leaves a cycle idle

  // Expected register counters since the last clear or core reset
  longint exp_cnt[COUNTERS];

  // Reset bookkeeping, in edges of clk
  bit armed;            // the first core reset has acted
  bit core_in_reset;    // outstanding work has been dropped; set until rst_n rises
  bit ring_armed;
  longint reset_rise_edge;
  longint link_up_edge;

  // Scoreboard summary for the sequences
  int outstanding_fixed;
  int outstanding_walks;
  int walk_active[PORTS];
  longint fixed_seen[4];
  longint walk_done_seen;
  longint accepts_seen;

  // Hit log for latency and throughput figures
  typedef struct {
    longint at_edge;
    int port;
    int latency;
    int gbank;
    int hbank;
  } hit_rec_t;
  hit_rec_t hit_log[$];
  bit log_hits;
  int max_latency_seen;

  // Host-retry history for the directed retry cases
  typedef struct {
    longint at_edge;
    int port;
    lookup_req_t req;
    logic [63:0] rsp;
  } rsp_rec_t;
  rsp_rec_t rsp_log[$];
  bit log_responses;

  // READ LINK MODEL CONTROL
  int l2_credits_at_link_up = 8;
  int l2_min_delay = 1;
  int l2_max_delay = 12;
  int l2_stale_at_link_up;       // stale beats sent after link-up ahead of the first credit
  int l2_error_next[PORTS];      // beat mask flagged with the error on the slot's next read
  int l2_hold_next[PORTS];       // cycles to hold back the later beat of the slot's next read
  bit l2_dup_next[PORTS];        // repeat the first beat of the slot's next read
  longint unsigned l2_hold_line; // reads of this line wait until released
  bit l2_hold_line_active;
  bit l2_hold_line_release;
  int l2_hold_line_seen;

  typedef struct {
    int slot;
    int beat;
    bit counted;  // the block is out of reset and must count it
  } stale_t;
  stale_t l2_stale_q[$];

  int l2_outstanding[PORTS];      // reads of the slot with a beat still to come
  longint l2_error_req_edge[PORTS];
  longint l2_unexplained_read[PORTS];
  int l2_walker_credits;
  bit l2_link_seen;
  int l2_reads_slot[PORTS];
  longint unsigned l2_lines[PORTS][$];  // lines the slot read since its last walk completion

  // Invalidation completion check, set at the first edge its response is seen
  bit inval_check_pending;
  longint inval_e0;
  longint inval_r;

  // CORE MODEL CONTROL
  bit port_flush[PORTS];   // drop the request a core model is presenting
  bit port_holding[PORTS];

  // MAINTENANCE AGENT CONTROL
  typedef struct {
    logic [95:0] beat0;
    logic [95:0] beat1;
    int beats;
  } mnt_cmd_t;
  mnt_cmd_t mnt_q[$];
  int mnt_rsp_hold_percent;
  int mnt_early_percent;     // present the next command while the previous one is outstanding
  int mnt_busy;
  bit probe_mode;            // the install's status is learnt from the block, not predicted
  int mnt_completed;
  int mnt_dropped;
  int mnt_last_status;
  longint mnt_last_latency;  // response edge minus last beat edge
  longint mnt_last_rsp_edge;

  // RING MASTER CONTROL
  typedef struct {
    bit forward;
    logic [31:0] header;
    logic [31:0] data;
  } ring_req_t;
  typedef struct {
    int status;
    logic [31:0] data;
    bit lost;
    int latency;  // ring cycles from the header to the response header
  } ring_rsp_t;
  ring_req_t ring_q[$];
  ring_rsp_t ring_rsp_q[$];
  bit ring_busy;
  int ring_timeout = 400;
  bit ring_frames_free;      // unexpected frames are tolerated (around resets)

  // Functions are class methods, so that simulators call them rather than copy them into every caller
  class bench;
    static function automatic void fail(string msg);
      errors++;
      $display("BENCH ERROR cycle %0d (%0t): %s", cycle, $time, msg);
    endfunction

    static function automatic void note(string msg);
      $display("[%0d] %s", cycle, msg);
    endfunction

    static function automatic void rng_seed(longint unsigned seed);
      for (int k = 0; k < STREAMS; k++) begin
        rng_state[k] = (seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D) ^ (longint'(k) * 64'hD1B5_4A32_D192_ED03);
        if (rng_state[k] == 0) rng_state[k] = 64'h1;
      end
    endfunction

    static function automatic longint unsigned rnd64(int stream);
      rng_state[stream] = rng_state[stream] ^ (rng_state[stream] >> 12);
      rng_state[stream] = rng_state[stream] ^ (rng_state[stream] << 25);
      rng_state[stream] = rng_state[stream] ^ (rng_state[stream] >> 27);
      return rng_state[stream] * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function automatic int unsigned rnd(int unsigned n, int stream);
      if (n == 0) return 0;
      return int'(rnd64(stream) % longint'(n));
    endfunction

    static function automatic int rnd_range(int lo, int hi, int stream);
      return lo + int'(rnd(hi - lo + 1, stream));
    endfunction

    static function automatic bit chance(int percent, int stream);
      return rnd(100, stream) < percent;
    endfunction

    // INDEX HASH
    static function automatic logic [8:0] set_index(logic [35:0] page, logic [15:0] vmid);
      logic [17:0] region;
      region = page[35:18];
      return region[8:0] ^ region[17:9] ^ vmid[8:0];
    endfunction

    static function automatic int bank_of(logic [35:0] page, logic [15:0] vmid);
      logic [8:0] idx;
      idx = set_index(page, vmid);
      return int'(idx[2:0]);
    endfunction

    static function automatic int set_of(logic [35:0] page, logic [15:0] vmid);
      logic [8:0] idx;
      idx = set_index(page, vmid);
      return int'(idx[8:3]);
    endfunction

    // Page whose region lands in (bank, set) for vmid, with the given region tag and offset
    static function automatic logic [35:0] page_at(int bank, int set, logic [15:0] vmid, logic [8:0] tag, logic [17:0] offset);
      logic [8:0] idx;
      logic [8:0] low;
      idx = {set[5:0], bank[2:0]};
      low = idx ^ tag ^ vmid[8:0];
      return {tag, low, offset};
    endfunction

    // RESPONSE FORMAT
    static function automatic logic [63:0] rsp_hit(logic [39:0] hppn, logic [3:0] perms, logic [3:0] gattr, logic [3:0] hattr, bit walk);
      logic [63:0] r;
      r = '0;
      r[39:0] = hppn;
      r[43:40] = perms;
      r[47:44] = gattr;
      r[51:48] = hattr;
      r[53:52] = KIND_HIT;
      r[58] = walk;
      return r;
    endfunction

    static function automatic logic [63:0] rsp_kind(logic [1:0] kind, int code, bit walk);
      logic [63:0] r;
      r = '0;
      r[53:52] = kind;
      r[57:54] = code[3:0];
      r[58] = walk;
      return r;
    endfunction

    static function automatic string rsp_str(logic [63:0] r);
      string s;
      case (r[53:52])
        KIND_HIT: s = $sformatf("HIT hppn=%h perms=%h gattr=%h hattr=%h", r[39:0], r[43:40], r[47:44], r[51:48]);
        KIND_FAULT: s = $sformatf("FAULT %0d", r[57:54]);
        KIND_WALK: s = "WALK_STARTED";
        default: s = $sformatf("RETRY %0d", r[57:54]);
      endcase
      if (r[58]) s = {s, " (walk completion)"};
      if (r[63:59] != 0) s = {s, $sformatf(" top=%h", r[63:59])};
      return s;
    endfunction

    static function automatic string req_str(lookup_req_t r);
      return $sformatf("gvpn=%h asid=%h vmid=%h access=%b", r.gvpn, r.asid, r.vmid, r.access);
    endfunction

    // MAINTENANCE FORMAT
    static function automatic logic [95:0] install_beat0(logic [7:0] tag, logic [3:0] way, bit host, bit global_bit,
                                                          logic [3:0] perms, logic [3:0] attr, logic [15:0] vmid,
                                                          logic [15:0] asid, logic [35:0] base);
      logic [95:0] b;
      b = '0;
      b[95:92] = OP_INSTALL;
      b[91:84] = tag;
      b[83:80] = way;
      b[79] = host;
      b[78] = global_bit;
      b[77:74] = perms;
      b[73:70] = attr;
      b[69:54] = vmid;
      b[53:38] = asid;
      b[35:0] = base;
      return b;
    endfunction

    static function automatic logic [95:0] install_beat1(logic [35:0] limit, logic [39:0] out);
      logic [95:0] b;
      b = '0;
      b[75:40] = limit;
      b[39:0] = out;
      return b;
    endfunction

    static function automatic logic [95:0] invalidate_beat(logic [7:0] tag, int scope, logic [15:0] vmid,
                                                            logic [15:0] asid, logic [35:0] page);
      logic [95:0] b;
      b = '0;
      b[95:92] = OP_INVALIDATE;
      b[91:84] = tag;
      b[83:82] = scope[1:0];
      b[69:54] = vmid;
      b[53:38] = asid;
      b[35:0] = page;
      return b;
    endfunction

    static function automatic logic [31:0] ring_header(logic [7:0] node, bit write, bit response, int status, logic [15:0] addr);
      logic [31:0] h;
      h = '0;
      h[31:24] = node;
      h[23] = write;
      h[22] = response;
      h[21:20] = status[1:0];
      h[15:0] = addr;
      return h;
    endfunction

    static function automatic void clear_counts();
      for (int i = 0; i < COUNTERS; i++) exp_cnt[i] = 0;
    endfunction

    static function automatic int send_pending();
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++) n += send_q[p].size() + replay_q[p].size();
      return n;
    endfunction
  endclass

  // CALLS INTO THE CLASS

  function automatic void fail(string msg);
    bench::fail(msg);
  endfunction

  function automatic void note(string msg);
    bench::note(msg);
  endfunction

  function automatic void rng_seed(longint unsigned seed);
    bench::rng_seed(seed);
  endfunction

  function automatic longint unsigned rnd64(int stream = STREAM_SEQUENCE);
    return bench::rnd64(stream);
  endfunction

  function automatic int unsigned rnd(int unsigned n, int stream = STREAM_SEQUENCE);
    return bench::rnd(n, stream);
  endfunction

  function automatic int rnd_range(int lo, int hi, int stream = STREAM_SEQUENCE);
    return bench::rnd_range(lo, hi, stream);
  endfunction

  function automatic bit chance(int percent, int stream = STREAM_SEQUENCE);
    return bench::chance(percent, stream);
  endfunction

  function automatic logic [8:0] set_index(logic [35:0] page, logic [15:0] vmid);
    return bench::set_index(page, vmid);
  endfunction

  function automatic int bank_of(logic [35:0] page, logic [15:0] vmid);
    return bench::bank_of(page, vmid);
  endfunction

  function automatic int set_of(logic [35:0] page, logic [15:0] vmid);
    return bench::set_of(page, vmid);
  endfunction

  function automatic logic [35:0] page_at(int bank, int set, logic [15:0] vmid, logic [8:0] tag, logic [17:0] offset);
    return bench::page_at(bank, set, vmid, tag, offset);
  endfunction

  function automatic logic [63:0] rsp_hit(logic [39:0] hppn, logic [3:0] perms, logic [3:0] gattr, logic [3:0] hattr, bit walk);
    return bench::rsp_hit(hppn, perms, gattr, hattr, walk);
  endfunction

  function automatic logic [63:0] rsp_kind(logic [1:0] kind, int code, bit walk);
    return bench::rsp_kind(kind, code, walk);
  endfunction

  function automatic string rsp_str(logic [63:0] r);
    return bench::rsp_str(r);
  endfunction

  function automatic string req_str(lookup_req_t r);
    return bench::req_str(r);
  endfunction

  function automatic logic [95:0] install_beat0(logic [7:0] tag, logic [3:0] way, bit host, bit global_bit,
                                                 logic [3:0] perms, logic [3:0] attr, logic [15:0] vmid,
                                                 logic [15:0] asid, logic [35:0] base);
    return bench::install_beat0(tag, way, host, global_bit, perms, attr, vmid, asid, base);
  endfunction

  function automatic logic [95:0] install_beat1(logic [35:0] limit, logic [39:0] out);
    return bench::install_beat1(limit, out);
  endfunction

  function automatic logic [95:0] invalidate_beat(logic [7:0] tag, int scope, logic [15:0] vmid,
                                                   logic [15:0] asid, logic [35:0] page);
    return bench::invalidate_beat(tag, scope, vmid, asid, page);
  endfunction

  function automatic logic [31:0] ring_header(logic [7:0] node, bit write, bit response, int status, logic [15:0] addr);
    return bench::ring_header(node, write, response, status, addr);
  endfunction

  function automatic void clear_counts();
    bench::clear_counts();
  endfunction

  function automatic int send_pending();
    return bench::send_pending();
  endfunction

endpackage
