module rse_lane
  import rse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [LANE_CHAINS-1:0]            scan_in,
  output logic [LANE_CHAINS-1:0]            scan_out,

  input  logic                              mbist_en,
  input  logic                              mbist_start,
  output logic                              mbist_done,
  output logic                              mbist_pass,
  input  logic [1:0]                        mbist_sel,
  output logic [8:0]                        mbist_result,

  input  logic [BC_W-1:0]                   bc_word,
  input  logic [BC_W-1:0]                   bc_thru_in,
  output logic [BC_W-1:0]                   bc_thru_out,

  input  logic [TW_W-1:0]                   tw_word,
  input  logic [TW_THRU_W-1:0]              tw_thru_in,
  output logic [TW_THRU_W-1:0]              tw_thru_out,

  input  logic [WEIGHT_W-1:0]               cfg_weight_row,
  input  logic [WEIGHT_W-1:0]               cfg_weight_col,

  output logic                              lr_valid,
  output logic                              lr_parity,
  output logic [COST_W*NUM_CANDIDATES-1:0]  lr_cost,
  output logic [COUNT_W*NUM_CANDIDATES-1:0] lr_resid,

  input  logic                              rr_valid,
  input  logic                              rr_parity,
  input  logic [5:0]                        rr_addr,
  output logic [RESULT_W-1:0]               rr_data
);
endmodule
