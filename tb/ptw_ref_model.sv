`timescale 1ns / 1ps

package ptw_ref_model;
  import ptw_tb_pkg::*;

  // HOST MEMORY
  // Sparse, by 64-bit word (PA[51:3]); words never written read as zero.
  logic [63:0] mem[longint unsigned];
  bit live;  // record overwritten words, because walks in flight may still read them

  typedef struct {
    longint unsigned word;
    logic [63:0] old;
    int covered_by;  // first invalidation issued after the change, -1 until then
  } old_word_t;
  old_word_t old_words[$];

  // MAINTENANCE COMMAND LOG
  typedef struct {
    logic [3:0] opcode;
    logic [7:0] tag;
    int status;
    logic [95:0] beat0;
    logic [95:0] beat1;
    longint issue_edge;
    longint rsp_edge;  // -1 until the response is taken
  } cmd_t;
  cmd_t cmds[$];

  // RANGE TABLES
  // Each set keeps its recent contents, so a lookup that overlaps a command may match either.
  int ways = MAX_WAYS;

  typedef struct {
    logic [MAX_WAYS*128-1:0] d;
    int created_by;
    int superseded_by;
  } setver_t;
  setver_t tables[BANKS*SETS][$];

  localparam int KEEP_VERSIONS = 24;

  // CONTEXT AND PAGE TABLES
  logic [39:0] ctx_base;              // the block's CTX_BASE as the bench last wrote it
  logic [39:0] ctx_pages[$];          // every context table the builder fills
  longint unsigned next_host_page = 64'h30_0000_0000;

  typedef struct {
    logic [39:0] host_root;
    logic [35:0] asid_table;
    longint unsigned next_gpage;
  } vm_t;
  vm_t vms[int];

  // REFERENCE WALK
  // Words changed since the last invalidation may be read old or new; walk_mask picks one per word.
  int walk_mask;
  int walk_alternatives;

  // Lines read by the last walk run, to compare with the reads on the link
  longint unsigned walk_trace[$];

  // LOOKUP OUTCOMES
  localparam int OC_GUEST_FAULT = 0;
  localparam int OC_GUEST_MISS = 1;
  localparam int OC_HOST_FAULT = 2;
  localparam int OC_HOST_MISS = 3;
  localparam int OC_HIT = 4;

  typedef struct {
    int cls;
    logic [63:0] rsp;       // expected fixed response of a hit or fault
    int hbank;              // host bank aimed at, -1 when the lookup ends at the guest stage
    logic [35:0] gppn;      // host-miss walk input
    logic [3:0] gperms;
    logic [3:0] gattr;
    int g_superseded_by;    // command that replaced the guest range used
  } outcome_t;
  outcome_t outs[$];

  // WALK COMPLETION
  typedef struct {
    bit host_only;
    lookup_req_t req;
    logic [35:0] gppn;
    logic [3:0] gperms;
    logic [3:0] gattr;
    int g_superseded_by;
  } walk_job_t;

  // HOST ARBITRATION
  // A lookup of one host slot as its fixed response shows it
  typedef struct {
    int port;
    int gbank;
    longint accept_edge;
    logic [67:0] key;
    logic [8:0] places;  // host banks it may have aimed at; bit 8 ends it at the guest stage
    bit lost;            // answered RETRY 1
  } slot_lookup_t;

  typedef struct {
    longint from_edge;  // the setting holds after this edge
    bit held;
    logic [67:0] key;
    longint age;        // edge at which the flag was set
  } flag_setting_t;

  typedef struct {
    int port;
    logic [67:0] key;
    longint at_edge;
  } flag_request_t;

  localparam int FLAG_HISTORY_EDGES = 400;
  localparam int ARBITER_READINGS = 16;

  // Pointers and flags of one reading; several readings are kept where the specification leaves a choice.
  // Each host bank keeps the set of pointer values that it may hold, so that open choices at different banks
  // add up instead of multiplying: a reading stands for every combination of its banks' values.
  class arbiter_state;
    logic [BANKS-1:0] pointers[BANKS];
    flag_setting_t flags[PORTS][$];
    flag_request_t requests[$];  // losers whose flag is set later if it is free then

    function new();
      flag_setting_t f;
      f.from_edge = -1;
      f.held = 0;
      f.key = '0;
      f.age = 0;
      for (int b = 0; b < BANKS; b++) pointers[b] = BANKS'(1);
      for (int p = 0; p < PORTS; p++) flags[p].push_back(f);
    endfunction

    function arbiter_state copy();
      arbiter_state c;
      c = new();
      for (int b = 0; b < BANKS; b++) c.pointers[b] = pointers[b];
      for (int p = 0; p < PORTS; p++) c.flags[p] = flags[p];
      c.requests = requests;
      return c;
    endfunction

    // Number of banks whose pointer sets differ, the last of them in bank; above BANKS when the flags differ
    function int pointer_differences(arbiter_state o, output int bank);
      int n;
      n = 0;
      bank = -1;
      for (int b = 0; b < BANKS; b++)
        if (pointers[b] != o.pointers[b]) begin
          n++;
          bank = b;
        end
      if (!same_flags(o)) return BANKS + 1;
      return n;
    endfunction

    function bit same_flags(arbiter_state o);
      for (int p = 0; p < PORTS; p++) begin
        if (flags[p].size() != o.flags[p].size()) return 0;
        foreach (flags[p][i])
          if (flags[p][i].from_edge != o.flags[p][i].from_edge || flags[p][i].held != o.flags[p][i].held ||
              flags[p][i].key != o.flags[p][i].key)
            return 0;
      end
      if (requests.size() != o.requests.size()) return 0;
      foreach (requests[i])
        if (requests[i].port != o.requests[i].port || requests[i].at_edge != o.requests[i].at_edge ||
            requests[i].key != o.requests[i].key)
          return 0;
      return 1;
    endfunction

    function flag_setting_t flag_after(int p, longint t);
      for (int i = flags[p].size() - 1; i > 0; i--)
        if (flags[p][i].from_edge <= t) return flags[p][i];
      return flags[p][0];
    endfunction

    // Returns 0 when the flag was set at the same edge, an order the specification leaves open
    function bit clear_flag(int p, longint t);
      flag_setting_t f;
      f = flags[p][flags[p].size() - 1];
      if (!f.held) return 1;
      if (f.from_edge == t) return 0;
      f.from_edge = t;
      f.held = 0;
      f.key = '0;
      f.age = 0;
      flags[p].push_back(f);
      return 1;
    endfunction

    function void drop_last_set(int p);
      flags[p][flags[p].size() - 1].held = 0;
      flags[p][flags[p].size() - 1].key = '0;
      flags[p][flags[p].size() - 1].age = 0;
    endfunction

    // Sets the flags of earlier losers up to edge limit, each only if its flag is free after the edge before
    function void settle(longint limit);
      flag_request_t later[$];
      flag_setting_t f;
      foreach (requests[i]) begin
        if (requests[i].at_edge > limit) begin
          later.push_back(requests[i]);
          continue;
        end
        f = flag_after(requests[i].port, requests[i].at_edge - 1);
        if (f.held) continue;
        f.from_edge = requests[i].at_edge;
        f.held = 1;
        f.key = requests[i].key;
        f.age = requests[i].at_edge;
        flags[requests[i].port].push_back(f);
      end
      requests = later;
      for (int p = 0; p < PORTS; p++)
        while (flags[p].size() > 1 && flags[p][1].from_edge < limit - FLAG_HISTORY_EDGES) void'(flags[p].pop_front());
    endfunction
  endclass

  arbiter_state readings[$];
  bit arbiter_on = 0;
  string arbiter_stop_reason = "";
  longint arbiter_slots = 0;
  longint arbiter_choices = 0;  // slots that left more than one reading
  int arbiter_most = 1;          // readings held at once, at most

  // Functions are class methods, so that simulators call them rather than copy them into every caller
  class model;
    static function automatic logic [63:0] mem_read(longint unsigned byte_addr);
      longint unsigned word;
      word = byte_addr >> 3;
      if (mem.exists(word)) return mem[word];
      return 64'd0;
    endfunction

    static function automatic void mem_write(longint unsigned byte_addr, logic [63:0] value);
      longint unsigned word;
      old_word_t entry;
      word = byte_addr >> 3;
      if (live) begin
        entry.word = word;
        entry.old = mem_read(byte_addr);
        entry.covered_by = -1;
        if (entry.old != value) old_words.push_back(entry);
      end
      mem[word] = value;
    endfunction

    static function automatic void tables_reset();
      setver_t v;
      v.d = '0;
      v.created_by = -1;
      v.superseded_by = -1;
      for (int i = 0; i < BANKS * SETS; i++) begin
        tables[i].delete();
        tables[i].push_back(v);
      end
    endfunction

    static function automatic int set_slot(logic [35:0] page, logic [15:0] vmid);
      return bank_of(page, vmid) * SETS + set_of(page, vmid);
    endfunction

    static function automatic logic [127:0] current_desc(int slot, int way);
      return tables[slot][tables[slot].size()-1].d[way*128 +: 128];
    endfunction

    static function automatic void write_set(int slot, logic [MAX_WAYS*128-1:0] d, int cmd);
      setver_t v;
      tables[slot][tables[slot].size()-1].superseded_by = cmd;
      v.d = d;
      v.created_by = cmd;
      v.superseded_by = -1;
      tables[slot].push_back(v);
      while (tables[slot].size() > KEEP_VERSIONS) void'(tables[slot].pop_front());
    endfunction

    // DESCRIPTORS
    static function automatic logic [127:0] make_desc(bit host, bit global_bit, logic [3:0] perms, logic [3:0] attr,
                                                      logic [15:0] vmid, logic [15:0] asid, logic [35:0] base,
                                                      logic [35:0] limit, logic [39:0] out);
      logic [127:0] d;
      d = '0;
      d[0] = 1'b1;
      d[1] = host;
      d[2] = global_bit;
      d[6:3] = perms;
      d[10:7] = attr;
      d[26:11] = vmid;
      d[42:27] = asid;
      d[51:43] = base[35:27];
      d[69:52] = base[17:0];
      d[87:70] = limit[17:0];
      d[127:88] = out;
      return d;
    endfunction

    static function automatic bit desc_match(logic [127:0] d, bit host, logic [35:0] page, logic [15:0] vmid, logic [15:0] asid);
      if (!d[0]) return 0;
      if (d[1] != host) return 0;
      if (d[26:11] != vmid) return 0;
      if (!host && !d[2] && d[42:27] != asid) return 0;
      if (d[51:43] != page[35:27]) return 0;
      if (page[17:0] < d[69:52] || page[17:0] > d[87:70]) return 0;
      return 1;
    endfunction

    static function automatic int match_way(logic [MAX_WAYS*128-1:0] d, bit host, logic [35:0] page,
                                            logic [15:0] vmid, logic [15:0] asid);
      for (int w = 0; w < ways; w++)
        if (desc_match(d[w*128 +: 128], host, page, vmid, asid)) return w;
      return -1;
    endfunction

    static function automatic longint unsigned desc_output(logic [127:0] d, logic [35:0] page);
      longint unsigned out;
      out = longint'(d[127:88]) + longint'(page[17:0]) - longint'(d[69:52]);
      return out;
    endfunction

    // MAINTENANCE EFFECT
    static function automatic int install_status(logic [95:0] b0, logic [95:0] b1);
      logic [35:0] base;
      logic [35:0] limit;
      longint unsigned span;
      base = b0[35:0];
      limit = b1[75:40];
      if (base[35:18] != limit[35:18]) return ST_CROSSES;
      if (base > limit) return ST_ORDER;
      span = longint'(b1[39:0]) + longint'(limit) - longint'(base);
      if (!b0[79] && span >= 64'h10_0000_0000) return ST_RANGE;
      if (b0[79] && span >= 64'h100_0000_0000) return ST_RANGE;
      if (int'(b0[83:80]) >= ways) return ST_WAY;
      return ST_DONE;
    endfunction

    static function automatic bit inval_hits(logic [127:0] d, int scope, logic [15:0] vmid, logic [15:0] asid, logic [35:0] page);
      if (!d[0]) return 0;
      case (scope)
        0: return 1;
        1: return d[26:11] == vmid;
        2: return d[26:11] == vmid && d[51:43] == page[35:27];
        default: return !d[1] && d[26:11] == vmid && d[42:27] == asid && !d[2];
      endcase
    endfunction

    static function automatic void apply_invalidate(int cmd, int scope, logic [15:0] vmid, logic [15:0] asid, logic [35:0] page);
      int first;
      int last;
      logic [MAX_WAYS*128-1:0] d;
      bit changed;
      first = 0;
      last = BANKS * SETS - 1;
      if (scope == 2) begin
        first = set_slot(page, vmid);
        last = first;
      end
      for (int s = first; s <= last; s++) begin
        d = tables[s][tables[s].size()-1].d;
        changed = 0;
        for (int w = 0; w < ways; w++) begin
          if (inval_hits(d[w*128 +: 128], scope, vmid, asid, page)) begin
            d[w*128 +: 128] = '0;
            changed = 1;
          end
        end
        if (changed) write_set(s, d, cmd);
      end
    endfunction

    static function automatic void apply_install(int id);
      int slot;
      logic [95:0] b0;
      logic [95:0] b1;
      logic [MAX_WAYS*128-1:0] d;
      b0 = cmds[id].beat0;
      b1 = cmds[id].beat1;
      slot = set_slot(b0[35:0], b0[69:54]);
      d = tables[slot][tables[slot].size()-1].d;
      d[int'(b0[83:80])*128 +: 128] = make_desc(b0[79], b0[78], b0[77:74], b0[73:70], b0[69:54], b0[53:38],
                                                b0[35:0], b1[75:40], b1[39:0]);
      write_set(slot, d, id);
    endfunction

    // Records a command whose first beat the block has taken, applies its effect, and returns its number
    static function automatic int issue_command(logic [95:0] b0, logic [95:0] b1, longint edge_now);
      cmd_t c;
      int id;
      c.opcode = b0[95:92];
      c.tag = b0[91:84];
      c.beat0 = b0;
      c.beat1 = b1;
      c.issue_edge = edge_now;
      c.rsp_edge = -1;
      c.status = ST_DONE;
      id = cmds.size();
      if (c.opcode == OP_INSTALL) c.status = probe_mode ? -1 : install_status(b0, b1);
      else if (c.opcode != OP_INVALIDATE) c.status = ST_OPCODE;
      cmds.push_back(c);
      if (c.opcode == OP_INSTALL && c.status == ST_DONE) apply_install(id);
      if (c.opcode == OP_INVALIDATE) begin
        apply_invalidate(id, int'(b0[83:82]), b0[69:54], b0[53:38], b0[35:0]);
        foreach (old_words[i]) if (old_words[i].covered_by < 0) old_words[i].covered_by = id;
      end
      return id;
    endfunction

    static function automatic void command_done(int id, longint edge_now);
      cmds[id].rsp_edge = edge_now;
    endfunction

    // A set's contents may be seen by a lookup accepted at edge A and answered at edge E
    static function automatic bit version_ok(setver_t v, longint A, longint E);
      cmd_t s;
      if (v.created_by >= 0 && cmds[v.created_by].issue_edge >= E) return 0;
      if (v.superseded_by >= 0) begin
        s = cmds[v.superseded_by];
        if (s.rsp_edge >= 0 && s.rsp_edge <= A) return 0;
        if (s.opcode == OP_INVALIDATE && s.rsp_edge >= 0 && s.rsp_edge < E) return 0;
      end
      return 1;
    endfunction

    // An invalidation answered before edge E hides everything it cleared
    static function automatic bit cleared_before(int cmd, longint E);
      if (cmd < 0) return 0;
      return cmds[cmd].opcode == OP_INVALIDATE && cmds[cmd].rsp_edge >= 0 && cmds[cmd].rsp_edge < E;
    endfunction

    static function automatic logic [63:0] make_entry(longint unsigned page, logic [3:0] perms, logic [3:0] attr, bit valid);
      logic [63:0] e;
      e = '0;
      e[0] = valid;
      e[4:1] = perms;
      e[8:5] = attr;
      e[51:12] = page[39:0];
      return e;
    endfunction

    static function automatic longint unsigned alloc_host_page();
      next_host_page++;
      return next_host_page;
    endfunction

    static function automatic void write_context(logic [15:0] v);
      logic [63:0] w0;
      logic [63:0] w1;
      w0 = '0;
      w0[63] = 1'b1;
      w0[39:0] = vms[int'(v)].host_root;
      w1 = '0;
      w1[63] = 1'b1;
      w1[35:0] = vms[int'(v)].asid_table;
      foreach (ctx_pages[i]) begin
        mem_write(longint'(ctx_pages[i]) * 4096 + longint'(v) * 16, w0);
        mem_write(longint'(ctx_pages[i]) * 4096 + longint'(v) * 16 + 8, w1);
      end
    endfunction

    // Host leaf address of guest physical page g; builds missing levels when asked
    static function automatic longint unsigned host_leaf_addr(logic [15:0] v, logic [35:0] g, bit create);
      longint unsigned table_page;
      longint unsigned addr;
      logic [63:0] e;
      table_page = vms[int'(v)].host_root;
      for (int level = 3; level >= 1; level--) begin
        addr = table_page * 4096 + longint'((g >> (9 * level)) & 36'h1FF) * 8;
        e = mem_read(addr);
        if (!e[0]) begin
          if (!create) return 0;
          e = make_entry(alloc_host_page(), 4'hF, 4'h0, 1);
          mem_write(addr, e);
        end
        table_page = e[51:12];
      end
      return table_page * 4096 + longint'(g[8:0]) * 8;
    endfunction

    static function automatic void host_map(logic [15:0] v, logic [35:0] g, longint unsigned h, logic [3:0] perms,
                                            logic [3:0] attr, bit valid);
      mem_write(host_leaf_addr(v, g, 1), make_entry(h, perms, attr, valid));
    endfunction

    static function automatic longint unsigned host_page_of(logic [15:0] v, logic [35:0] g);
      logic [63:0] e;
      e = mem_read(host_leaf_addr(v, g, 1));
      if (!e[0]) begin
        e = make_entry(alloc_host_page(), 4'hF, 4'h0, 1);
        mem_write(host_leaf_addr(v, g, 1), e);
      end
      return e[51:12];
    endfunction

    static function automatic logic [35:0] alloc_guest_page(logic [15:0] v, int count);
      logic [35:0] g;
      g = vms[int'(v)].next_gpage[35:0];
      vms[int'(v)].next_gpage += count;
      return g;
    endfunction

    static function automatic void vm_create(logic [15:0] v);
      vm_t vm;
      vm.host_root = alloc_host_page();
      vm.next_gpage = 64'h8_0000_0000 + longint'(v) * 64'h1_0000;
      vms[int'(v)] = vm;
      vms[int'(v)].asid_table = alloc_guest_page(v, 128);
      write_context(v);
    endfunction

    // Host byte address of the guest physical byte address gpa, backing its page on first use
    static function automatic longint unsigned guest_byte(logic [15:0] v, longint unsigned gpa);
      return host_page_of(v, gpa[47:12]) * 4096 + (gpa & 64'hFFF);
    endfunction

    // Host byte address of the guest leaf of (asid, gvpn); builds missing levels when asked
    static function automatic longint unsigned guest_leaf_addr(logic [15:0] v, logic [15:0] a, logic [35:0] gvpn, bit create);
      longint unsigned addr;
      longint unsigned table_page;
      logic [63:0] e;
      addr = guest_byte(v, longint'(vms[int'(v)].asid_table) * 4096 + longint'(a) * 8);
      e = mem_read(addr);
      if (!e[0]) begin
        if (!create) return 0;
        e = make_entry(alloc_guest_page(v, 1), 4'h0, 4'h0, 1);
        mem_write(addr, e);
      end
      table_page = e[47:12];
      for (int level = 3; level >= 1; level--) begin
        addr = guest_byte(v, table_page * 4096 + longint'((gvpn >> (9 * level)) & 36'h1FF) * 8);
        e = mem_read(addr);
        if (!e[0]) begin
          if (!create) return 0;
          e = make_entry(alloc_guest_page(v, 1), 4'h0, 4'h0, 1);
          mem_write(addr, e);
        end
        table_page = e[47:12];
      end
      return guest_byte(v, table_page * 4096 + longint'(gvpn[8:0]) * 8);
    endfunction

    static function automatic void guest_map(logic [15:0] v, logic [15:0] a, logic [35:0] gvpn, logic [35:0] gppn,
                                             logic [3:0] perms, logic [3:0] attr, bit valid);
      mem_write(guest_leaf_addr(v, a, gvpn, 1), make_entry(gppn, perms, attr, valid));
    endfunction

    // Guest physical page of the guest table at level (3 root, 0 leaf table) on the path of gvpn
    static function automatic logic [35:0] guest_table_page(logic [15:0] v, logic [15:0] a, logic [35:0] gvpn, int level);
      logic [63:0] e;
      logic [35:0] table_page;
      e = mem_read(guest_byte(v, longint'(vms[int'(v)].asid_table) * 4096 + longint'(a) * 8));
      table_page = e[47:12];
      for (int l = 3; l > level; l--) begin
        e = mem_read(guest_byte(v, longint'(table_page) * 4096 + longint'((gvpn >> (9 * l)) & 36'h1FF) * 8));
        table_page = e[47:12];
      end
      return table_page;
    endfunction

    // Moves a guest table page to a new host page; the copy differs in the entry on gvpn's path
    static function automatic void relocate_guest_table(logic [15:0] v, logic [15:0] a, logic [35:0] gvpn, int level,
                                                        logic [63:0] new_entry);
      logic [35:0] g;
      longint unsigned old_page;
      longint unsigned new_page;
      g = guest_table_page(v, a, gvpn, level);
      old_page = host_page_of(v, g);
      new_page = alloc_host_page();
      for (int i = 0; i < 512; i++) begin
        if (mem.exists(old_page * 512 + longint'(i))) mem_write(new_page * 4096 + longint'(i) * 8, mem[old_page * 512 + longint'(i)]);
      end
      mem_write(new_page * 4096 + longint'((gvpn >> (9 * level)) & 36'h1FF) * 8, new_entry);
      host_map(v, g, new_page, 4'hF, 4'h0, 1);
    endfunction

    static function automatic bit old_value(longint unsigned word, longint E, output logic [63:0] value);
      for (int i = old_words.size() - 1; i >= 0; i--) begin
        if (old_words[i].word == word && !cleared_before(old_words[i].covered_by, E)) begin
          value = old_words[i].old;
          return 1;
        end
      end
      value = '0;
      return 0;
    endfunction

    static function automatic longint unsigned host_addr(longint unsigned a);
      return a & 64'h000F_FFFF_FFFF_FFFF;
    endfunction

    static function automatic longint unsigned guest_addr(longint unsigned a);
      return a & 64'h0000_FFFF_FFFF_FFFF;
    endfunction

    static function automatic logic [63:0] walk_read(longint unsigned byte_addr, longint E);
      logic [63:0] current;
      logic [63:0] previous;
      bit use_old;
      walk_trace.push_back(byte_addr >> 6);
      current = mem_read(byte_addr);
      if (old_words.size() != 0 && old_value(byte_addr >> 3, E, previous) && previous != current) begin
        use_old = walk_alternatives < 31 ? walk_mask[walk_alternatives] : 1'b0;
        walk_alternatives++;
        return use_old ? previous : current;
      end
      return current;
    endfunction

    // Returns 0, or FAULT code 6
    static function automatic int host_walk(logic [15:0] v, logic [35:0] g, longint E, output logic [39:0] page,
                                            output logic [3:0] perms, output logic [3:0] attr);
      logic [63:0] e;
      longint unsigned table_page;
      page = '0;
      perms = '0;
      attr = '0;
      e = walk_read(host_addr(longint'(ctx_base) * 4096 + longint'(v) * 16), E);
      if (!e[63]) return 6;
      table_page = e[39:0];
      for (int level = 3; level >= 0; level--) begin
        e = walk_read(table_page * 4096 + longint'((g >> (9 * level)) & 36'h1FF) * 8, E);
        if (!e[0]) return 6;
        table_page = e[51:12];
      end
      page = e[51:12];
      perms = e[4:1];
      attr = e[8:5];
      return 0;
    endfunction

    // Full nested walk; alt holds a second acceptable answer where the order of two checks is free
    static function automatic void guest_walk(lookup_req_t r, longint E, output logic [63:0] rsp, output logic [63:0] alt);
      logic [63:0] w0;
      logic [63:0] w1;
      logic [63:0] e;
      logic [39:0] hp;
      logic [3:0] hperms;
      logic [3:0] hattr;
      logic [35:0] table_page;
      longint unsigned gpa;
      alt = rsp_kind(KIND_FAULT, 15, 1);
      w0 = walk_read(host_addr(longint'(ctx_base) * 4096 + longint'(r.vmid) * 16), E);
      if (!w0[63]) begin
        rsp = rsp_kind(KIND_FAULT, 6, 1);
        return;
      end
      w1 = walk_read(host_addr(longint'(ctx_base) * 4096 + longint'(r.vmid) * 16 + 8), E);
      if (!w1[63]) begin
        rsp = rsp_kind(KIND_FAULT, 5, 1);
        return;
      end
      gpa = guest_addr(longint'(w1[35:0]) * 4096 + longint'(r.asid) * 8);
      if (host_walk(r.vmid, gpa[47:12], E, hp, hperms, hattr) != 0) begin
        rsp = rsp_kind(KIND_FAULT, 6, 1);
        return;
      end
      e = walk_read(longint'(hp) * 4096 + (gpa & 64'hFFF), E);
      if (!e[0]) begin
        rsp = rsp_kind(KIND_FAULT, 5, 1);
        return;
      end
      table_page = e[47:12];
      for (int level = 3; level >= 0; level--) begin
        if (host_walk(r.vmid, table_page, E, hp, hperms, hattr) != 0) begin
          rsp = rsp_kind(KIND_FAULT, 6, 1);
          return;
        end
        e = walk_read(longint'(hp) * 4096 + longint'((r.gvpn >> (9 * level)) & 36'h1FF) * 8, E);
        if (!e[0]) begin
          rsp = rsp_kind(KIND_FAULT, 5, 1);
          return;
        end
        table_page = e[47:12];
      end
      if ((r.access & ~e[4:1]) != 0) begin
        rsp = rsp_kind(KIND_FAULT, 1, 1);
        return;
      end
      if (host_walk(r.vmid, e[47:12], E, hp, hperms, hattr) != 0) begin
        rsp = rsp_kind(KIND_FAULT, 6, 1);
        return;
      end
      if ((r.access & ~hperms) != 0) begin
        rsp = rsp_kind(KIND_FAULT, 3, 1);
        return;
      end
      rsp = rsp_hit(hp, e[4:1] & hperms, e[8:5], hattr, 1);
    endfunction

    static function automatic void add_outcome(int cls, logic [63:0] rsp, int hbank, logic [35:0] gppn,
                                               logic [3:0] gperms, logic [3:0] gattr, int superseded);
      outcome_t o;
      o.cls = cls;
      o.rsp = rsp;
      o.hbank = hbank;
      o.gppn = gppn;
      o.gperms = gperms;
      o.gattr = gattr;
      o.g_superseded_by = superseded;
      outs.push_back(o);
    endfunction

    static function automatic void lookup_outcomes(lookup_req_t r, longint A, longint E);
      int gslot;
      int hslot;
      int w;
      int hw;
      logic [127:0] gd;
      logic [127:0] hd;
      longint unsigned gout;
      longint unsigned hout;
      logic [35:0] gppn;
      outs.delete();
      gslot = set_slot(r.gvpn, r.vmid);
      foreach (tables[gslot][gi]) begin
        if (!version_ok(tables[gslot][gi], A, E)) continue;
        w = match_way(tables[gslot][gi].d, 0, r.gvpn, r.vmid, r.asid);
        if (w < 0) begin
          add_outcome(OC_GUEST_MISS, '0, -1, '0, '0, '0, -1);
          continue;
        end
        gd = tables[gslot][gi].d[w*128 +: 128];
        gout = desc_output(gd, r.gvpn);
        if ((gout >> 36) != 0) begin
          add_outcome(OC_GUEST_FAULT, rsp_kind(KIND_FAULT, 2, 0), -1, '0, '0, '0, -1);
          continue;
        end
        if ((r.access & ~gd[6:3]) != 0) begin
          add_outcome(OC_GUEST_FAULT, rsp_kind(KIND_FAULT, 1, 0), -1, '0, '0, '0, -1);
          continue;
        end
        gppn = gout[35:0];
        hslot = set_slot(gppn, r.vmid);
        foreach (tables[hslot][hi]) begin
          if (!version_ok(tables[hslot][hi], A, E)) continue;
          hw = match_way(tables[hslot][hi].d, 1, gppn, r.vmid, r.asid);
          if (hw < 0) begin
            add_outcome(OC_HOST_MISS, '0, hslot / SETS, gppn, gd[6:3], gd[10:7], tables[gslot][gi].superseded_by);
            continue;
          end
          hd = tables[hslot][hi].d[hw*128 +: 128];
          hout = desc_output(hd, gppn);
          if ((hout >> 40) != 0)
            add_outcome(OC_HOST_FAULT, rsp_kind(KIND_FAULT, 4, 0), hslot / SETS, gppn, '0, '0, -1);
          else if ((r.access & ~hd[6:3]) != 0)
            add_outcome(OC_HOST_FAULT, rsp_kind(KIND_FAULT, 3, 0), hslot / SETS, gppn, '0, '0, -1);
          else
            add_outcome(OC_HIT, rsp_hit(hout[39:0], gd[6:3] & hd[6:3], gd[10:7], hd[10:7], 0), hslot / SETS,
                        gppn, '0, '0, -1);
        end
      end
    endfunction

    static function automatic logic [63:0] run_job(walk_job_t j, longint E, output logic [63:0] alt);
      logic [63:0] rsp;
      logic [39:0] hp;
      logic [3:0] hperms;
      logic [3:0] hattr;
      alt = rsp_kind(KIND_FAULT, 15, 1);
      if (!j.host_only) begin
        guest_walk(j.req, E, rsp, alt);
        return rsp;
      end
      if (host_walk(j.req.vmid, j.gppn, E, hp, hperms, hattr) != 0) return rsp_kind(KIND_FAULT, 6, 1);
      if ((j.req.access & ~hperms) != 0) return rsp_kind(KIND_FAULT, 3, 1);
      return rsp_hit(hp, j.gperms & hperms, j.gattr, hattr, 1);
    endfunction

    // True when some allowed reading of memory gives the observed completion
    static function automatic bit job_matches(walk_job_t j, longint E, logic [63:0] seen, output logic [63:0] expected);
      logic [63:0] rsp;
      logic [63:0] alt;
      int limit;
      walk_mask = 0;
      walk_alternatives = 0;
      walk_trace.delete();
      rsp = run_job(j, E, alt);
      expected = rsp;
      if (rsp == seen || alt == seen) return 1;
      if (walk_alternatives == 0) return 0;
      limit = walk_alternatives > 8 ? 256 : (1 << walk_alternatives);
      for (int m = 1; m < limit; m++) begin
        walk_mask = m;
        walk_alternatives = 0;
        walk_trace.delete();
        rsp = run_job(j, E, alt);
        if (rsp == seen || alt == seen) return 1;
      end
      return 0;
    endfunction

    static function automatic void prune_old_words();
      old_word_t keep[$];
      foreach (old_words[i])
        if (!cleared_before(old_words[i].covered_by, cycle - 64)) keep.push_back(old_words[i]);
      old_words = keep;
    endfunction

    static function automatic void arbiter_reset();
      arbiter_state s;
      s = new();
      readings.delete();
      readings.push_back(s);
      arbiter_on = 1;
    endfunction

    static function automatic string flag_str(flag_setting_t f);
      if (!f.held) return "free";
      return $sformatf("held gvpn=%h asid=%h vmid=%h set at %0d", f.key[35:0], f.key[51:36], f.key[67:52], f.age);
    endfunction

    static function automatic string places_str(logic [8:0] places);
      string text;
      text = "";
      for (int b = 0; b < BANKS; b++)
        if (places[b]) text = {text, text == "" ? "" : " or ", $sformatf("host bank %0d", b)};
      if (places[8]) text = {text, text == "" ? "" : " or ", "the guest stage"};
      return text;
    endfunction

    // Lookups of the slot that the rule lets win host bank b in reading s, as a mask over look[]
    static function automatic logic [PORTS-1:0] rule_winners(arbiter_state s, longint a, slot_lookup_t look[$],
                                                             int place[PORTS], bit favoured[PORTS], int b);
      flag_setting_t f;
      longint best;
      int first;
      logic [PORTS-1:0] allowed;
      first = -1;
      best = 0;
      foreach (look[i]) begin
        if (place[i] != b || !favoured[i]) continue;
        f = s.flag_after(look[i].port, a + 3);
        if (first < 0 || f.age < best || (f.age == best && look[i].port < look[first].port)) begin
          first = i;
          best = f.age;
        end
      end
      allowed = '0;
      if (first >= 0) begin
        allowed[first] = 1'b1;
        return allowed;
      end
      for (int v = 0; v < BANKS; v++) begin
        if (!s.pointers[b][v]) continue;
        first = -1;
        for (int k = 0; k < BANKS && first < 0; k++)
          foreach (look[i])
            if (place[i] == b && look[i].gbank == (v + k) % BANKS) first = i;
        if (first >= 0) allowed[first] = 1'b1;
      end
      return allowed;
    endfunction

    static function automatic string pointer_str(logic [BANKS-1:0] values);
      string text;
      if ($countones(values) == 1) begin
        for (int v = 0; v < BANKS; v++) if (values[v]) return $sformatf("%0d", v);
      end
      text = "";
      for (int v = 0; v < BANKS; v++) if (values[v]) text = {text, text == "" ? "{" : ",", $sformatf("%0d", v)};
      return {text, "}"};
    endfunction

    // One line per lookup of the slot as reading s sees it, for a disagreement
    static function automatic string slot_trace(arbiter_state s, longint a, slot_lookup_t look[$]);
      string text;
      string answer;
      flag_setting_t mark;
      flag_setting_t now;
      int place[PORTS];
      bit favoured[PORTS];
      logic [PORTS-1:0] allowed;
      text = $sformatf("slot admitted at %0d, host arbitration at %0d; pointers", a, a + 5);
      for (int b = 0; b < BANKS; b++) text = {text, " ", pointer_str(s.pointers[b])};
      foreach (look[i]) begin
        answer = "no RETRY 1";
        if (look[i].lost) answer = "RETRY 1";
        mark = s.flag_after(look[i].port, look[i].accept_edge);
        now = s.flag_after(look[i].port, a + 3);
        place[i] = -1;
        for (int b = 0; b < BANKS; b++) if (look[i].places[b] && place[i] < 0) place[i] = b;
        favoured[i] = mark.held && mark.key == look[i].key && now.held;
        text = {text, $sformatf("\n    port %0d accepted %0d gvpn=%h guest bank %0d to %s, answered %s", look[i].port,
                                look[i].accept_edge, look[i].key[35:0], look[i].gbank, places_str(look[i].places),
                                answer),
                $sformatf("; flag after %0d %s, after %0d %s; %s", look[i].accept_edge, flag_str(mark), a + 3,
                          flag_str(now), favoured[i] ? "priority" : "round robin")};
      end
      for (int b = 0; b < BANKS; b++) begin
        allowed = rule_winners(s, a, look, place, favoured, b);
        foreach (look[i])
          if (allowed[i]) text = {text, $sformatf("\n    host bank %0d: the rule allows port %0d", b, look[i].port)};
      end
      return text;
    endfunction

    // Replays the host arbitration of the slot admitted at edge a, and keeps the readings that give the seen
    // winners. Returns an empty string, or the disagreement.
    static function automatic string arbiter_step(longint a, slot_lookup_t look[$]);
      arbiter_state next[$];
      arbiter_state t;
      arbiter_state u;
      arbiter_state grown[$];
      int places[PORTS][9];
      int place_count[PORTS];
      int favour_count[PORTS];
      bit favour_first[PORTS];
      int place[PORTS];
      bit favoured[PORTS];
      int winner[BANKS];
      int count;
      int total;
      int combo;
      int bank;
      bit fits;
      bit fresh;
      bit merged;
      bit open_pointer;
      flag_setting_t mark;
      flag_setting_t now;
      logic [PORTS-1:0] allowed;
      string reason;

      if (!arbiter_on) return "";
      arbiter_slots++;
      foreach (look[i])
        for (int j = 0; j < i; j++)
          if (look[j].gbank == look[i].gbank) begin
            arbiter_on = 0;
            return $sformatf("ports %0d and %0d in one slot of guest bank %0d", look[j].port, look[i].port,
                             look[i].gbank);
          end

      foreach (readings[r]) begin
        total = 1;
        foreach (look[i]) begin
          place_count[i] = 0;
          for (int b = 0; b < 9; b++) if (look[i].places[b]) begin
            places[i][place_count[i]] = b == 8 ? -1 : b;
            place_count[i]++;
          end
          // Marked from an earlier setting than the one held after a + 3: either reading is allowed
          mark = readings[r].flag_after(look[i].port, look[i].accept_edge);
          now = readings[r].flag_after(look[i].port, a + 3);
          favour_count[i] = 1;
          favour_first[i] = mark.held && mark.key == look[i].key && now.held;
          if (favour_first[i] && now.age != mark.age) favour_count[i] = 2;
          total *= place_count[i] * favour_count[i];
        end
        if (total > 256) begin
          arbiter_on = 0;
          arbiter_stop_reason = $sformatf("%0d readings of the slot admitted at %0d", total, a);
          return "";
        end

        for (int c = 0; c < total; c++) begin
          combo = c;
          foreach (look[i]) begin
            place[i] = places[i][combo % place_count[i]];
            combo /= place_count[i];
            favoured[i] = favour_first[i];
            if (favour_count[i] == 2) favoured[i] = combo % 2 == 0;
            combo /= favour_count[i];
          end

          // Every lookup at a bank loses but one, and that one is allowed by the rule
          fits = 1;
          foreach (look[i]) if (place[i] < 0 && look[i].lost) fits = 0;
          for (int b = 0; b < BANKS && fits; b++) begin
            winner[b] = -1;
            count = 0;
            foreach (look[i])
              if (place[i] == b) begin
                count++;
                if (!look[i].lost) begin
                  if (winner[b] >= 0) fits = 0;
                  winner[b] = i;
                end
              end
            if (count == 0) continue;
            if (winner[b] < 0) fits = 0;
            else begin
              allowed = rule_winners(readings[r], a, look, place, favoured, b);
              if (!allowed[winner[b]]) fits = 0;
            end
          end
          if (!fits) continue;

          t = readings[r].copy();
          for (int b = 0; b < BANKS; b++)
            if (winner[b] >= 0 && !favoured[winner[b]]) t.pointers[b] = BANKS'(1) << ((look[winner[b]].gbank + 1) % BANKS);
          grown.delete();
          grown.push_back(t);
          foreach (look[i]) begin
            if (!favoured[i] || (place[i] >= 0 && winner[place[i]] != i)) continue;
            count = grown.size();
            for (int g = 0; g < count; g++) begin
              if (grown[g].clear_flag(look[i].port, a + 6)) continue;
              // Set and cleared at one edge: keep both orders
              u = grown[g].copy();
              u.drop_last_set(look[i].port);
              grown.push_back(u);
            end
          end
          foreach (grown[g]) begin
            foreach (look[i])
              if (place[i] >= 0 && winner[place[i]] != i)
                grown[g].requests.push_back('{port: look[i].port, key: look[i].key, at_edge: a + 10});
            grown[g].settle(a + 8);
            fresh = 1;
            foreach (next[k]) if (next[k].pointer_differences(grown[g], bank) == 0) fresh = 0;
            if (fresh) next.push_back(grown[g]);
          end
        end
      end

      // Readings that differ only in one bank's pointer become one reading
      do begin
        merged = 0;
        for (int i = 0; i < next.size() && !merged; i++)
          for (int j = i + 1; j < next.size() && !merged; j++)
            if (next[i].pointer_differences(next[j], bank) <= 1) begin
              if (bank >= 0) next[i].pointers[bank] |= next[j].pointers[bank];
              next.delete(j);
              merged = 1;
            end
      end while (merged);

      if (next.size() == 0) begin
        reason = slot_trace(readings[0], a, look);
        if (readings.size() > 1)
          reason = {reason, $sformatf("\n    %0d readings were open, the first is shown", readings.size())};
        arbiter_on = 0;
        return reason;
      end
      open_pointer = 0;
      foreach (next[k])
        for (int b = 0; b < BANKS; b++) if ($countones(next[k].pointers[b]) > 1) open_pointer = 1;
      if (next.size() > 1 || open_pointer) arbiter_choices++;
      if (next.size() > ARBITER_READINGS) begin
        arbiter_on = 0;
        arbiter_stop_reason = $sformatf("%0d readings after the slot admitted at %0d", next.size(), a);
        return "";
      end
      readings = next;
      if (readings.size() > arbiter_most) arbiter_most = readings.size();
      return "";
    endfunction

    // Quiet slots settle the losers' flags all the same
    static function automatic void arbiter_idle(longint a);
      if (!arbiter_on) return;
      foreach (readings[r]) readings[r].settle(a + 8);
    endfunction

    // CORE RESET
    static function automatic void core_reset();
      tables_reset();
      arbiter_reset();
      ctx_base = '0;
    endfunction
  endclass

  // CALLS INTO THE CLASS

  function automatic logic [63:0] mem_read(longint unsigned byte_addr);
    return model::mem_read(byte_addr);
  endfunction

  function automatic void mem_write(longint unsigned byte_addr, logic [63:0] value);
    model::mem_write(byte_addr, value);
  endfunction

  function automatic void tables_reset();
    model::tables_reset();
  endfunction

  function automatic int set_slot(logic [35:0] page, logic [15:0] vmid);
    return model::set_slot(page, vmid);
  endfunction

  function automatic logic [127:0] current_desc(int slot, int way);
    return model::current_desc(slot, way);
  endfunction

  function automatic void write_set(int slot, logic [MAX_WAYS*128-1:0] d, int cmd);
    model::write_set(slot, d, cmd);
  endfunction

  function automatic logic [127:0] make_desc(bit host, bit global_bit, logic [3:0] perms, logic [3:0] attr,
                                             logic [15:0] vmid, logic [15:0] asid, logic [35:0] base,
                                             logic [35:0] limit, logic [39:0] out);
    return model::make_desc(host, global_bit, perms, attr, vmid, asid, base, limit, out);
  endfunction

  function automatic bit desc_match(logic [127:0] d, bit host, logic [35:0] page, logic [15:0] vmid, logic [15:0] asid);
    return model::desc_match(d, host, page, vmid, asid);
  endfunction

  function automatic int match_way(logic [MAX_WAYS*128-1:0] d, bit host, logic [35:0] page,
                                   logic [15:0] vmid, logic [15:0] asid);
    return model::match_way(d, host, page, vmid, asid);
  endfunction

  function automatic longint unsigned desc_output(logic [127:0] d, logic [35:0] page);
    return model::desc_output(d, page);
  endfunction

  function automatic int install_status(logic [95:0] b0, logic [95:0] b1);
    return model::install_status(b0, b1);
  endfunction

  function automatic bit inval_hits(logic [127:0] d, int scope, logic [15:0] vmid, logic [15:0] asid, logic [35:0] page);
    return model::inval_hits(d, scope, vmid, asid, page);
  endfunction

  function automatic void apply_invalidate(int cmd, int scope, logic [15:0] vmid, logic [15:0] asid, logic [35:0] page);
    model::apply_invalidate(cmd, scope, vmid, asid, page);
  endfunction

  function automatic void apply_install(int id);
    model::apply_install(id);
  endfunction

  function automatic int issue_command(logic [95:0] b0, logic [95:0] b1, longint edge_now);
    return model::issue_command(b0, b1, edge_now);
  endfunction

  function automatic void command_done(int id, longint edge_now);
    model::command_done(id, edge_now);
  endfunction

  function automatic bit version_ok(setver_t v, longint A, longint E);
    return model::version_ok(v, A, E);
  endfunction

  function automatic bit cleared_before(int cmd, longint E);
    return model::cleared_before(cmd, E);
  endfunction

  function automatic logic [63:0] make_entry(longint unsigned page, logic [3:0] perms, logic [3:0] attr, bit valid);
    return model::make_entry(page, perms, attr, valid);
  endfunction

  function automatic longint unsigned alloc_host_page();
    return model::alloc_host_page();
  endfunction

  function automatic void write_context(logic [15:0] v);
    model::write_context(v);
  endfunction

  function automatic longint unsigned host_leaf_addr(logic [15:0] v, logic [35:0] g, bit create);
    return model::host_leaf_addr(v, g, create);
  endfunction

  function automatic void host_map(logic [15:0] v, logic [35:0] g, longint unsigned h, logic [3:0] perms,
                                   logic [3:0] attr, bit valid);
    model::host_map(v, g, h, perms, attr, valid);
  endfunction

  function automatic longint unsigned host_page_of(logic [15:0] v, logic [35:0] g);
    return model::host_page_of(v, g);
  endfunction

  function automatic logic [35:0] alloc_guest_page(logic [15:0] v, int count);
    return model::alloc_guest_page(v, count);
  endfunction

  function automatic void vm_create(logic [15:0] v);
    model::vm_create(v);
  endfunction

  function automatic longint unsigned guest_byte(logic [15:0] v, longint unsigned gpa);
    return model::guest_byte(v, gpa);
  endfunction

  function automatic longint unsigned guest_leaf_addr(logic [15:0] v, logic [15:0] a, logic [35:0] gvpn, bit create);
    return model::guest_leaf_addr(v, a, gvpn, create);
  endfunction

  function automatic void guest_map(logic [15:0] v, logic [15:0] a, logic [35:0] gvpn, logic [35:0] gppn,
                                    logic [3:0] perms, logic [3:0] attr, bit valid);
    model::guest_map(v, a, gvpn, gppn, perms, attr, valid);
  endfunction

  function automatic logic [35:0] guest_table_page(logic [15:0] v, logic [15:0] a, logic [35:0] gvpn, int level);
    return model::guest_table_page(v, a, gvpn, level);
  endfunction

  function automatic void relocate_guest_table(logic [15:0] v, logic [15:0] a, logic [35:0] gvpn, int level,
                                               logic [63:0] new_entry);
    model::relocate_guest_table(v, a, gvpn, level, new_entry);
  endfunction

  function automatic bit old_value(longint unsigned word, longint E, output logic [63:0] value);
    return model::old_value(word, E, value);
  endfunction

  function automatic longint unsigned host_addr(longint unsigned a);
    return model::host_addr(a);
  endfunction

  function automatic longint unsigned guest_addr(longint unsigned a);
    return model::guest_addr(a);
  endfunction

  function automatic logic [63:0] walk_read(longint unsigned byte_addr, longint E);
    return model::walk_read(byte_addr, E);
  endfunction

  function automatic int host_walk(logic [15:0] v, logic [35:0] g, longint E, output logic [39:0] page,
                                   output logic [3:0] perms, output logic [3:0] attr);
    return model::host_walk(v, g, E, page, perms, attr);
  endfunction

  function automatic void guest_walk(lookup_req_t r, longint E, output logic [63:0] rsp, output logic [63:0] alt);
    model::guest_walk(r, E, rsp, alt);
  endfunction

  function automatic void add_outcome(int cls, logic [63:0] rsp, int hbank, logic [35:0] gppn,
                                      logic [3:0] gperms, logic [3:0] gattr, int superseded);
    model::add_outcome(cls, rsp, hbank, gppn, gperms, gattr, superseded);
  endfunction

  function automatic void lookup_outcomes(lookup_req_t r, longint A, longint E);
    model::lookup_outcomes(r, A, E);
  endfunction

  function automatic logic [63:0] run_job(walk_job_t j, longint E, output logic [63:0] alt);
    return model::run_job(j, E, alt);
  endfunction

  function automatic bit job_matches(walk_job_t j, longint E, logic [63:0] seen, output logic [63:0] expected);
    return model::job_matches(j, E, seen, expected);
  endfunction

  function automatic void prune_old_words();
    model::prune_old_words();
  endfunction

  function automatic void arbiter_reset();
    model::arbiter_reset();
  endfunction

  function automatic string flag_str(flag_setting_t f);
    return model::flag_str(f);
  endfunction

  function automatic string places_str(logic [8:0] places);
    return model::places_str(places);
  endfunction

  function automatic string slot_trace(arbiter_state s, longint a, slot_lookup_t look[$]);
    return model::slot_trace(s, a, look);
  endfunction

  function automatic string arbiter_step(longint a, slot_lookup_t look[$]);
    return model::arbiter_step(a, look);
  endfunction

  function automatic void arbiter_idle(longint a);
    model::arbiter_idle(a);
  endfunction

  function automatic void core_reset();
    model::core_reset();
  endfunction

endpackage
