// Result SRAM with its MBIST collar
module rse_sram_64x28 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en,

  input  logic        fn_ce,
  input  logic        fn_we,
  input  logic [5:0]  fn_addr,
  input  logic [27:0] fn_wdata,
  output logic [27:0] rd_data,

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

  logic             ram_ce;
  logic             ram_we;
  logic [5:0]       ram_addr;
  logic [27:0]      ram_wdata;

  rse_mbist_collar #(
    .WIDTH(28),
    .AW(6)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .fn_ce       (fn_ce),
    .fn_we       (fn_we),
    .fn_addr     (fn_addr),
    .fn_wdata    (fn_wdata),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (fail),
    .fail_addr   (fail_addr),
    .ram_ce      (ram_ce),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (rd_data)
  );

  fakeram7_64x28 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rd_data)
  );

endmodule
