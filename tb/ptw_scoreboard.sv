`timescale 1ns / 1ps

module ptw_scoreboard (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0]       req_valid,
  input logic [7:0]       req_ready,
  input logic [7:0][71:0] req_data,
  input logic [7:0]       rsp_valid,
  input logic [7:0][63:0] rsp_data,
  input logic             rd_link_up,
  input logic             rd_req_valid,
  input logic             mnt_req_ready,
  input logic             mnt_rsp_valid
);
  import ptw_tb_pkg::*;
  import ptw_ref_model::*;

  pending_t pend[PORTS][$];
  walk_job_t jobs[PORTS][$];
  longint walk_claim[PORTS];
  longint walk_accept[PORTS];
  longint walk_done_edge[PORTS];

  // Ready rule: samples at accept edges, checked once the admission of every earlier lookup is known
  typedef struct {
    longint accept;
    longint admit;
  } admission_t;
  admission_t admissions[PORTS][$];
  longint ready_edge[PORTS][$];
  bit ready_value[PORTS][$];
  int low_edges;
  int ready_parity;
  bit init_late_reported;
  longint early_ready;

  // Lookups of the host slot whose responses are sampled at this edge
  slot_lookup_t slot[$];
  bit group_ambiguous;
  string slot_history[$];

  function automatic void drop_all();
    for (int p = 0; p < PORTS; p++) begin
      pend[p].delete();
      jobs[p].delete();
      walk_active[p] = 0;
      walk_done_edge[p] = -10;
      admissions[p].delete();
      ready_edge[p].delete();
      ready_value[p].delete();
      l2_lines[p].delete();
    end
    inval_check_pending = 0;
    outstanding_fixed = 0;
    outstanding_walks = 0;
    ready_parity = -1;
    slot_history.delete();
    clear_counts();
    core_reset();
  endfunction

  function automatic string outcome_list();
    string s;
    s = "";
    foreach (outs[i]) begin
      case (outs[i].cls)
        OC_GUEST_MISS: s = {s, " [guest miss]"};
        OC_HOST_MISS: s = {s, $sformatf(" [host miss, host bank %0d]", outs[i].hbank)};
        default: s = {s, $sformatf(" [%s, host bank %0d]", rsp_str(outs[i].rsp), outs[i].hbank)};
      endcase
    end
    return s;
  endfunction

  function automatic void add_lookup(int p, pending_t pd, logic [8:0] places, bit lost);
    slot_lookup_t x;
    x.port = p;
    x.gbank = bank_of(pd.req.gvpn, pd.req.vmid);
    x.accept_edge = pd.accept_edge;
    x.key = pd.req[67:0];
    x.places = places;
    x.lost = lost;
    slot.push_back(x);
  endfunction

  function automatic void check_fixed(int p, pending_t pd, longint E, logic [63:0] rsp);
    int latency;
    logic [1:0] kind;
    int code;
    bit matched;
    int hbank;
    bit hbank_mixed;
    walk_job_t j;
    hit_rec_t h;
    rsp_rec_t rr;
    admission_t admission;
    logic [8:0] places;

    latency = int'(E - pd.accept_edge);
    kind = rsp[53:52];
    code = int'(rsp[57:54]);
    if (latency < HIT_LATENCY || ((latency - HIT_LATENCY) % 2) != 0 || latency > HIT_LATENCY + ADMISSION_BOUND)
      fail($sformatf("port %0d: fixed response after %0d cycles (%s)", p, latency, req_str(pd.req)));
    if (latency > max_latency_seen) max_latency_seen = latency;
    if (rsp[63:59] != 0) fail($sformatf("port %0d: response bits 63:59 set: %h", p, rsp));

    lookup_outcomes(pd.req, pd.accept_edge, E);
    matched = 0;
    hbank = -2;
    hbank_mixed = 0;
    places = '0;
    foreach (outs[i]) begin
      bit fits;
      fits = 0;
      case (kind)
        KIND_HIT: fits = outs[i].cls == OC_HIT && outs[i].rsp == rsp;
        KIND_FAULT: fits = (outs[i].cls == OC_GUEST_FAULT || outs[i].cls == OC_HOST_FAULT) && outs[i].rsp == rsp;
        KIND_WALK: fits = (outs[i].cls == OC_GUEST_MISS || outs[i].cls == OC_HOST_MISS) && rsp == rsp_kind(KIND_WALK, 0, 0);
        default: begin
          if (code == 1) fits = outs[i].hbank >= 0 && rsp == rsp_kind(KIND_RETRY, 1, 0);
          else fits = (outs[i].cls == OC_GUEST_MISS || outs[i].cls == OC_HOST_MISS) && rsp == rsp_kind(KIND_RETRY, 2, 0);
        end
      endcase
      if (fits) begin
        matched = 1;
        places[outs[i].hbank >= 0 ? outs[i].hbank : 8] = 1'b1;
        if (hbank == -2) hbank = outs[i].hbank;
        else if (hbank != outs[i].hbank) hbank_mixed = 1;
        if (kind == KIND_WALK) begin
          j.host_only = outs[i].cls == OC_HOST_MISS;
          j.req = pd.req;
          j.gppn = outs[i].gppn;
          j.gperms = outs[i].gperms;
          j.gattr = outs[i].gattr;
          j.g_superseded_by = outs[i].g_superseded_by;
          jobs[p].push_back(j);
        end
      end
    end

    if (!matched) begin
      fail($sformatf("port %0d: %s accepted at %0d got %s; expected one of%s", p, req_str(pd.req), pd.accept_edge,
                     rsp_str(rsp), outcome_list()));
      group_ambiguous = 1;
    end else add_lookup(p, pd, places, kind == KIND_RETRY && code == 1);

    // Walk slot
    if (kind == KIND_WALK) begin
      if (walk_active[p] != 0) fail($sformatf("port %0d: WALK_STARTED while its walk is outstanding", p));
      walk_active[p] = 1;
      walk_claim[p] = E - 2;
      walk_accept[p] = pd.accept_edge;
      outstanding_walks++;
    end
    // Right after a completion the slot may still count as busy
    if (kind == KIND_RETRY && code == 2 && walk_active[p] == 0 && walk_done_edge[p] != E - 1)
      fail($sformatf("port %0d: RETRY 2 with no walk outstanding", p));
    admission.accept = pd.accept_edge;
    admission.admit = E - 12;
    admissions[p].push_back(admission);
    if (kind == KIND_RETRY && replay_enable != 0) begin
      replay_q[p].push_back(pd.req);
      replay_due[p].push_back(code == 2 && chance(walk_retry_wait, STREAM_SCOREBOARD) ? -1 : E);
    end

    case (kind)
      KIND_HIT: exp_cnt[CNT_HITS]++;
      KIND_FAULT: exp_cnt[CNT_FAULTS]++;
      KIND_WALK: exp_cnt[CNT_WALKS_STARTED]++;
      default: if (code == 1) exp_cnt[CNT_RETRIES_HOST]++; else exp_cnt[CNT_RETRIES_WALK]++;
    endcase
    fixed_seen[kind]++;

    if (kind == KIND_HIT && log_hits) begin
      h.at_edge = E;
      h.port = p;
      h.latency = latency;
      h.gbank = bank_of(pd.req.gvpn, pd.req.vmid);
      h.hbank = hbank_mixed ? -1 : hbank;
      hit_log.push_back(h);
    end
    if (log_responses) begin
      rr.at_edge = E;
      rr.port = p;
      rr.req = pd.req;
      rr.rsp = rsp;
      rsp_log.push_back(rr);
    end
  endfunction

  function automatic void check_walk(int p, longint E, logic [63:0] rsp);
    bit ok;
    logic [63:0] expected;
    logic [63:0] first_expected;
    rsp_rec_t rr;
    if (walk_active[p] == 0) begin
      fail($sformatf("port %0d: walk completion %s with no walk outstanding", p, rsp_str(rsp)));
      return;
    end
    if (rsp[63:59] != 0 || rsp[53:52] > 1) fail($sformatf("port %0d: malformed walk completion %h", p, rsp));
    if (l2_outstanding[p] != 0) fail($sformatf("port %0d: walk completed while a read of its slot is outstanding", p));
    first_expected = '0;
    ok = 0;
    if (l2_error_req_edge[p] > walk_claim[p]) begin
      first_expected = rsp_kind(KIND_FAULT, 7, 1);
      ok = rsp == first_expected;
      if (jobs[p].size() > 0) void'(job_matches(jobs[p][0], E, rsp, expected));
    end else begin
      foreach (jobs[p][i]) begin
        if (jobs[p][i].host_only && cleared_before(jobs[p][i].g_superseded_by, E)) continue;
        if (job_matches(jobs[p][i], E, rsp, expected)) ok = 1;
        if (i == 0) first_expected = expected;
        if (ok) break;
      end
    end
    if (!ok)
      fail($sformatf("port %0d: walk for %s completed with %s, expected %s", p,
                     jobs[p].size() > 0 ? req_str(jobs[p][0].req) : "?", rsp_str(rsp), rsp_str(first_expected)));
    else if (!subsequence(l2_lines[p], walk_trace))
      fail($sformatf("port %0d: the walk's %0d reads are not in the order of the uncached walk's %0d reads", p,
                     l2_lines[p].size(), walk_trace.size()));
    l2_lines[p].delete();
    walk_done_edge[p] = E;
    walk_active[p] = 0;
    jobs[p].delete();
    outstanding_walks--;
    walk_done_seen++;
    exp_cnt[CNT_WALKS_DONE]++;
    if (log_responses) begin
      rr.at_edge = E;
      rr.port = p;
      rr.req = '0;
      rr.rsp = rsp;
      rsp_log.push_back(rr);
    end
  endfunction

  function automatic bit subsequence(longint unsigned seen[$], longint unsigned full[$]);
    int k;
    k = 0;
    foreach (seen[i]) begin
      while (k < full.size() && full[k] != seen[i]) k++;
      if (k >= full.size()) return 0;
      k++;
    end
    return 1;
  endfunction

  // Ready is high at an accept edge e exactly when at most one earlier lookup still waits after e - 2
  function automatic void check_ready_rule(int p);
    longint known;
    int waiting;
    bit expected;
    known = pend[p].size() > 0 ? pend[p][0].accept_edge : cycle + 1;
    while (ready_edge[p].size() > 0 && ready_edge[p][0] <= known) begin
      waiting = 0;
      foreach (admissions[p][i])
        if (admissions[p][i].accept < ready_edge[p][0] && admissions[p][i].admit > ready_edge[p][0] - 2) waiting++;
      expected = waiting <= 1;
      if (ready_value[p][0] != expected)
        fail($sformatf("port %0d: ready %0d at edge %0d with %0d earlier lookups waiting for admission", p,
                       ready_value[p][0], ready_edge[p][0], waiting));
      void'(ready_edge[p].pop_front());
      void'(ready_value[p].pop_front());
    end
    while (admissions[p].size() > 0 && admissions[p][0].admit < known - 4) void'(admissions[p].pop_front());
  endfunction

  function automatic void check_invalidation_order();
    for (int p = 0; p < PORTS; p++) begin
      foreach (pend[p][i])
        if (pend[p][i].accept_edge < inval_e0)
          fail($sformatf("port %0d: lookup accepted at %0d, before the invalidation at %0d, unanswered at its response %0d",
                         p, pend[p][i].accept_edge, inval_e0, inval_r));
      if (walk_active[p] != 0 && walk_accept[p] < inval_e0)
        fail($sformatf("port %0d: walk of a lookup accepted before the invalidation still busy at its response", p));
    end
    inval_check_pending = 0;
  endfunction

  function automatic void check_groups(longint E);
    int winners[BANKS];
    int losers[BANKS];
    int hbank;
    if (group_ambiguous) return;
    for (int b = 0; b < BANKS; b++) begin
      winners[b] = 0;
      losers[b] = 0;
    end
    foreach (slot[i]) if ($countones(slot[i].places) != 1) return;
    foreach (slot[i]) begin
      if (slot[i].places[8]) continue;
      hbank = 0;
      for (int b = 0; b < BANKS; b++) if (slot[i].places[b]) hbank = b;
      if (slot[i].lost) losers[hbank]++;
      else winners[hbank]++;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (winners[b] > 1) fail($sformatf("%0d lookups used host bank %0d in one host slot", winners[b], b));
      if (losers[b] > 0 && winners[b] == 0)
        fail($sformatf("RETRY 1 at host bank %0d with no lookup winning that slot", b));
    end
  endfunction

  // HOST ARBITRATION
  // The lookups answered at edge E were admitted at E - 12, so the slots are replayed here in order.
  function automatic void check_arbitration(longint E);
    string text;
    string disagreement;
    if (!arbiter_on) return;
    if (group_ambiguous) begin
      arbiter_on = 0;
      arbiter_stop_reason = $sformatf("an unexplained response at edge %0d", E);
      return;
    end
    if (slot.size() == 0) begin
      arbiter_idle(E - 12);
      return;
    end
    disagreement = arbiter_step(E - 12, slot);
    if (disagreement != "") begin
      fail($sformatf("host arbitration differs from the rule at edge %0d; %s", E - 7, disagreement));
      foreach (slot_history[i]) note({"  earlier ", slot_history[i]});
      return;
    end
    text = $sformatf("slot admitted at %0d:", E - 12);
    foreach (slot[i]) begin
      text = {text, $sformatf(" port %0d (accepted %0d, gvpn %h, guest bank %0d to %s", slot[i].port,
                              slot[i].accept_edge, slot[i].key[35:0], slot[i].gbank, places_str(slot[i].places))};
      if (slot[i].lost) text = {text, ", RETRY 1)"};
      else text = {text, ")"};
    end
    slot_history.push_back(text);
    if (slot_history.size() > 12) void'(slot_history.pop_front());
  endfunction

  initial begin
    low_edges = 0;
    ready_parity = -1;
    init_late_reported = 0;
    early_ready = -1;
    armed = 0;
    core_in_reset = 0;
    reset_rise_edge = 0;
    link_up_edge = -1;
    for (int p = 0; p < PORTS; p++) begin
      walk_active[p] = 0;
      walk_done_edge[p] = -10;
      l2_error_req_edge[p] = -1;
      l2_unexplained_read[p] = -1;
    end
  end

  always @(posedge clk) begin
    longint E;
    pending_t pd;
    E = cycle;

    // RESET
    // The synchronizer and a register stage take three edges; from the fourth the block must look reset.
    if (!rst_n) begin
      low_edges++;
      if (low_edges == 4) begin
        drop_all();
        armed = 1;
        core_in_reset = 1;
      end
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        reset_rise_edge = E;
        link_up_edge = -1;
        early_ready = -1;
        init_late_reported = 0;
      end
      low_edges = 0;
    end

    if (armed) begin
      if (core_in_reset) begin
        if (rd_link_up) fail("rd_link_up high during core reset");
        if (req_ready != 0) fail($sformatf("lookup ready %b during core reset", req_ready));
        if (rsp_valid != 0) fail($sformatf("lookup response %b during core reset", rsp_valid));
        if (mnt_req_ready) fail("mnt_req_ready high during core reset");
        if (mnt_rsp_valid) fail("mnt_rsp_valid high during core reset");
        if (rd_req_valid) fail("rd_req_valid high during core reset");
      end else if (rst_n) begin

        // INIT
        if (link_up_edge < 0 && (req_ready != 0 || mnt_req_ready) && early_ready < 0) early_ready = E;
        if (link_up_edge < 0 && rd_link_up) begin
          link_up_edge = E;
          // Ready and rd_link_up both follow init done; allow one cycle between them.
          if (early_ready >= 0 && early_ready < E - 1)
            fail($sformatf("ready high at edge %0d, before init was done (rd_link_up rose at %0d)", early_ready, E));
        end
        if (link_up_edge < 0 && E > reset_rise_edge + 302 && !init_late_reported) begin
          fail("rd_link_up not high 300 cycles after rst_n rose");
          init_late_reported = 1;
        end
        if (link_up_edge >= 0 && !rd_link_up) fail("rd_link_up fell without a core reset");
      end

      if (!core_in_reset) begin
        if (inval_check_pending && inval_r < E) check_invalidation_order();
        slot.delete();
        group_ambiguous = 0;

        // RESPONSES
        for (int p = 0; p < PORTS; p++) begin
          if (rsp_valid[p]) begin
            if (!rsp_data[p][58]) begin
              if (ready_parity >= 0 && int'(E % 2) != ready_parity)
                fail($sformatf("port %0d: fixed response on an edge of the walk parity", p));
              if (pend[p].size() == 0) fail($sformatf("port %0d: fixed response %s with no request outstanding", p,
                                                      rsp_str(rsp_data[p])));
              else begin
                pd = pend[p].pop_front();
                outstanding_fixed--;
                check_fixed(p, pd, E, rsp_data[p]);
              end
            end else begin
              if (ready_parity >= 0 && int'(E % 2) == ready_parity)
                fail($sformatf("port %0d: walk completion on an edge of the fixed-response parity", p));
              check_walk(p, E, rsp_data[p]);
            end
          end
        end
        check_groups(E);
        if (ready_parity >= 0 && int'(E % 2) == ready_parity) check_arbitration(E);
        for (int p = 0; p < PORTS; p++)
          if (walk_active[p] != 0 && E - walk_claim[p] == 30000) fail($sformatf("port %0d: walk busy for 30000 cycles", p));

        // READY AND ACCEPTS
        if (req_ready != 0) begin
          if (ready_parity < 0) ready_parity = int'(E % 2);
          else if (int'(E % 2) != ready_parity) fail($sformatf("lookup ready %b on an edge of the other parity", req_ready));
        end
        for (int p = 0; p < PORTS; p++) begin
          if (req_valid[p] && req_ready[p]) begin
            pd.req = req_data[p];
            pd.accept_edge = E;
            pd.tries = 0;
            pend[p].push_back(pd);
            outstanding_fixed++;
            accepts_seen++;
            exp_cnt[CNT_LOOKUPS]++;
          end
          if (rst_n && ready_parity >= 0 && int'(E % 2) == ready_parity && link_up_edge >= 0 && E >= link_up_edge + 2) begin
            ready_edge[p].push_back(E);
            ready_value[p].push_back(req_ready[p]);
          end
          check_ready_rule(p);
        end
      end
    end
  end

endmodule
