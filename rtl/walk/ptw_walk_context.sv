// One walk context: the nested radix walk of one port's walk slot.
module ptw_walk_context
  import ptw_pkg::*;
  import ptw_walk_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          start,
  input  walk_req_t     start_info,
  input  logic [39:0]   ctx_base,
  input  logic          clear_phase,

  // table reads
  output logic          rd_request,
  output rd_entry_req_t rd_req,
  input  logic          rd_grant,
  input  logic          rd_done,
  input  logic          rd_error,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   rd_entry,        // bits 62:52 are not used
  /* verilator lint_on UNUSEDSIGNAL */

  // walk cache
  output logic          wc_request,
  output wc_req_t       wc_req,
  input  logic          wc_grant,
  input  logic          wc_response,
  input  logic          wc_hit,
  input  logic [39:0]   wc_data,

  // completion
  output logic          busy,
  output logic          done_valid,
  output logic [63:0]   done_rsp,
  input  logic          done_ready
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_CONTEXT_PAGE,
    S_ASID_PAGE,
    S_READ,
    S_READ_WAIT,
    S_CACHE,
    S_CACHE_WAIT,
    S_GUEST_INDEX,
    S_HOST_INDEX,
    S_GUEST_CHECK,
    S_HOST_CHECK,
    S_DONE
  } state_e;

  typedef enum logic [1:0] {
    READ_CONTEXT0,
    READ_CONTEXT1,
    READ_GUEST,
    READ_HOST
  } read_kind_e;

  // CONTROL STATE
  state_e state_q;
  state_e state_d;
  read_kind_e read_kind_q;
  read_kind_e read_kind_d;
  wc_op_e wc_op_q;
  wc_op_e wc_op_d;
  logic [1:0] code_q;         // pair B level code of the probe or fill
  logic [1:0] code_d;
  logic [1:0] guest_level_q;
  logic [1:0] guest_level_d;
  logic [1:0] host_level_q;
  logic [1:0] host_level_d;
  logic asid_entry_q;         // the next guest read is the ASID-table entry
  logic asid_entry_d;
  logic final_walk_q;         // the host walk translates the final page
  logic final_walk_d;
  logic no_fill_q;
  logic fault_q;
  logic fault_d;
  logic [3:0] code_out_q;
  logic [3:0] code_out_d;

  // WIDE REGISTERS, CLOCK-GATED
  walk_req_t request_q;
  logic [39:0] host_root_q;
  logic [35:0] guest_table_q;
  logic [39:0] host_page_q;
  logic [8:0] index_q;
  logic [3:0] host_perms_q;
  logic [3:0] host_attr_q;

  logic load_request;
  logic load_leaf;
  logic load_host_root;
  logic load_guest_table;
  logic load_host_page;
  logic load_index;
  logic load_host_leaf;
  logic [35:0] guest_table_d;
  logic [39:0] host_page_d;
  logic [8:0] index_d;
  logic gated_clk;

  // INDEX SELECTION
  logic [35:0] host_target;
  logic [8:0] host_index;
  logic [8:0] guest_index;

  assign host_target = final_walk_q ? request_q.gppn : guest_table_q;

  always_comb begin
    case (host_level_q)
      2'd3: host_index = host_target[35:27];
      2'd2: host_index = host_target[26:18];
      2'd1: host_index = host_target[17:9];
      default: host_index = host_target[8:0];
    endcase
  end

  always_comb begin
    if (asid_entry_q) begin
      guest_index = request_q.asid[8:0];
    end else begin
      case (guest_level_q)
        2'd3: guest_index = request_q.gvpn[35:27];
        2'd2: guest_index = request_q.gvpn[26:18];
        2'd1: guest_index = request_q.gvpn[17:9];
        default: guest_index = request_q.gvpn[8:0];
      endcase
    end
  end

  // NEXT STATE
  always_comb begin
    state_d = state_q;
    read_kind_d = read_kind_q;
    wc_op_d = wc_op_q;
    code_d = code_q;
    guest_level_d = guest_level_q;
    host_level_d = host_level_q;
    asid_entry_d = asid_entry_q;
    final_walk_d = final_walk_q;
    fault_d = fault_q;
    code_out_d = code_out_q;

    load_request = 1'b0;
    load_leaf = 1'b0;
    load_host_root = 1'b0;
    load_guest_table = 1'b0;
    load_host_page = 1'b0;
    load_index = 1'b0;
    load_host_leaf = 1'b0;
    guest_table_d = rd_entry[47:12];
    host_page_d = rd_entry[51:12];
    index_d = host_index;

    case (state_q)
      S_IDLE: begin
        if (start) begin
          load_request = 1'b1;
          fault_d = 1'b0;
          code_out_d = 4'd0;
          asid_entry_d = 1'b0;
          state_d = S_CONTEXT_PAGE;
        end
      end

      // Context words sit at CTX_BASE page plus vmid * 16 bytes.
      S_CONTEXT_PAGE: begin
        load_host_page = 1'b1;
        host_page_d = ctx_base + {32'd0, request_q.vmid[15:8]};
        load_index = 1'b1;
        index_d = {request_q.vmid[7:0], 1'b0};
        read_kind_d = READ_CONTEXT0;
        state_d = S_READ;
      end

      // The ASID-table entry of asid a sits a * 8 bytes into the table.
      S_ASID_PAGE: begin
        load_guest_table = 1'b1;
        guest_table_d = guest_table_q + {29'd0, request_q.asid[15:9]};
        wc_op_d = WC_PROBE_A;
        state_d = S_CACHE;
      end

      S_READ: begin
        if (rd_grant) begin
          state_d = S_READ_WAIT;
        end
      end

      S_READ_WAIT: begin
        if (rd_done) begin
          if (rd_error) begin
            fault_d = 1'b1;
            code_out_d = FAULT_WALK_READ;
            state_d = S_DONE;
          end else begin
            case (read_kind_q)
              READ_CONTEXT0: begin
                if (!rd_entry[63]) begin
                  fault_d = 1'b1;
                  code_out_d = FAULT_WALK_HOST;
                  state_d = S_DONE;
                end else begin
                  load_host_root = 1'b1;
                  if (request_q.host_only) begin
                    load_host_page = 1'b1;
                    host_page_d = rd_entry[39:0];
                    host_level_d = 2'd3;
                    final_walk_d = 1'b1;
                    state_d = S_HOST_INDEX;
                  end else begin
                    wc_op_d = WC_PROBE_B;
                    code_d = 2'd3;
                    state_d = S_CACHE;
                  end
                end
              end

              READ_CONTEXT1: begin
                if (!rd_entry[63]) begin
                  fault_d = 1'b1;
                  code_out_d = FAULT_WALK_GUEST;
                  state_d = S_DONE;
                end else begin
                  load_guest_table = 1'b1;
                  guest_table_d = rd_entry[35:0];
                  asid_entry_d = 1'b1;
                  state_d = S_ASID_PAGE;
                end
              end

              READ_GUEST: begin
                if (!rd_entry[0]) begin
                  fault_d = 1'b1;
                  code_out_d = FAULT_WALK_GUEST;
                  state_d = S_DONE;
                end else if (asid_entry_q || guest_level_q != 2'd0) begin
                  load_guest_table = 1'b1;
                  // level 3, 2 and 1 entries take codes 1, 2 and 3
                  code_d = asid_entry_q ? 2'd0 : 2'd0 - guest_level_q;
                  guest_level_d = asid_entry_q ? 2'd3 : guest_level_q - 2'd1;
                  asid_entry_d = 1'b0;
                  wc_op_d = no_fill_q ? WC_PROBE_A : WC_FILL_B;
                  state_d = S_CACHE;
                end else begin
                  load_leaf = 1'b1;
                  state_d = S_GUEST_CHECK;
                end
              end

              default: begin
                if (!rd_entry[0]) begin
                  fault_d = 1'b1;
                  code_out_d = FAULT_WALK_HOST;
                  state_d = S_DONE;
                end else begin
                  load_host_page = 1'b1;
                  if (host_level_q != 2'd0) begin
                    host_level_d = host_level_q - 2'd1;
                    state_d = S_HOST_INDEX;
                  end else if (final_walk_q) begin
                    load_host_leaf = 1'b1;
                    state_d = S_HOST_CHECK;
                  end else if (no_fill_q) begin
                    state_d = S_GUEST_INDEX;
                  end else begin
                    wc_op_d = WC_FILL_A;
                    state_d = S_CACHE;
                  end
                end
              end
            endcase
          end
        end
      end

      S_CACHE: begin
        if (wc_grant) begin
          state_d = S_CACHE_WAIT;
        end
      end

      S_CACHE_WAIT: begin
        if (wc_response) begin
          case (wc_op_q)
            WC_PROBE_B: begin
              if (wc_hit) begin
                load_guest_table = 1'b1;
                guest_table_d = wc_data[35:0];
                guest_level_d = 2'd3 - code_q;
                wc_op_d = WC_PROBE_A;
                state_d = S_CACHE;
              end else if (code_q == 2'd0) begin
                load_index = 1'b1;
                index_d = {request_q.vmid[7:0], 1'b1};
                read_kind_d = READ_CONTEXT1;
                state_d = S_READ;
              end else begin
                code_d = code_q - 2'd1;
                state_d = S_CACHE;
              end
            end

            WC_PROBE_A: begin
              load_host_page = 1'b1;
              if (wc_hit) begin
                host_page_d = wc_data;
                state_d = S_GUEST_INDEX;
              end else begin
                host_page_d = host_root_q;
                host_level_d = 2'd3;
                final_walk_d = 1'b0;
                state_d = S_HOST_INDEX;
              end
            end

            WC_FILL_B: begin
              wc_op_d = WC_PROBE_A;
              state_d = S_CACHE;
            end

            default: begin
              state_d = S_GUEST_INDEX;
            end
          endcase
        end
      end

      S_GUEST_INDEX: begin
        load_index = 1'b1;
        index_d = guest_index;
        read_kind_d = READ_GUEST;
        state_d = S_READ;
      end

      S_HOST_INDEX: begin
        load_index = 1'b1;
        index_d = host_index;
        read_kind_d = READ_HOST;
        state_d = S_READ;
      end

      S_GUEST_CHECK: begin
        if ((request_q.access & ~request_q.guest_perms) != 4'd0) begin
          fault_d = 1'b1;
          code_out_d = FAULT_GUEST_PERM;
          state_d = S_DONE;
        end else begin
          load_host_page = 1'b1;
          host_page_d = host_root_q;
          host_level_d = 2'd3;
          final_walk_d = 1'b1;
          state_d = S_HOST_INDEX;
        end
      end

      S_HOST_CHECK: begin
        if ((request_q.access & ~host_perms_q) != 4'd0) begin
          fault_d = 1'b1;
          code_out_d = FAULT_HOST_PERM;
        end
        state_d = S_DONE;
      end

      S_DONE: begin
        if (done_ready) begin
          state_d = S_IDLE;
        end
      end

      default: begin
        state_d = S_IDLE;
      end
    endcase
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      read_kind_q <= READ_CONTEXT0;
      wc_op_q <= WC_PROBE_A;
      code_q <= 2'd0;
      guest_level_q <= 2'd0;
      host_level_q <= 2'd0;
      asid_entry_q <= 1'b0;
      final_walk_q <= 1'b0;
      no_fill_q <= 1'b0;
      fault_q <= 1'b0;
      code_out_q <= 4'd0;
    end else begin
      state_q <= state_d;
      read_kind_q <= read_kind_d;
      wc_op_q <= wc_op_d;
      code_q <= code_d;
      guest_level_q <= guest_level_d;
      host_level_q <= host_level_d;
      asid_entry_q <= asid_entry_d;
      final_walk_q <= final_walk_d;
      fault_q <= fault_d;
      code_out_q <= code_out_d;

      // A walk busy at any moment of an invalidation's clear phase fills nothing.
      if (state_d == S_IDLE) begin
        no_fill_q <= 1'b0;
      end else if (clear_phase) begin
        no_fill_q <= 1'b1;
      end
    end
  end

  // WIDE REGISTERS
  ptw_clock_gate u_gate (
    .clk        (clk),
    .enable     (rst | load_request | load_leaf | load_host_root | load_guest_table
                 | load_host_page | load_index | load_host_leaf),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load_request) begin
      request_q <= start_info;
    end else if (load_leaf) begin
      request_q.gppn <= rd_entry[47:12];
      request_q.guest_perms <= rd_entry[4:1];
      request_q.guest_attr <= rd_entry[8:5];
    end
    if (load_host_root) begin
      host_root_q <= rd_entry[39:0];
    end
    if (load_guest_table) begin
      guest_table_q <= guest_table_d;
    end
    if (load_host_page) begin
      host_page_q <= host_page_d;
    end
    if (load_index) begin
      index_q <= index_d;
    end
    if (load_host_leaf) begin
      host_perms_q <= rd_entry[4:1];
      host_attr_q <= rd_entry[8:5];
    end
  end

  // REQUESTS
  assign rd_request = state_q == S_READ;
  assign rd_req.page = host_page_q;
  assign rd_req.index = index_q;

  assign wc_request = state_q == S_CACHE;
  assign wc_req.op = wc_op_q;
  assign wc_req.code = code_q;
  assign wc_req.vmid = request_q.vmid;
  assign wc_req.asid = request_q.asid;
  assign wc_req.gvpn = request_q.gvpn;
  assign wc_req.gtable = guest_table_q;
  assign wc_req.hpage = host_page_q;

  // COMPLETION
  lk_rsp_t response;

  always_comb begin
    response = '0;
    response.completion = 1'b1;
    response.code = code_out_q;
    if (fault_q) begin
      response.kind = KIND_FAULT;
    end else begin
      response.kind = KIND_HIT;
      response.hppn = host_page_q;
      response.perms = request_q.guest_perms & host_perms_q;
      response.guest_attr = request_q.guest_attr;
      response.host_attr = host_attr_q;
    end
  end

  assign busy = state_q != S_IDLE;
  assign done_valid = state_q == S_DONE;
  assign done_rsp = response;

  // CHECKS
  // Unknown operands mean that the state has not yet seen a reset, so the
  // check skips them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      start_while_busy: assert ($isunknown({start, state_q}) || !(start && state_q != S_IDLE));
    end
  end

endmodule
