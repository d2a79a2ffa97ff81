// Maintenance link: command beats in, format checks, one response out per command.
module ptw_maint_link
  import ptw_pkg::*;
  import ptw_walk_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          quiet,         // outputs go low one edge ahead of rst
  input  logic          scan_en,
  input  logic          enable,        // init done

  input  logic          mnt_req_valid,
  output logic          mnt_req_ready,
  input  logic [95:0]   mnt_req_data,
  output logic          mnt_rsp_valid,
  input  logic          mnt_rsp_ready,
  output logic [15:0]   mnt_rsp_data,

  output logic          cmd_valid,
  output mnt_cmd_t      cmd,
  input  logic          cmd_done,

  output logic          ev_maint_done,
  output logic          ev_maint_refused
);

  typedef enum logic [2:0] {
    S_FIRST,
    S_SECOND,
    S_CHECK,
    S_DECIDE,
    S_EXECUTE,
    S_RESPOND
  } state_e;

  state_e state_q;

  // INPUT REGISTERS
  // Ready is high for one cycle at a time, so that every accepted beat is
  // seen in the input registers before ready can rise again.
  logic valid_in_q;
  logic ready_q;
  logic ready_seen_q;
  logic [95:0] data_in_q;
  logic data_clk;
  logic accepted;

  ptw_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (mnt_req_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_in_q <= mnt_req_data;
  end

  assign accepted = valid_in_q && ready_seen_q;

  // after an install's first beat, ready rises again in the next cycle
  logic want_beat;

  assign want_beat = state_q == S_FIRST ? !accepted || data_in_q[95:92] == OP_INSTALL
                   : state_q == S_SECOND && !accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in_q <= 1'b0;
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_in_q <= mnt_req_valid;
      ready_seen_q <= ready_q;
      ready_q <= enable && !quiet && want_beat && !ready_q;
    end
  end

  // BEATS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] first_q;        // bits 37:36 are zero in every format
  /* verilator lint_on UNUSEDSIGNAL */
  logic [75:0] second_q;
  logic beats_clk;
  logic load_first;
  logic load_second;

  assign load_first = accepted && state_q == S_FIRST;
  assign load_second = accepted && state_q == S_SECOND;

  ptw_clock_gate u_beats_gate (
    .clk        (clk),
    .enable     (load_first | load_second | rst),
    .test_enable(scan_en),
    .gated_clk  (beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    if (load_first) begin
      first_q <= data_in_q;
    end
    if (load_second) begin
      second_q <= data_in_q[75:0];
    end
  end

  // FIELDS
  logic [3:0] opcode;
  logic [7:0] tag;
  logic [3:0] way;
  logic [35:0] base;
  logic [35:0] limit;
  logic [39:0] out_page;
  logic [15:0] vmid;
  logic [8:0] index;

  assign opcode = first_q[95:92];
  assign tag = first_q[91:84];
  assign way = first_q[83:80];
  assign vmid = first_q[69:54];
  assign base = first_q[35:0];
  assign limit = second_q[75:40];
  assign out_page = second_q[39:0];
  assign index = set_index(base[35:18], vmid[8:0]);

  // INSTALL CHECKS, TWO STAGES
  logic crosses_q;
  logic above_q;
  logic bad_way_q;
  logic [17:0] span_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] last_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic out_range;
  logic [3:0] status;

  always_ff @(posedge clk) begin
    if (state_q == S_CHECK) begin
      crosses_q <= base[35:18] != limit[35:18];
      above_q <= base[17:0] > limit[17:0];
      bad_way_q <= {28'd0, way} >= WAYS;
      span_q <= limit[17:0] - base[17:0];
    end
  end

  // guest outputs end below 2^36, host outputs below 2^40
  assign last_out = {1'b0, out_page} + {23'd0, span_q};
  assign out_range = first_q[79] ? last_out[40] : (last_out[40:36] != 5'd0);

  always_comb begin
    if (opcode != OP_INSTALL && opcode != OP_INVALIDATE) begin
      status = MNT_BAD_OPCODE;
    end else if (opcode == OP_INVALIDATE) begin
      status = MNT_DONE;
    end else if (crosses_q) begin
      status = MNT_CROSSES_REGION;
    end else if (above_q) begin
      status = MNT_BASE_ABOVE_LIMIT;
    end else if (out_range) begin
      status = MNT_OUTPUT_RANGE;
    end else if (bad_way_q) begin
      status = MNT_BAD_WAY;
    end else begin
      status = MNT_DONE;
    end
  end

  // COMMAND
  mnt_cmd_t cmd_q;
  logic cmd_valid_q;

  always_ff @(posedge clk) begin
    if (state_q == S_DECIDE) begin
      cmd_q <= '0;
      cmd_q.tag <= tag;
      cmd_q.opcode <= opcode;
      cmd_q.status <= status;
      cmd_q.bank <= index[2:0];
      cmd_q.set <= index[8:3];
      cmd_q.way <= way;
      cmd_q.scope <= first_q[83:82];
      cmd_q.desc.vmid <= vmid;
      cmd_q.desc.asid <= first_q[53:38];
      cmd_q.desc.region_tag <= base[35:27];
      if (status != MNT_DONE) begin
        cmd_q.kind <= CMD_REFUSED;
      end else if (opcode == OP_INVALIDATE) begin
        cmd_q.kind <= CMD_INVALIDATE;
      end else begin
        cmd_q.kind <= CMD_INSTALL;
        cmd_q.desc.valid <= 1'b1;
        cmd_q.desc.stage <= first_q[79];
        cmd_q.desc.global_map <= first_q[78];
        cmd_q.desc.perms <= first_q[77:74];
        cmd_q.desc.attr <= first_q[73:70];
        cmd_q.desc.base <= base[17:0];
        cmd_q.desc.limit <= limit[17:0];
        cmd_q.desc.out_page <= out_page;
      end
    end
  end

  // SEQUENCE
  logic respond;
  logic rsp_valid_q;
  logic [15:0] rsp_data_q;

  assign respond = (state_q == S_EXECUTE && cmd_q.kind == CMD_REFUSED) || cmd_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_FIRST;
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= 1'b0;
      case (state_q)
        S_FIRST: begin
          if (accepted) begin
            state_q <= data_in_q[95:92] == OP_INSTALL ? S_SECOND : S_CHECK;
          end
        end
        S_SECOND: begin
          if (accepted) begin
            state_q <= S_CHECK;
          end
        end
        S_CHECK: begin
          state_q <= S_DECIDE;
        end
        S_DECIDE: begin
          state_q <= S_EXECUTE;
          cmd_valid_q <= status == MNT_DONE;
        end
        S_EXECUTE: begin
          if (respond) begin
            state_q <= S_RESPOND;
          end
        end
        default: begin
          if (mnt_rsp_valid && mnt_rsp_ready) begin
            state_q <= S_FIRST;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // The valid register sees the ready input through one gate, so that it
  // falls in the cycle after the response is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q <= '0;
    end else if (quiet) begin
      rsp_valid_q <= 1'b0;
    end else if (state_q == S_EXECUTE && respond) begin
      rsp_valid_q <= 1'b1;
      rsp_data_q <= {cmd_q.status, cmd_q.opcode, cmd_q.tag};
    end else if (mnt_rsp_ready) begin
      rsp_valid_q <= 1'b0;
    end
  end

  logic ev_done_q;
  logic ev_refused_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_done_q <= 1'b0;
      ev_refused_q <= 1'b0;
    end else begin
      ev_done_q <= state_q == S_EXECUTE && respond && cmd_q.status == MNT_DONE;
      ev_refused_q <= state_q == S_EXECUTE && respond && cmd_q.status != MNT_DONE;
    end
  end

  assign mnt_req_ready = ready_q;
  assign mnt_rsp_valid = rsp_valid_q;
  assign mnt_rsp_data = rsp_data_q;
  assign cmd_valid = cmd_valid_q;
  assign cmd = cmd_q;
  assign ev_maint_done = ev_done_q;
  assign ev_maint_refused = ev_refused_q;

endmodule
