module rse_capture
  import rse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [CAPTURE_CHAINS-1:0] scan_in,
  output logic [CAPTURE_CHAINS-1:0] scan_out,

  input  logic                      mbist_en,
  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic                      mbist_pass,
  input  logic [3:0]                mbist_sel,
  output logic [8:0]                mbist_result,

  input  logic                      fail_valid,
  output logic                      fail_ready,
  input  logic                      fail_last,
  input  logic [SLOTS*REC_W-1:0]    fail_data,
  input  logic                      link_hold,

  output logic                      cap_ready,
  output logic [NUM_BANKS-1:0]      cap_mask,
  output logic [1:0]                cap_err,
  input  logic                      sched_start,

  output logic [BC_W-1:0]           bcw_word,
  output logic [BC_W-1:0]           bce_word
);
endmodule
