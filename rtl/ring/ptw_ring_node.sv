// Register ring node in the ring clock domain.
module ptw_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,

  // RING PORTS
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // HANDSHAKE TO THE REGISTER BLOCK
  output logic        request,
  output logic [15:0] request_address,   // held while request is high
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,       // clk domain
  input  logic [31:0] response_data,     // clk domain, held while acknowledge is high
  input  logic        response_unmapped,
  input  logic        core_in_reset      // clk domain
);

  localparam logic [7:0] NODE_ID = 8'h01;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    REQUEST,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  // CROSSINGS FROM THE CORE DOMAIN
  logic acknowledge_sync;
  logic core_reset_sync;

  ptw_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  ptw_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(ring_clk),
    .d  (core_in_reset),
    .q  (core_reset_sync)
  );

  // INPUT PORT REGISTERS
  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // FRAME TRACKING
  logic data_expected;   // the next beat is the data beat of a frame
  logic data_ours;       // and that frame is a request for this node
  logic header_beat;
  logic header_ours;
  logic forward;

  assign header_beat = in_valid & ~data_expected;
  assign header_ours = header_beat & (in_data[31:24] == NODE_ID) & ~in_data[22];
  assign forward = in_valid & ~header_ours & ~data_ours;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_expected <= 1'b0;
      data_ours <= 1'b0;
    end else begin
      data_expected <= header_beat;
      data_ours <= header_ours;
    end
  end

  // REQUEST STATE
  state_t      state;
  logic        write;
  logic [19:0] header_low;   // reserved bits and register address
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [1:0]  status;
  logic        take_header;
  logic        take_data;

  // Requests that arrive while one is open are dropped, since the ring master
  // sends the next request only after the response.
  assign take_header = header_ours & (state == IDLE);
  assign take_data = in_valid & data_ours & (state == IDLE);

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      write <= in_data[23];
      header_low <= in_data[19:0];
    end
    if (take_data) write_data <= in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_data) state <= PENDING;
        end
        // Request rises only once acknowledge of the previous access is low
        PENDING: begin
          if (core_reset_sync) begin
            state <= SEND_HEADER;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_reset_sync || acknowledge_sync) begin
            request <= 1'b0;
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          state <= SEND_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE CAPTURE
  // Read data and status are taken only while the synchronized acknowledge is
  // high, when the register block holds them stable.
  always_ff @(posedge ring_clk) begin
    if (core_reset_sync && (state == PENDING || state == REQUEST)) begin
      read_data <= '0;
      status <= STATUS_CORE_RESET;
    end else if (state == REQUEST && acknowledge_sync) begin
      read_data <= response_data;
      status <= {1'b0, response_unmapped};
    end
  end

  assign request_address = header_low[15:0];
  assign request_write = write;
  assign request_data = write_data;

  // OUTPUT PORT REGISTERS
  logic [31:0] response_header;
  logic [31:0] response_beat;

  assign response_header = {NODE_ID, write, 1'b1, status, header_low};
  assign response_beat = write ? write_data : read_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= in_data;
    end else if (state == SEND_HEADER) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_header;
    end else if (state == SEND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_beat;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
