// Broadcast and table-write station of one lane, in the lane's vertical channel
module rse_top_station
  import rse_pkg::*;
#(
  parameter bit OUTER = 1'b0
) (
  input  logic                 clk,

  input  logic [BC_W-1:0]      bc_in,
  output logic [BC_W-1:0]      bc_word,

  input  logic [TW_THRU_W-1:0] tw_in,
  output logic [TW_W-1:0]      tw_word,
  output logic [TW_THRU_W-1:0] tw_thru
);

  logic [TW_THRU_W-1:0] tw_held;

  // The stations need no reset. The capture and the loader hold their valid
  // bits low in reset, and the lanes leave reset after the stations have
  // copied them.
  always_ff @(posedge clk) begin
    bc_word <= bc_in;
    tw_held <= tw_in;
  end

  // A pair's two lanes share one word stream, told apart by the outer bit
  assign tw_word = {tw_held[TW_VALID] & (tw_held[TW_OUTER] == OUTER), tw_held[TW_VALID-1:0]};
  assign tw_thru = tw_held;

endmodule
