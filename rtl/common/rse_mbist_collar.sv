// MBIST collar of one SRAM macro. A 2:1 mux in front of the macro's input
// registers gives the SRAM to the controller while mbist_en is high, so no gate
// stands between a register and a macro pin. The comparator watches the macro's
// own read data beside the functional path and keeps a sticky fail flag with the
// first failing address, which only reset and mb_clear clear.
module rse_mbist_collar #(
  parameter int WIDTH = 64,
  parameter int AW = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mbist_en,

  input  logic             fn_ce,
  input  logic             fn_we,
  input  logic [AW-1:0]    fn_addr,
  input  logic [WIDTH-1:0] fn_wdata,

  input  logic             mb_ce,
  input  logic             mb_we,
  input  logic [AW-1:0]    mb_addr,
  input  logic             mb_wbit,
  input  logic             mb_clear,
  input  logic             mb_cmp,
  input  logic             mb_exp,
  input  logic [AW-1:0]    mb_cmp_addr,
  output logic             fail,
  output logic [AW-1:0]    fail_addr,

  output logic             ram_ce,
  output logic             ram_we,
  output logic [AW-1:0]    ram_addr,
  output logic [WIDTH-1:0] ram_wdata,
  input  logic [WIDTH-1:0] ram_rdata
);

  logic all_ones;
  logic any_one;
  logic mismatch;

  // Macro input registers
  // They carry no reset: the partition and the controller hold their enables low
  // throughout reset, so both are flushed on its first edge.
  always_ff @(posedge clk) begin
    if (mbist_en) begin
      ram_ce <= mb_ce;
      ram_we <= mb_we;
      ram_addr <= mb_addr;
      ram_wdata <= {WIDTH{mb_wbit}};
    end else begin
      ram_ce <= fn_ce;
      ram_we <= fn_we;
      ram_addr <= fn_addr;
      ram_wdata <= fn_wdata;
    end
  end

  // Read data check
  // The background is solid, so comparing with WIDTH copies of mb_exp reduces to
  // an AND and an OR tree, which keeps mb_exp off the 256-bit fanout.
  assign all_ones = &ram_rdata;
  assign any_one = |ram_rdata;
  assign mismatch = mb_cmp & (mb_exp ? ~all_ones : any_one);

  // Sticky result
  always_ff @(posedge clk) begin
    if (!rst_n || mb_clear) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= mb_cmp_addr;
    end
  end

endmodule
