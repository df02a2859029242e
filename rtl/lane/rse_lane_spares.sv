// Shadow and active spare sets, one table word per candidate
module rse_lane_spares
  import rse_pkg::*;
(
  input  logic                                      clk,
  input  logic [TAB_USED_W-1:0]                     table_rdata0,
  input  logic [TAB_USED_W-1:0]                     table_rdata1,
  input  logic [NUM_CANDIDATES-1:0]                 shadow_load,
  input  logic                                      shadow_select,
  input  logic                                      copy,
  output logic [NUM_CANDIDATES-1:0][TAB_USED_W-1:0] active
);

  logic [TAB_USED_W-1:0]                     table_word;
  logic [NUM_CANDIDATES-1:0][TAB_USED_W-1:0] shadow;

  assign table_word = shadow_select ? table_rdata1 : table_rdata0;

  // A word can land in the shadow on the same edge that copies the shadow into
  // active, so active takes the old shadow word and the shadow the new one.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CANDIDATES; c++) begin
      if (shadow_load[c])
        shadow[c] <= table_word;
      if (copy)
        active[c] <= shadow[c];
    end
  end

endmodule
