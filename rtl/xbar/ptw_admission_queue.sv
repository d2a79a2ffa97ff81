// Two-entry admission queue of one lookup port.
module ptw_admission_queue
  import ptw_lookup_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  queue_entry_t entry,
  input  logic         pop,
  output logic         head_valid,
  output queue_entry_t head
);

  // Entries stay where they are written and a pointer picks the head, so a
  // pop, which is decided late in the admission cycle, moves no data.
  logic [1:0] count_q;
  logic write_q;
  logic read_q;
  queue_entry_t [1:0] slot;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    ptw_stage_reg #(.WIDTH($bits(queue_entry_t))) u_slot (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .load   (push && (write_q == 1'(i))),
      .d      (entry),
      .q      (slot[i])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
      write_q <= write_q ^ push;
      read_q <= read_q ^ pop;
    end
  end

  assign head_valid = count_q != 2'd0;
  assign head = slot[read_q];

  // The port's entry credits keep the queue from overflowing. Unknown
  // operands mean that the state has not yet seen a reset, so the checks skip them.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($isunknown({push, pop, count_q}) || !(push && !pop && (count_q == 2'd2)));
      assert ($isunknown({pop, count_q}) || !(pop && (count_q == 2'd0)));
    end
  end

endmodule
