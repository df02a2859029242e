// Core and AXI clock selection, and the divide-by-2 of the AXI clock.
// The clock path is built from fixed kit cells so that the constraints can
// name their pins. The divider toggles on every core edge and is held low only
// on a stop request from the reset logic, which comes only while both resets
// are asserted. In test mode both clocks are scan_clk.
module rse_clock_wrapper (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic stop_request,
  output logic clk_core,
  output logic axi_clk,
  output logic divider_stopped
);

  logic test_mode_n;
  logic divider_qn;
  logic divider_next;
  logic divider_clk;

  // Mode select
  INVx2_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_core_mux (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_core)
  );

  // Stop request
  always_ff @(posedge clk_core) begin
    divider_stopped <= stop_request;
  end

  // Divider
  // The generated clock is defined on u_div_buf/Y, never on the flop's own
  // output, because the clock tree builder fails on a clock rooted there.
  OR2x2_ASAP7_75t_R u_div_next (
    .A (divider_qn),
    .B (divider_stopped),
    .Y (divider_next)
  );

  DFFHQNx1_ASAP7_75t_R u_div_flop (
    .CLK (clk_core),
    .D   (divider_next),
    .QN  (divider_qn)
  );

  BUFx2_ASAP7_75t_R u_div_buf (
    .A (divider_qn),
    .Y (divider_clk)
  );

  // AXI clock select
  AO22x2_ASAP7_75t_R u_axi_mux (
    .A1 (divider_clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (axi_clk)
  );

endmodule
