// Table SRAM with its MBIST collar
module rse_sram_64x256 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,

  input  logic        fn_ce,
  input  logic        fn_we,
  input  logic [5:0]  fn_addr,
  input  logic [255:0] fn_wdata,
  output logic [255:0] rd_data,

  input  logic        mb_ce,
  input  logic        mb_we,
  input  logic [5:0]  mb_addr,
  input  logic        mb_wbit,
  input  logic        mb_clear,
  input  logic        mb_cmp,
  input  logic        mb_exp,
  input  logic [5:0]  mb_cmp_addr,
  output logic        fail,
  output logic [5:0]  fail_addr
);
endmodule
