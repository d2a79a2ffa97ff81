// Maintenance sequencer: init clear, installs and invalidations as bank operations.
module ptw_maint_sequencer
  import ptw_pkg::*;
  import ptw_walk_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  mnt_cmd_t          cmd,       // tag, opcode and status stay with the link
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              cmd_done,

  // bank operations
  output logic [BANKS-1:0]  mnt_op_valid,
  output mnt_op_t           mnt_op,
  input  logic [BANKS-1:0]  mnt_op_done,

  // walk cache and ordering
  output logic              clear_phase,
  output logic              cache_clear_start,
  input  logic              cache_clear_done,
  input  logic              cache_init_done,
  output logic              order_start,
  input  logic              order_complete,

  output logic              init_done,
  output logic              init_finish
);

  typedef enum logic [2:0] {
    S_INIT,
    S_IDLE,
    S_INSTALL,
    S_CLEAR,
    S_ORDER,
    S_FINISH
  } state_e;

  state_e state_q;
  mnt_op_t op_q;
  logic [BANKS-1:0] valid_q;
  logic [BANKS-1:0] targets_q;
  logic sweep_q;                 // go on through all sets
  logic banks_done_q;
  logic cache_done_q;
  logic init_done_q;
  logic clear_phase_q;
  logic cache_start_q;
  logic order_start_q;
  logic cmd_done_q;

  // A bank is done with an operation at the edge that samples its done
  // pulse; the next set is presented at that same edge.
  logic [BANKS-1:0] still;
  logic set_done;
  logic last_set;

  assign still = valid_q & ~mnt_op_done;
  assign set_done = valid_q != '0 && still == '0;
  assign last_set = !sweep_q || op_q.set == 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_INIT;
      op_q <= '0;
      op_q.kind <= BANK_OP_CLEAR;
      valid_q <= '1;
      targets_q <= '1;
      sweep_q <= 1'b1;
      banks_done_q <= 1'b0;
      cache_done_q <= 1'b0;
      init_done_q <= 1'b0;
      clear_phase_q <= 1'b0;
      cache_start_q <= 1'b0;
      order_start_q <= 1'b0;
      cmd_done_q <= 1'b0;
    end else begin
      cache_start_q <= 1'b0;
      order_start_q <= 1'b0;
      cmd_done_q <= 1'b0;

      // BANK OPERATIONS
      valid_q <= still;
      if (set_done) begin
        if (last_set) begin
          banks_done_q <= 1'b1;
        end else begin
          op_q.set <= op_q.set + 6'd1;
          valid_q <= targets_q;
        end
      end

      if (cache_clear_done) begin
        cache_done_q <= 1'b1;
      end

      case (state_q)
        S_INIT: begin
          if (banks_done_q && cache_init_done) begin
            init_done_q <= 1'b1;
            state_q <= S_IDLE;
          end
        end

        S_IDLE: begin
          banks_done_q <= 1'b0;
          cache_done_q <= 1'b0;
          if (cmd_valid && cmd.kind == CMD_INSTALL) begin
            op_q <= '0;
            op_q.kind <= BANK_OP_INSTALL;
            op_q.set <= cmd.set;
            op_q.way <= cmd.way;
            op_q.desc <= cmd.desc;
            valid_q <= BANKS'(1) << cmd.bank;
            targets_q <= BANKS'(1) << cmd.bank;
            sweep_q <= 1'b0;
            state_q <= S_INSTALL;
          end else if (cmd_valid && cmd.kind == CMD_INVALIDATE) begin
            op_q <= '0;
            op_q.kind <= BANK_OP_INVALIDATE;
            op_q.scope <= cmd.scope;
            op_q.vmid <= cmd.desc.vmid;
            op_q.asid <= cmd.desc.asid;
            op_q.region_tag <= cmd.desc.region_tag;
            if (cmd.scope == SCOPE_REGION) begin
              op_q.set <= cmd.set;
              valid_q <= BANKS'(1) << cmd.bank;
              targets_q <= BANKS'(1) << cmd.bank;
              sweep_q <= 1'b0;
            end else begin
              op_q.set <= 6'd0;
              valid_q <= '1;
              targets_q <= '1;
              sweep_q <= 1'b1;
            end
            clear_phase_q <= 1'b1;
            cache_start_q <= 1'b1;
            state_q <= S_CLEAR;
          end
        end

        S_INSTALL: begin
          if (banks_done_q) begin
            state_q <= S_FINISH;
          end
        end

        S_CLEAR: begin
          if (banks_done_q && cache_done_q) begin
            clear_phase_q <= 1'b0;
            order_start_q <= 1'b1;
            state_q <= S_ORDER;
          end
        end

        S_ORDER: begin
          if (order_complete) begin
            state_q <= S_FINISH;
          end
        end

        default: begin
          cmd_done_q <= 1'b1;
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  assign mnt_op_valid = valid_q;
  assign mnt_op = op_q;
  assign clear_phase = clear_phase_q;
  assign cache_clear_start = cache_start_q;
  assign order_start = order_start_q;
  assign cmd_done = cmd_done_q;
  assign init_done = init_done_q;
  assign init_finish = state_q == S_INIT && banks_done_q && cache_init_done;

  // CHECKS
  // Unknown operands mean that the state has not yet seen a reset, so the
  // check skips them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      done_without_operation: assert ($isunknown({mnt_op_done, valid_q}) || (mnt_op_done & ~valid_q) == '0);
    end
  end

endmodule
