// Weighted cost and residual totals of a die, one candidate a cycle.
// Result words arrive in the order they are written to the result SRAM. Each is
// counted (rows and columns used), weighted with the copy of the weights latched
// for its die's parity, and added to its candidate's die totals. The first run of
// a die overwrites the totals, and lr_valid follows the die's last word.
module rse_lane_cost
  import rse_pkg::*;
(
  input  logic                              clk,
  input  logic                              hold,

  input  logic                              die_enter,
  input  logic                              die_parity,
  input  logic [WEIGHT_W-1:0]               cfg_weight_row,
  input  logic [WEIGHT_W-1:0]               cfg_weight_col,

  input  logic                              drain_valid,
  input  logic [RESULT_W-1:0]               drain_word,
  input  logic [1:0]                        drain_cand,
  input  logic                              drain_parity,
  input  logic                              drain_first,
  input  logic                              drain_done,

  output logic                              lr_valid,
  output logic                              lr_parity,
  output logic [COST_W*NUM_CANDIDATES-1:0]  lr_cost,
  output logic [COUNT_W*NUM_CANDIDATES-1:0] lr_resid
);

  localparam int CAND_W = 2;
  localparam int POP_W = 4;
  localparam int PRODUCT_W = WEIGHT_W + POP_W - 1;

  // Weight copies, one per parity
  logic [1:0][WEIGHT_W-1:0] weight_row;
  logic [1:0][WEIGHT_W-1:0] weight_col;

  always_ff @(posedge clk) begin
    if (die_enter) begin
      weight_row[die_parity] <= cfg_weight_row;
      weight_col[die_parity] <= cfg_weight_col;
    end
  end

  // Spares counted
  logic [POP_W-1:0] rows_count;
  logic [POP_W-1:0] cols_count;

  always_comb begin
    rows_count = '0;
    cols_count = '0;
    for (int i = 0; i < SPARES; i++) begin
      rows_count = rows_count + POP_W'(drain_word[RES_ROWS_LSB+i]);
      cols_count = cols_count + POP_W'(drain_word[RES_COLS_LSB+i]);
    end
  end

  logic                count_valid;
  logic [CAND_W-1:0]   count_cand;
  logic                count_parity;
  logic                count_first;
  logic                count_done;
  logic [POP_W-1:0]    count_rows;
  logic [POP_W-1:0]    count_cols;
  logic [COUNT_W-1:0]  count_resid;
  logic [WEIGHT_W-1:0] count_weight_row;
  logic [WEIGHT_W-1:0] count_weight_col;

  always_ff @(posedge clk) begin
    if (hold)
      count_valid <= 1'b0;
    else
      count_valid <= drain_valid;
  end

  always_ff @(posedge clk) begin
    count_cand <= drain_cand;
    count_parity <= drain_parity;
    count_first <= drain_first;
    count_done <= drain_done;
    count_rows <= rows_count;
    count_cols <= cols_count;
    count_resid <= drain_word[RES_RESID_LSB +: COUNT_W];
    count_weight_row <= weight_row[drain_parity];
    count_weight_col <= weight_col[drain_parity];
  end

  // Weighted, with the candidate's running totals
  // The weights are selected a stage early to keep the mux out of the multiply.
  // The totals are also read a stage early. Words of one candidate are at least
  // NUM_CANDIDATES (two or more) cycles apart, so the previous update has always
  // landed by then. A popcount is at most 8, so each product fits in 11 bits.
  logic [NUM_CANDIDATES-1:0][COST_W-1:0]  die_cost;
  logic [NUM_CANDIDATES-1:0][COUNT_W-1:0] die_resid;
  logic [COST_W-1:0]                      cost_base;
  logic [COUNT_W-1:0]                     resid_base;

  always_comb begin
    cost_base = '0;
    resid_base = '0;
    for (int c = 0; c < NUM_CANDIDATES; c++) begin
      if (!count_first && count_cand == CAND_W'(c)) begin
        cost_base = die_cost[c];
        resid_base = die_resid[c];
      end
    end
  end

  logic                 weigh_valid;
  logic [CAND_W-1:0]    weigh_cand;
  logic                 weigh_parity;
  logic                 weigh_done;
  logic [PRODUCT_W-1:0] weigh_rows;
  logic [PRODUCT_W-1:0] weigh_cols;
  logic [COUNT_W-1:0]   weigh_resid;
  logic [COST_W-1:0]    weigh_cost_base;
  logic [COUNT_W-1:0]   weigh_resid_base;

  always_ff @(posedge clk) begin
    if (hold)
      weigh_valid <= 1'b0;
    else
      weigh_valid <= count_valid;
  end

  always_ff @(posedge clk) begin
    weigh_cand <= count_cand;
    weigh_parity <= count_parity;
    weigh_done <= count_done;
    weigh_rows <= PRODUCT_W'(count_weight_row) * PRODUCT_W'(count_rows);
    weigh_cols <= PRODUCT_W'(count_weight_col) * PRODUCT_W'(count_cols);
    weigh_resid <= count_resid;
    weigh_cost_base <= cost_base;
    weigh_resid_base <= resid_base;
  end

  // Die totals
  logic [COST_W-1:0]  cost_sum;
  logic [COUNT_W-1:0] resid_sum;

  assign cost_sum = weigh_cost_base + COST_W'(weigh_rows) + COST_W'(weigh_cols);
  assign resid_sum = weigh_resid_base + weigh_resid;

  always_ff @(posedge clk) begin
    if (hold) begin
      die_cost <= '0;
      die_resid <= '0;
      lr_valid <= 1'b0;
      lr_parity <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CANDIDATES; c++) begin
        if (weigh_valid && weigh_cand == CAND_W'(c)) begin
          die_cost[c] <= cost_sum;
          die_resid[c] <= resid_sum;
        end
      end
      lr_valid <= weigh_valid && weigh_done;
      if (weigh_valid && weigh_done)
        lr_parity <= weigh_parity;
    end
  end

  assign lr_cost = die_cost;
  assign lr_resid = die_resid;

endmodule
