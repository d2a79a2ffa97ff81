`timescale 1ns / 1ps

module ptw_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);
  import ptw_tb_pkg::*;

  localparam int IDLE = 0;
  localparam int HEADER = 1;
  localparam int DATA = 2;
  localparam int WAIT = 3;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    longint edge_seen;  // ring edge at which the header was sampled
  } frame_t;

  frame_t frames[$];
  int state;
  ring_req_t current;
  longint sent_edge;
  bit have_header;
  logic [31:0] header_beat;
  longint header_edge;
  int low_edges;
  int high_edges;  // edges with ring_rst_n sampled high since the last ring reset

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    state = IDLE;
    have_header = 0;
    low_edges = 0;
    high_edges = 0;
    ring_armed = 0;
  end

  function automatic void finish(int status, logic [31:0] data, bit lost, int latency);
    ring_rsp_t r;
    r.status = status;
    r.data = data;
    r.lost = lost;
    r.latency = latency;
    ring_rsp_q.push_back(r);
    state = IDLE;
  endfunction

  always @(posedge ring_clk) begin
    longint E;
    frame_t f;
    bit in_reset;
    E = ring_cycle;
    in_reset = !ring_rst_n;
    if (in_reset) high_edges = 0;
    else if (high_edges < 8) high_edges++;

    // RESET
    if (in_reset) begin
      low_edges++;
      if (low_edges >= 3) ring_armed = 1;
      if (state != IDLE) finish(-1, '0, 1, 0);
      have_header = 0;
      frames.delete();
    end else low_edges = 0;

    // FRAMES ON ring_out
    if (ring_armed && ring_rst_n && low_edges == 0) begin
      if (ring_out_valid) begin
        if (!have_header) begin
          header_beat = ring_out_data;
          header_edge = E;
          have_header = 1;
        end else begin
          f.header = header_beat;
          f.data = ring_out_data;
          f.edge_seen = header_edge;
          frames.push_back(f);
          have_header = 0;
        end
      end else if (have_header) begin
        if (!ring_frames_free) fail($sformatf("ring_out frame of one beat: %h", header_beat));
        have_header = 0;
      end
    end

    // REQUESTS
    if (!in_reset) begin
      case (state)
        HEADER: state = DATA;
        DATA: state = WAIT;
        WAIT: begin
          if (frames.size() > 0) begin
            f = frames.pop_front();
            if (current.forward) begin
              if (f.header != current.header || f.data != current.data || f.edge_seen != sent_edge + 3)
                fail($sformatf("forwarded frame %h %h at ring edge %0d, expected %h %h at %0d", f.header, f.data,
                               f.edge_seen, current.header, current.data, sent_edge + 3));
              finish(0, f.data, 0, int'(f.edge_seen - sent_edge));
            end else begin
              if (f.header[31:24] != NODE_ID || f.header[23] != current.header[23] || !f.header[22] ||
                  f.header[19:16] != 0 || f.header[15:0] != current.header[15:0])
                fail($sformatf("ring response header %h for request %h", f.header, current.header));
              // A write's response echoes its data whatever the status; a read answered
              // with status 1 or 2 carries zero.
              if (current.header[23] && f.data != current.data)
                fail($sformatf("write response carries %h, not the write data %h", f.data, current.data));
              if (!current.header[23] && f.header[21:20] != 0 && f.data != 0)
                fail($sformatf("status %0d read response carries data %h", f.header[21:20], f.data));
              if (f.edge_seen - sent_edge > 19)
                fail($sformatf("ring response %h sampled %0d ring cycles after the header was sent", f.header,
                               f.edge_seen - sent_edge));
              finish(int'(f.header[21:20]), f.data, 0, int'(f.edge_seen - sent_edge));
            end
          end else if (E - sent_edge > ring_timeout) begin
            fail($sformatf("no ring response to %h", current.header));
            finish(-1, '0, 1, 0);
          end
        end
        default: ;
      endcase
      if (state == IDLE && frames.size() > 0) begin
        if (!ring_frames_free) fail($sformatf("unexpected ring_out frame %h %h", frames[0].header, frames[0].data));
        frames.delete();
      end
      // Beats sampled at the first two edges after the reset are lost, so the header goes out on the second
      if (state == IDLE && ring_q.size() > 0 && ring_armed && high_edges >= 2) begin
        current = ring_q.pop_front();
        state = HEADER;
        sent_edge = E;
      end
    end
    ring_busy = state != IDLE || ring_q.size() > 0;

    // DRIVE
    if (state == HEADER) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= current.header;
    end else if (state == DATA) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= current.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 32'(rnd64(STREAM_RING));
    end
  end

endmodule
