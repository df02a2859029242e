// March C- controller shared by all collars of a partition
module rse_mbist_ctrl #(
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mbist_en,
  input  logic          mbist_start,
  output logic          mbist_done,

  output logic          mb_ce,
  output logic          mb_we,
  output logic [AW-1:0] mb_addr,
  output logic          mb_wbit,
  output logic          mb_clear,
  output logic          mb_cmp,
  output logic          mb_exp,
  output logic [AW-1:0] mb_cmp_addr
);
endmodule
