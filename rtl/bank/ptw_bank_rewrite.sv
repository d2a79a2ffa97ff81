// Read-modify-write of one set for installs and invalidations.
module ptw_bank_rewrite
  import ptw_pkg::*;
  import ptw_lookup_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     start,          // the admitted maintenance read enters the input register
  input  rewrite_op_t              request,
  input  logic                     read_done,      // a maintenance read is on the macro outputs
  input  logic [WAYS-1:0]          kill,
  input  logic [WAYS-1:0]          valid,
  input  logic [WAYS/2-1:0][255:0] rdata,
  input  logic                     write_slot,     // the coming edge loads a guest slot's access
  input  desc_t                    desc,           // held on the maintenance bus until done
  output logic [5:0]               set,
  output logic [1:0]               scope,
  output logic [8:0]               tag,
  output logic [15:0]              vmid,
  output logic [15:0]              asid,
  output logic                     access,         // the coming guest slot belongs to the rewrite
  output logic                     write,          // as a write; otherwise the set is read again
  output logic [WAYS/2-1:0]        write_enable,
  output logic [255:0]             write_data,
  output logic                     reserve,
  output logic                     done
);

  localparam int MACROS = WAYS / 2;

  rewrite_op_t operation;

  ptw_stage_reg #(.WIDTH($bits(rewrite_op_t))) u_operation (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (start),
    .d      (request),
    .q      (operation)
  );

  assign set = operation.set;
  assign scope = operation.scope;
  assign tag = operation.tag;
  assign vmid = operation.vmid;
  assign asid = operation.asid;

  // ROWS TO REWRITE
  // The macros share one write-data bus, so every row that keeps one of its
  // two descriptors is written in a slot of its own, and rows that become all
  // zero are written together. Only one kept descriptor is held; when an
  // invalidation leaves more such rows, the set is read again after the write.
  logic install;
  logic [MACROS-1:0] change;
  logic [MACROS-1:0] to_zero;
  logic [MACROS-1:0] keep_low;
  logic [MACROS-1:0] partial;
  logic [MACROS-1:0] first;
  logic [127:0] kept;
  logic first_keeps_low;
  logic seen;

  assign install = operation.install;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      if (install) begin
        change[m] = operation.way[3:1] == 3'(m);
        to_zero[m] = 1'b0;
        keep_low[m] = operation.way[0];
      end else begin
        change[m] = kill[2*m] | kill[2*m+1];
        to_zero[m] = (kill[2*m] | ~valid[2*m]) & (kill[2*m+1] | ~valid[2*m+1]);
        keep_low[m] = kill[2*m+1];
      end
    end
  end

  assign partial = change & ~to_zero;

  always_comb begin
    seen = 1'b0;
    kept = '0;
    first_keeps_low = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      first[m] = partial[m] & ~seen;
      seen = seen | partial[m];
      kept |= {128{first[m]}} & (keep_low[m] ? rdata[m][127:0] : rdata[m][255:128]);
      first_keeps_low |= first[m] & keep_low[m];
    end
  end

  // HOLD REGISTER, LOADED ONLY FOR MAINTENANCE
  logic [127:0] hold;

  ptw_stage_reg #(.WIDTH(128)) u_hold (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .load   (read_done),
    .d      (kept),
    .q      (hold)
  );

  // WRITE ORDER: ZERO ROWS, THE HELD ROW, THEN A NEW READ
  logic [MACROS-1:0] zero_q;
  logic [MACROS-1:0] target_q;
  logic keep_low_q;
  logic more_q;
  logic reread_q;
  logic [127:0] new_half;

  assign reserve = (|zero_q) | (|target_q) | reread_q;
  assign access = write_slot && reserve;
  assign write = (|zero_q) | (|target_q);
  assign write_enable = (|zero_q) ? zero_q : target_q;
  assign new_half = install ? desc : '0;

  always_comb begin
    if (|zero_q) begin
      write_data = '0;
    end else if (keep_low_q) begin
      write_data = {new_half, hold};
    end else begin
      write_data = {hold, new_half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_q <= '0;
      target_q <= '0;
      keep_low_q <= 1'b0;
      more_q <= 1'b0;
      reread_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (read_done) begin
        zero_q <= change & to_zero;
        target_q <= first;
        keep_low_q <= first_keeps_low;
        more_q <= |(partial & ~first);
        done <= ~|change;
      end else if (access && (|zero_q)) begin
        zero_q <= '0;
        done <= ~|target_q;
      end else if (access && (|target_q)) begin
        target_q <= '0;
        reread_q <= more_q;
        done <= !more_q;
      end else if (access) begin
        reread_q <= 1'b0;
      end
    end
  end

endmodule
