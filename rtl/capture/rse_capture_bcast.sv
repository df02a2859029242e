// Broadcast read pipeline and output registers
module rse_capture_bcast
  import rse_pkg::*;
(
  input  logic                         clk,
  input  logic                         clear,

  input  logic [BC_W-1:BC_SLOT_LSB]    control,
  input  logic [SLOTS*REC_W-1:0]       read_a,
  input  logic [SLOTS*REC_W-1:0]       read_b,

  output logic [BC_W-1:0]              bcw_word,
  output logic [BC_W-1:0]              bce_word
);

  logic [BC_W-1:BC_SLOT_LSB] control_sample;
  logic [BC_W-1:BC_SLOT_LSB] control_data;
  logic [SLOTS*REC_W-1:0]    records;
  logic [BC_W-1:BC_SLOT_LSB] west_control;
  logic [BC_W-1:BC_SLOT_LSB] east_control;
  logic [SLOTS*REC_W-1:0]    west_records;
  logic [SLOTS*REC_W-1:0]    east_records;

  // Control beside the SRAM access
  always_ff @(posedge clk) begin
    if (clear) begin
      control_sample <= '0;
      control_data <= '0;
    end else begin
      control_sample <= control;
      control_data <= control_sample;
    end
  end

  // Set select
  always_ff @(posedge clk) begin
    records <= control_sample[BC_PARITY] ? read_b : read_a;
  end

  // Output registers
  // The west and east copies are kept apart, which synthesis would otherwise
  // merge, because each one is placed at its own end of the partition.
  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      west_control <= '0;
    end else begin
      west_control <= control_data;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      east_control <= '0;
    end else begin
      east_control <= control_data;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_records <= records;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    east_records <= records;
  end

  assign bcw_word = {west_control, west_records};
  assign bce_word = {east_control, east_records};

endmodule
