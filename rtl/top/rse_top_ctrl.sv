// Slow control between the west end and the partitions, two registers each way
module rse_top_ctrl
  import rse_pkg::*;
(
  input  logic                            clk,

  input  logic                            mbist_en,
  input  logic                            mbist_start,
  input  logic [4:0]                      mbist_sel,
  input  logic [WEIGHT_W-1:0]             weight_row,
  input  logic [WEIGHT_W-1:0]             weight_col,
  input  logic                            link_hold,

  output logic                            part_mbist_en,
  output logic                            part_mbist_start,
  output logic [3:0]                      capture_mbist_sel,
  output logic [NUM_LANES-1:0][1:0]       lane_mbist_sel,
  output logic [NUM_LANES-1:0][WEIGHT_W-1:0] lane_weight_row,
  output logic [NUM_LANES-1:0][WEIGHT_W-1:0] lane_weight_col,
  output logic                            capture_link_hold,

  input  logic                            capture_mbist_done,
  input  logic                            capture_mbist_pass,
  input  logic [8:0]                      capture_mbist_result,
  input  logic [NUM_LANES-1:0]            lane_mbist_done,
  input  logic [NUM_LANES-1:0]            lane_mbist_pass,
  input  logic [NUM_LANES-1:0][8:0]       lane_mbist_result,

  output logic                            done_all,
  output logic                            pass_all,
  output logic [8:0]                      mbist_result
);

  logic                            west_mbist_en;
  logic                            west_mbist_start;
  logic [3:0]                      west_mbist_sel;
  logic [WEIGHT_W-1:0]             west_weight_row;
  logic [WEIGHT_W-1:0]             west_weight_col;
  logic                            west_link_hold;
  logic                            capture_done_near;
  logic                            capture_pass_near;
  logic [8:0]                      capture_result_near;
  logic [NUM_LANES-1:0]            lane_done_near;
  logic [NUM_LANES-1:0]            lane_pass_near;
  logic [NUM_LANES-1:0][6:0]       lane_result_near;

  // West end
  always_ff @(posedge clk) begin
    west_mbist_en <= mbist_en;
    west_mbist_start <= mbist_start;
    west_mbist_sel <= mbist_sel[3:0];
    west_weight_row <= weight_row;
    west_weight_col <= weight_col;
    west_link_hold <= link_hold;
  end

  // Middle, fanning out to every partition
  always_ff @(posedge clk) begin
    part_mbist_en <= west_mbist_en;
    part_mbist_start <= west_mbist_start;
    capture_mbist_sel <= west_mbist_sel;
    capture_link_hold <= west_link_hold;
  end

  // Each lane has its own copy of its selection and weights, so that each copy
  // can stand beside its lane: one register for all four left the east lanes
  // the full length of the strip to cover in one cycle. The copies are kept,
  // since synthesis would otherwise merge registers that load the same value.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_config
    (* keep *) always_ff @(posedge clk) begin
      lane_mbist_sel[lane] <= west_mbist_sel[1:0];
      lane_weight_row[lane] <= west_weight_row;
      lane_weight_col[lane] <= west_weight_col;
    end
  end

  // Return, beside each partition
  always_ff @(posedge clk) begin
    capture_done_near <= capture_mbist_done;
    capture_pass_near <= capture_mbist_pass;
    capture_result_near <= capture_mbist_result;
    lane_done_near <= lane_mbist_done;
    lane_pass_near <= lane_mbist_pass;
  end

  // A lane's addresses are six bits, so only its fail flag and address bits
  // [5:0] are registered; bits [7:6] of its result are constant zero.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_result
    always_ff @(posedge clk) begin
      lane_result_near[lane] <= {lane_mbist_result[lane][8], lane_mbist_result[lane][5:0]};
    end
  end

  // Return, at the west end
  // The selection uses the current MBIST_SEL, so the result is stale for the
  // few cycles that a new selection takes to go round.
  always_ff @(posedge clk) begin
    done_all <= capture_done_near & (&lane_done_near);
    pass_all <= capture_pass_near & (&lane_pass_near);
    if (mbist_sel[4]) begin
      mbist_result <= {lane_result_near[mbist_sel[3:2]][6], 2'b00, lane_result_near[mbist_sel[3:2]][5:0]};
    end else begin
      mbist_result <= capture_result_near;
    end
  end

endmodule
