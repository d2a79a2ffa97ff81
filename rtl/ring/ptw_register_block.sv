// Configuration, status and counter registers in the core clock domain.
module ptw_register_block
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // HANDSHAKE FROM THE RING NODE
  input  logic        request,           // ring_clk domain
  input  logic [15:0] request_address,   // ring_clk domain, held while request is high
  input  logic        request_write,
  input  logic [31:0] request_data,
  input  logic        ring_in_reset,     // ring_clk domain
  output logic        acknowledge,
  output logic [31:0] response_data,     // held while acknowledge is high
  output logic        response_unmapped,

  // CORE SIDE
  input  ptw_events_t events,
  output logic [39:0] ctx_base,
  input  logic        init_done,
  input  logic [7:0]  walk_busy,
  input  logic [3:0]  credits,
  input  logic        link_up
);

  localparam logic [31:0] BLOCK_ID = 32'h5054_5701;
  localparam int PORT_COUNTERS = 7;
  localparam int COUNTERS = 12;

  function automatic logic [3:0] population(input logic [PORTS-1:0] bits);
    population = '0;
    for (int bit_index = 0; bit_index < PORTS; bit_index++) begin
      population = population + {3'b000, bits[bit_index]};
    end
  endfunction

  // CROSSINGS FROM THE RING DOMAIN
  logic request_sync;
  logic ring_reset_sync;

  ptw_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  ptw_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk(clk),
    .d  (ring_in_reset),
    .q  (ring_reset_sync)
  );

  // HANDSHAKE
  // A new access starts only after request has been seen low, so a request
  // that was abandoned during a core reset is never served after it.
  logic armed;
  logic start;
  logic access;

  assign start = armed & request_sync & ~ring_reset_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) armed <= 1'b0;
      else if (!request_sync) armed <= 1'b1;
      access <= start;
      if (access) acknowledge <= 1'b1;
      else if (!request_sync || ring_reset_sync) acknowledge <= 1'b0;
    end
  end

  // ACCESS CAPTURE
  logic [15:0] address;
  logic        write;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (start) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_data;
    end
  end

  // STATUS INPUTS
  logic       init_done_q;
  logic [7:0] walk_busy_q;
  logic [3:0] credits_q;
  logic       link_up_q;

  always_ff @(posedge clk) begin
    init_done_q <= init_done;
    walk_busy_q <= walk_busy;
    credits_q <= credits;
    link_up_q <= link_up;
  end

  // EVENT COUNTS
  // Events are registered on arrival and counted in a second stage, so the
  // counter adders start from flops next to them.
  ptw_events_t events_q;
  logic [PORT_COUNTERS-1:0][PORTS-1:0] port_events;
  logic [PORT_COUNTERS-1:0][3:0] port_count;
  logic [COUNTERS-1:0][3:0] increment;

  always_ff @(posedge clk) begin
    events_q <= events;
  end

  assign port_events[0] = events_q.accepted;
  assign port_events[1] = events_q.hit;
  assign port_events[2] = events_q.fault;
  assign port_events[3] = events_q.walk_started;
  assign port_events[4] = events_q.retry_host;
  assign port_events[5] = events_q.retry_walk;
  assign port_events[6] = events_q.walk_done;

  for (genvar index = 0; index < PORT_COUNTERS; index++) begin : g_population
    always_ff @(posedge clk) begin
      port_count[index] <= population(port_events[index]);
    end
    assign increment[index] = port_count[index];
  end

  assign increment[7] = {3'b000, events_q.walk_cache_hit};
  assign increment[8] = {3'b000, events_q.read_sent};
  assign increment[9] = {3'b000, events_q.stale_beat};
  assign increment[10] = {3'b000, events_q.maint_done};
  assign increment[11] = {3'b000, events_q.maint_refused};

  // WRITE DECODE
  logic write_ctx_low;
  logic write_ctx_high;
  logic write_counter;

  assign write_ctx_low = access & write & (address == 16'h0001);
  assign write_ctx_high = access & write & (address == 16'h0002);
  assign write_counter = access & write & (address[15:4] == 12'h001);

  // CONTEXT TABLE BASE
  logic        ctx_low_clk;
  logic        ctx_high_clk;
  logic [31:0] ctx_low;
  logic [7:0]  ctx_high;

  ptw_clock_gate u_ctx_low_gate (
    .clk        (clk),
    .enable     (rst | write_ctx_low),
    .test_enable(scan_en),
    .gated_clk  (ctx_low_clk)
  );

  ptw_clock_gate u_ctx_high_gate (
    .clk        (clk),
    .enable     (rst | write_ctx_high),
    .test_enable(scan_en),
    .gated_clk  (ctx_high_clk)
  );

  always_ff @(posedge ctx_low_clk) begin
    if (rst) ctx_low <= '0;
    else ctx_low <= write_data;
  end

  always_ff @(posedge ctx_high_clk) begin
    if (rst) ctx_high <= '0;
    else ctx_high <= write_data[7:0];
  end

  assign ctx_base = {ctx_high, ctx_low};

  // COUNTERS
  logic [COUNTERS-1:0][31:0] counter_value;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] count;

    assign clear = write_counter & (address[3:0] == 4'(index));

    ptw_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | clear | (increment[index] != 4'd0)),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || clear) count <= '0;
      else count <= count + 32'(increment[index]);
    end

    assign counter_value[index] = count;
  end

  // READ MUX
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (address)
      16'h0000: read_value = BLOCK_ID;
      16'h0001: read_value = ctx_low;
      16'h0002: read_value = {24'h0, ctx_high};
      16'h0003: read_value = {11'h0, link_up_q, credits_q, walk_busy_q, 7'h0, init_done_q};
      default: mapped = 1'b0;
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (address == 16'h0010 + 16'(index)) begin
        read_value = counter_value[index];
        mapped = 1'b1;
      end
    end
  end

  // HELD RESPONSE
  // No reset, and no edge during reset: the ring node reads it only while it
  // sees acknowledge high, which can outlast the start of a core reset by two
  // ring_clk cycles, so the word must hold its value through the reset.
  logic response_clk;

  ptw_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
    response_unmapped <= ~mapped;
  end

endmodule
