`timescale 1ns / 1ps

module ptw_maint_agent (
  input  logic        clk,
  output logic        mnt_req_valid,
  input  logic        mnt_req_ready,
  output logic [95:0] mnt_req_data,
  input  logic        mnt_rsp_valid,
  output logic        mnt_rsp_ready,
  input  logic [15:0] mnt_rsp_data
);
  import ptw_tb_pkg::*;
  import ptw_ref_model::*;

  localparam int IDLE = 0;
  localparam int SEND = 1;
  localparam int WAIT = 2;
  localparam longint TIMEOUT = 40000;

  int state;
  int beat;
  int id;
  mnt_cmd_t current;
  longint state_edge;
  longint last_beat_edge;
  logic [15:0] held_rsp;
  bit rsp_seen;
  bit ready_reported;
  bit previous_ready;
  longint taken_edge;
  bit in_progress;

  initial begin
    mnt_req_valid = 1'b0;
    mnt_req_data = '0;
    mnt_rsp_ready = 1'b0;
    state = IDLE;
    rsp_seen = 0;
    id = -1;
    taken_edge = 0;
    previous_ready = 0;
  end

  // The command counts as answered at the first edge its response is seen
  function automatic void first_response(longint E);
    command_done(id, E);
    mnt_last_latency = E - last_beat_edge;
    mnt_last_rsp_edge = E;
    if (cmds[id].opcode == OP_INVALIDATE) begin
      if (E - cmds[id].issue_edge < 256)
        fail($sformatf("invalidation answered %0d cycles after its beat, less than the walk-cache clear", E - cmds[id].issue_edge));
      inval_e0 = cmds[id].issue_edge;
      inval_r = E;
      inval_check_pending = 1;
    end
  endfunction

  function automatic void take_response(longint E, logic [15:0] rsp);
    logic [15:0] expected;
    if (cmds[id].status < 0) begin
      cmds[id].status = int'(rsp[15:12]);
      if (cmds[id].status == ST_DONE) apply_install(id);
    end
    expected = {4'(cmds[id].status), cmds[id].opcode, cmds[id].tag};
    if (rsp != expected)
      fail($sformatf("maintenance response %h for command %h, expected tag %h opcode %0d status %0d",
                     rsp, current.beat0, expected[7:0], expected[11:8], expected[15:12]));
    if (rsp[15:12] == 0) exp_cnt[CNT_MAINT_DONE]++;
    else exp_cnt[CNT_MAINT_REFUSED]++;
    mnt_last_status = int'(rsp[15:12]);
    mnt_completed++;
  endfunction

  always @(posedge clk) begin
    longint E;
    bit accept;
    bit req_ready;
    bit rsp_valid;
    bit rsp_ready;
    logic [15:0] rsp_data;
    E = cycle;
    accept = mnt_req_valid && mnt_req_ready;
    req_ready = mnt_req_ready;
    rsp_valid = mnt_rsp_valid;
    rsp_ready = mnt_rsp_ready;
    rsp_data = mnt_rsp_data;
    #(MAINT_STEP_NS);

    if (armed && core_in_reset) begin
      // Work in flight is dropped; a command not yet taken is presented again after init
      if (state == WAIT || (state == SEND && beat > 0)) begin
        mnt_dropped++;
        state = IDLE;
      end
      rsp_seen = 0;
      previous_ready = 0;
      taken_edge = E;
    end else if (armed) begin

      // RESPONSE
      if (rsp_valid) begin
        if (state != WAIT) fail("maintenance response with no command outstanding");
        else begin
          if (rsp_seen && rsp_data != held_rsp) fail("mnt_rsp_data changed before it was taken");
          if (!rsp_seen) first_response(E);
          rsp_seen = 1;
          held_rsp = rsp_data;
          if (rsp_ready) begin
            take_response(E, rsp_data);
            taken_edge = E;
            state = IDLE;
            rsp_seen = 0;
          end
        end
      end else if (rsp_seen) begin
        fail("mnt_rsp_valid fell before the response was taken");
        rsp_seen = 0;
      end

      // READY RULES
      in_progress = state == WAIT || (state == SEND && beat > 0);
      if (link_up_edge >= 0 && E > link_up_edge + 2) begin
        if (req_ready && previous_ready) fail("mnt_req_ready high in two consecutive cycles");
        if (!in_progress && E > taken_edge + 2 && !req_ready && !previous_ready)
          fail("mnt_req_ready low for two cycles with no command in progress");
      end
      previous_ready = req_ready;

      // REQUEST
      case (state)
        SEND: begin
          if (accept) begin
            if (beat == 0) id = issue_command(current.beat0, current.beat1, E);
            if (beat + 1 < current.beats) beat++;
            else begin
              state = WAIT;
              last_beat_edge = E;
              ready_reported = 0;
            end
            state_edge = E;
          end else if (E - state_edge > TIMEOUT) begin
            fail("maintenance beat not taken");
            errors = error_limit;
          end
        end
        WAIT: begin
          if (accept) fail("maintenance beat taken while a command was outstanding");
          if (E > last_beat_edge && req_ready && !ready_reported) begin
            fail("mnt_req_ready high while a command was outstanding");
            ready_reported = 1;
          end
          if (E - last_beat_edge > TIMEOUT) begin
            fail($sformatf("no maintenance response for %h", current.beat0));
            errors = error_limit;
          end
        end
        default: ;
      endcase
    end

    if (armed && state == IDLE && mnt_q.size() > 0) begin
      current = mnt_q.pop_front();
      beat = 0;
      state = SEND;
      state_edge = E;
    end
    mnt_busy = state != IDLE || mnt_q.size() > 0;

    // DRIVE
    if (state == SEND) begin
      mnt_req_valid <= 1'b1;
      mnt_req_data <= beat == 0 ? current.beat0 : current.beat1;
    end else if (state == WAIT && mnt_q.size() > 0 && chance(mnt_early_percent, STREAM_MAINT)) begin
      mnt_req_valid <= 1'b1;
      mnt_req_data <= mnt_q[0].beat0;
    end else begin
      mnt_req_valid <= 1'b0;
      mnt_req_data <= {rnd64(STREAM_MAINT), rnd64(STREAM_MAINT)};
    end
    mnt_rsp_ready <= !chance(mnt_rsp_hold_percent, STREAM_MAINT);
  end

endmodule
