module rse_top
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   s_axi_aresetn,

  output logic                   s_axi_aclk,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  input  logic                   fail_valid,
  output logic                   fail_ready,
  input  logic                   fail_last,
  input  logic [SLOTS*REC_W-1:0] fail_data,

  input  logic                   cand_valid,
  output logic                   cand_ready,
  input  logic                   cand_last,
  input  logic [TABLE_W-1:0]     cand_data,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic                   res_last,
  output logic [63:0]            res_data,

  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [CHAINS-1:0]      scan_in,
  output logic [CHAINS-1:0]      scan_out
);
endmodule
