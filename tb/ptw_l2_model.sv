`timescale 1ns / 1ps

module ptw_l2_model (
  input  logic         clk,
  input  logic         rd_link_up,
  input  logic         rd_req_valid,
  input  logic [63:0]  rd_req_data,
  output logic         rd_req_credit,
  output logic         rd_rsp_valid,
  output logic [255:0] rd_rsp_data,
  output logic [2:0]   rd_rsp_slot,
  output logic         rd_rsp_beat,
  output logic         rd_rsp_error
);
  import ptw_tb_pkg::*;
  import ptw_ref_model::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    int slot;
    longint unsigned line;
    logic [255:0] data0;
    logic [255:0] data1;
    longint due0;
    longint due1;
    bit sent0;
    bit sent1;
    bit err0;
    bit err1;
    bit dup;
    int dup_beat;
    bit held;
  } read_t;

  read_t reads[$];
  int to_grant;
  int stale_at_start;

  function automatic logic [255:0] line_beat(longint unsigned line, int beat);
    logic [255:0] d;
    for (int k = 0; k < 4; k++) d[64*k +: 64] = mem_read(line * 64 + longint'(beat) * 32 + longint'(k) * 8);
    return d;
  endfunction

  function automatic void forget();
    reads.delete();
    to_grant = 0;
    stale_at_start = 0;
    l2_walker_credits = 0;
    l2_link_seen = 0;
    for (int s = 0; s < PORTS; s++) begin
      l2_outstanding[s] = 0;
      l2_unexplained_read[s] = -1;
      l2_lines[s].delete();
    end
  endfunction

  function automatic void take_request(logic [63:0] data);
    read_t r;
    int slot;
    slot = int'(data[48:46]);
    if (!l2_link_seen) fail("read request while rd_link_up is low");
    if (l2_walker_credits <= 0) fail($sformatf("read request from slot %0d without a credit", slot));
    if (data[63:49] != 0) fail($sformatf("read request bits 63:49 not zero: %h", data));
    if (l2_outstanding[slot] != 0)
      fail($sformatf("slot %0d sent a read while its previous read is outstanding", slot));
    l2_walker_credits--;
    exp_cnt[CNT_READS]++;
    l2_reads_slot[slot]++;
    l2_lines[slot].push_back(data[45:0]);
    r.slot = slot;
    r.line = data[45:0];
    r.data0 = line_beat(r.line, 0);
    r.data1 = line_beat(r.line, 1);
    r.due0 = cycle + rnd_range(l2_min_delay, l2_max_delay, STREAM_L2);
    r.due1 = cycle + rnd_range(l2_min_delay, l2_max_delay, STREAM_L2);
    r.sent0 = 0;
    r.sent1 = 0;
    r.err0 = l2_error_next[slot][0];
    r.err1 = l2_error_next[slot][1];
    if (l2_error_next[slot] != 0) l2_error_req_edge[slot] = cycle;
    l2_error_next[slot] = 0;
    if (l2_hold_next[slot] > 0) begin
      if (r.due0 > r.due1) r.due0 += l2_hold_next[slot];
      else r.due1 += l2_hold_next[slot];
      l2_hold_next[slot] = 0;
    end
    r.dup = l2_dup_next[slot];
    r.dup_beat = -1;
    l2_dup_next[slot] = 0;
    r.held = l2_hold_line_active && r.line == l2_hold_line;
    if (r.held) begin
      r.due0 = NEVER;
      r.due1 = NEVER;
      l2_hold_line_seen++;
    end
    reads.push_back(r);
    l2_outstanding[slot] = 1;
    if (!walk_active[slot]) l2_unexplained_read[slot] = cycle;
  endfunction

  initial begin
    rd_req_credit = 0;
    rd_rsp_valid = 0;
    rd_rsp_data = '0;
    rd_rsp_slot = '0;
    rd_rsp_beat = 0;
    rd_rsp_error = 0;
    reads.delete();
    to_grant = 0;
    stale_at_start = 0;
  end

  always @(posedge clk) begin
    int pick;
    int candidates[$];
    bit sent;
    bit stale_now;
    longint best;
    bit credit;
    bit link_up;
    bit request;
    logic [63:0] request_data;
    credit = rd_req_credit;
    link_up = rd_link_up;
    request = rd_req_valid;
    request_data = rd_req_data;
    #(L2_STEP_NS);

    // Credit pulse driven in the last cycle is taken at this edge
    if (credit && l2_link_seen) l2_walker_credits++;

    rd_req_credit <= 1'b0;
    rd_rsp_valid <= 1'b0;
    rd_rsp_data <= {rnd64(STREAM_L2), rnd64(STREAM_L2), rnd64(STREAM_L2), rnd64(STREAM_L2)};
    rd_rsp_slot <= 3'(rnd(8, STREAM_L2));
    rd_rsp_beat <= 1'(rnd(2, STREAM_L2));
    rd_rsp_error <= 1'(rnd(2, STREAM_L2));

    if (armed) begin

      // LINK STATE
      if (l2_link_seen && !link_up) forget();
      else if (!l2_link_seen && link_up && !core_in_reset) begin
        l2_link_seen = 1;
        to_grant = l2_credits_at_link_up;
        stale_at_start = l2_stale_at_link_up;
      end

      // REQUESTS
      if (request) take_request(request_data);

      for (int s = 0; s < PORTS; s++) begin
        if (l2_unexplained_read[s] >= 0) begin
          if (walk_active[s] != 0) l2_unexplained_read[s] = -1;
          else if (cycle > l2_unexplained_read[s] + 4) begin
            fail($sformatf("read from slot %0d with no walk started on port %0d", s, s));
            l2_unexplained_read[s] = -1;
          end
        end
      end

      if (l2_hold_line_release) begin
        foreach (reads[i]) begin
          if (reads[i].held) begin
            reads[i].held = 0;
            reads[i].due0 = cycle + rnd_range(1, 6, STREAM_L2);
            reads[i].due1 = cycle + rnd_range(1, 6, STREAM_L2);
          end
        end
        l2_hold_line_release = 0;
        l2_hold_line_active = 0;
      end

      // BEATS
      sent = 0;
      stale_now = 0;
      if (l2_link_seen && stale_at_start > 0) begin
        rd_rsp_valid <= 1'b1;
        rd_rsp_slot <= 3'(rnd(8, STREAM_L2));
        rd_rsp_beat <= 1'(rnd(2, STREAM_L2));
        rd_rsp_error <= 1'b0;
        exp_cnt[CNT_STALE_BEATS]++;
        stale_at_start--;
        sent = 1;
        stale_now = 1;
      end
      if (!sent && l2_link_seen && l2_stale_q.size() > 0) begin
        if (l2_outstanding[l2_stale_q[0].slot] == 0) begin
          rd_rsp_valid <= 1'b1;
          rd_rsp_slot <= 3'(l2_stale_q[0].slot);
          rd_rsp_beat <= 1'(l2_stale_q[0].beat);
          rd_rsp_error <= 1'b0;
          if (l2_stale_q[0].counted) exp_cnt[CNT_STALE_BEATS]++;
          void'(l2_stale_q.pop_front());
          sent = 1;
        end
      end
      if (!sent && l2_link_seen) begin
        candidates.delete();
        foreach (reads[i]) begin
          if (reads[i].dup_beat >= 0) candidates.push_back(i);
          else if ((!reads[i].sent0 && reads[i].due0 <= cycle) || (!reads[i].sent1 && reads[i].due1 <= cycle))
            candidates.push_back(i);
        end
        if (candidates.size() > 0) begin
          pick = candidates[rnd(candidates.size(), STREAM_L2)];
          rd_rsp_valid <= 1'b1;
          rd_rsp_slot <= 3'(reads[pick].slot);
          if (reads[pick].dup_beat >= 0) begin
            // A repeated beat number while the read is outstanding must be dropped and counted
            rd_rsp_beat <= 1'(reads[pick].dup_beat);
            rd_rsp_data <= reads[pick].dup_beat == 0 ? ~reads[pick].data0 : ~reads[pick].data1;
            rd_rsp_error <= 1'b0;
            exp_cnt[CNT_STALE_BEATS]++;
            reads[pick].dup_beat = -1;
            reads[pick].dup = 0;
          end else begin
            best = NEVER;
            if (!reads[pick].sent0 && reads[pick].due0 <= cycle) best = 0;
            if (!reads[pick].sent1 && reads[pick].due1 <= cycle && (best == NEVER || rnd(2, STREAM_L2) == 1)) best = 1;
            rd_rsp_beat <= 1'(best);
            rd_rsp_data <= best == 0 ? reads[pick].data0 : reads[pick].data1;
            rd_rsp_error <= best == 0 ? reads[pick].err0 : reads[pick].err1;
            if (best == 0) reads[pick].sent0 = 1;
            else reads[pick].sent1 = 1;
            if (reads[pick].dup && !(reads[pick].sent0 && reads[pick].sent1)) reads[pick].dup_beat = int'(best);
            if (reads[pick].sent0 && reads[pick].sent1) begin
              l2_outstanding[reads[pick].slot] = 0;
              reads.delete(pick);
              to_grant++;
            end
          end
        end
      end

      // CREDITS
      if (l2_link_seen && stale_at_start == 0 && !stale_now && to_grant > 0) begin
        rd_req_credit <= 1'b1;
        to_grant--;
      end
    end
  end

endmodule
