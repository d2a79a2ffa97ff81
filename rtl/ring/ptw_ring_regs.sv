// Register ring unit: ring node and register block with their handshake.
module ptw_ring_regs
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // RING
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // CORE SIDE
  input  ptw_events_t events,
  output logic [39:0] ctx_base,
  input  logic        init_done,
  input  logic [7:0]  walk_busy,
  input  logic [3:0]  credits,
  input  logic        link_up
);

  logic        request;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_unmapped;

  ptw_ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_unmapped(response_unmapped),
    .core_in_reset    (rst)
  );

  ptw_register_block u_registers (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .ring_in_reset    (ring_rst),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_unmapped(response_unmapped),
    .events           (events),
    .ctx_base         (ctx_base),
    .init_done        (init_done),
    .walk_busy        (walk_busy),
    .credits          (credits),
    .link_up          (link_up)
  );

endmodule
