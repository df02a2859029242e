// Coverage and run accumulation of one candidate.
// Every slot's row and column are compared with the candidate's eight spare rows
// and columns (hit stage), folded into a covered flag per slot and a used mask per
// spare (coverage stage), and summed over the run into a residual count and the
// rows and columns used. run_word is the run's result while its last row is in
// the accumulation stage.
module rse_lane_score
  import rse_pkg::*;
(
  input  logic                         clk,
  input  logic [TAB_USED_W-1:0]        spares,
  input  logic [SLOTS-1:0][ROW_W-1:0]  rec_row,
  input  logic [SLOTS-1:0][COL_W-1:0]  rec_col,
  input  logic [SLOTS-1:0]             s1_slot_ok,
  input  logic [SLOTS-1:0]             s2_slot_valid,
  input  logic                         s2_start,
  input  logic                         s3_start,
  output logic [RESULT_W-1:0]          run_word
);

  localparam int INC_W = 4;

  // Spare fields
  logic [SPARES-1:0][ROW_W-1:0] spare_row;
  logic [SPARES-1:0][COL_W-1:0] spare_col;
  logic [SPARES-1:0]            row_valid;
  logic [SPARES-1:0]            col_valid;

  always_comb begin
    for (int i = 0; i < SPARES; i++) begin
      spare_row[i] = spares[TAB_ROW_LSB+ROW_W*i +: ROW_W];
      spare_col[i] = spares[TAB_COL_LSB+COL_W*i +: COL_W];
    end
  end

  assign row_valid = spares[TAB_ROW_VALID_LSB +: SPARES];
  assign col_valid = spares[TAB_COL_VALID_LSB +: SPARES];

  // Hit stage
  logic [SLOTS-1:0][SPARES-1:0] row_eq;
  logic [SLOTS-1:0][SPARES-1:0] col_eq;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar i = 0; i < SPARES; i++) begin : g_spare
      always_ff @(posedge clk) begin
        row_eq[s][i] <= row_valid[i] && rec_row[s] == spare_row[i];
        col_eq[s][i] <= col_valid[i] && rec_col[s] == spare_col[i];
      end
    end
  end

  // Coverage stage
  logic [SLOTS-1:0]  covered;
  logic [SPARES-1:0] row_mark;
  logic [SPARES-1:0] col_mark;
  logic [SPARES-1:0] row_hit;
  logic [SPARES-1:0] col_hit;

  always_comb begin
    row_hit = '0;
    col_hit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s1_slot_ok[s]) begin
        row_hit = row_hit | row_eq[s];
        col_hit = col_hit | col_eq[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      covered[s] <= s1_slot_ok[s] && (row_eq[s] != '0 || col_eq[s] != '0);
    end
    row_mark <= row_hit;
    col_mark <= col_hit;
  end

  // Residual slots and spares used
  logic [SLOTS-1:0]  residual;
  logic [INC_W-1:0]  residual_count;
  logic [INC_W-1:0]  resid_inc;
  logic [SPARES-1:0] rows_used;
  logic [SPARES-1:0] cols_used;

  assign residual = s2_slot_valid & ~covered;

  always_comb begin
    residual_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      residual_count = residual_count + INC_W'(residual[s]);
    end
  end

  always_ff @(posedge clk) begin
    resid_inc <= residual_count;
    if (s2_start) begin
      rows_used <= row_mark;
      cols_used <= col_mark;
    end else begin
      rows_used <= rows_used | row_mark;
      cols_used <= cols_used | col_mark;
    end
  end

  // Run residual count
  logic [COUNT_W-1:0] resid_run;
  logic [COUNT_W-1:0] resid_next;

  assign resid_next = (s3_start ? '0 : resid_run) + COUNT_W'(resid_inc);

  always_ff @(posedge clk) begin
    resid_run <= resid_next;
  end

  assign run_word = {resid_next, rows_used, cols_used};

endmodule
