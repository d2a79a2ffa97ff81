// Slot phase shared by every bank, crossbar and port.
module ptw_slot_phase (
  input  logic clk,
  input  logic rst,
  output logic phase        // high in cycles that end on a guest-slot edge
);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

endmodule
