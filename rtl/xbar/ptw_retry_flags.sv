// Per-port retry flags with the key of the lost lookup and their age order.
module ptw_retry_flags
  import ptw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [PORTS-1:0]              lost,        // a lookup of the port lost host arbitration
  input  logic [PORTS-1:0][67:0]        lost_key,
  input  logic [PORTS-1:0]              release_flag,
  output logic [PORTS-1:0]              valid,
  output logic [PORTS-1:0]              seq,
  output logic [PORTS-1:0][67:0]        key,
  output logic [PORTS-1:0][PORTS-1:0]   older        // older[p][q]: the flag of p was set before that of q
);

  logic [PORTS-1:0] set;

  // A port holds one flag, so a loser finds it taken and gets a plain retry.
  assign set = lost & ~valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_key
    ptw_stage_reg #(.WIDTH(68)) u_key (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .load   (set[p]),
      .d      (lost_key[p]),
      .q      (key[p])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      seq <= '0;
    end else begin
      valid <= (valid & ~release_flag) | set;
      seq <= seq ^ set;
    end
  end

  // AGE ORDER
  // A new flag is younger than every flag already set; flags set on the same
  // edge are ordered by port number. The relation stays a total order.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (p == q) begin
          older[p][q] <= 1'b0;
        end else if (rst || (set[p] && set[q])) begin
          older[p][q] <= p < q;
        end else if (set[p]) begin
          older[p][q] <= 1'b0;
        end else if (set[q]) begin
          older[p][q] <= 1'b1;
        end
      end
    end
  end

endmodule
