// Run table of one capture set
module rse_capture_run_table
  import rse_pkg::*;
(
  input  logic                    clk,
  input  logic                    clear,

  input  logic                    write,
  input  logic                    restart,
  input  logic                    keep,
  input  logic                    open,
  input  logic [3:0]              bank,
  input  logic [10:0]             first,
  input  logic [11:0]             count,
  input  logic [1:0]              error,

  output logic [NUM_BANKS-1:0]    mask,
  output logic [1:0]              flags,
  output logic [11*NUM_BANKS-1:0] firsts,
  output logic [12*NUM_BANKS-1:0] counts
);

  logic [NUM_BANKS-1:0] present;

  // A run that opens after the limit keeps no record and stays absent
  assign present = (keep && (count != 12'd0)) ? NUM_BANKS'(1) << bank : '0;

  // Die summary
  always_ff @(posedge clk) begin
    if (clear) begin
      mask <= '0;
      flags <= '0;
    end else if (write) begin
      mask <= (restart ? '0 : mask) | present;
      flags <= (restart ? 2'b00 : flags) | error;
    end
  end

  // Bank entries
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (write && keep && (bank == 4'(b))) begin
        counts[12*b +: 12] <= count;
        if (open) begin
          firsts[11*b +: 11] <= first;
        end
      end
    end
  end

endmodule
