// Remap lane: scores NUM_CANDIDATES candidate repairs against the broadcast rows.
// Every row is compared with the active spare set of its bank, which the shadow
// set refills from the table SRAMs ahead of each run. At the end of a run the lane
// writes one result word per candidate and adds the run's weighted cost, and after
// the die's last result word it reports the die's costs and residual totals.
module rse_lane
  import rse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [LANE_CHAINS-1:0]            scan_in,
  output logic [LANE_CHAINS-1:0]            scan_out,

  input  logic                              mbist_en,
  input  logic                              mbist_start,
  output logic                              mbist_done,
  output logic                              mbist_pass,
  input  logic [1:0]                        mbist_sel,
  output logic [8:0]                        mbist_result,

  input  logic [BC_W-1:0]                   bc_word,
  input  logic [BC_W-1:0]                   bc_thru_in,
  output logic [BC_W-1:0]                   bc_thru_out,

  input  logic [TW_W-1:0]                   tw_word,
  input  logic [TW_THRU_W-1:0]              tw_thru_in,
  output logic [TW_THRU_W-1:0]              tw_thru_out,

  input  logic [WEIGHT_W-1:0]               cfg_weight_row,
  input  logic [WEIGHT_W-1:0]               cfg_weight_col,

  output logic                              lr_valid,
  output logic                              lr_parity,
  output logic [COST_W*NUM_CANDIDATES-1:0]  lr_cost,
  output logic [COUNT_W*NUM_CANDIDATES-1:0] lr_resid,

  input  logic                              rr_valid,
  input  logic                              rr_parity,
  input  logic [5:0]                        rr_addr,
  output logic [RESULT_W-1:0]               rr_data
);

  localparam int ADDR_W = 6;
  localparam int BANK_W = 4;

  // Feedthroughs and scan
  assign bc_thru_out = bc_thru_in;
  assign tw_thru_out = tw_thru_in;

  // The chains are stitched at layout, so the ports stay unconnected here.
  assign scan_out = '0;

  // Reset and hold
  logic rst_n_q;
  logic mbist_q;
  logic hold;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      mbist_q <= 1'b0;
    else
      mbist_q <= mbist_en;
  end

  assign hold = !rst_n_q || mbist_q;

  // Lane input register
  logic [SLOTS-1:0][BANK_W-1:0] rec_bank;
  logic [SLOTS-1:0][ROW_W-1:0]  rec_row;
  logic [SLOTS-1:0][COL_W-1:0]  rec_col;
  logic [SLOTS-1:0]             in_slot_valid;
  logic [BANK_W-1:0]            in_bank;
  logic                         in_valid;
  logic                         in_bank_first;
  logic                         in_bank_last;
  logic                         in_die_first;
  logic                         in_die_last;
  logic                         in_parity;
  logic                         in_pf_valid;
  logic [BANK_W-1:0]            in_pf_bank;
  logic                         in_pf_parity;

  always_ff @(posedge clk) begin
    if (hold) begin
      in_valid <= 1'b0;
      in_pf_valid <= 1'b0;
    end else begin
      in_valid <= bc_word[BC_VALID];
      in_pf_valid <= bc_word[BC_PF_VALID];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      rec_bank[s] <= bc_word[REC_W*s+REC_BANK_LSB +: BANK_W];
      rec_row[s] <= bc_word[REC_W*s+REC_ROW_LSB +: ROW_W];
      rec_col[s] <= bc_word[REC_W*s+REC_COL_LSB +: COL_W];
    end
    in_slot_valid <= bc_word[BC_SLOT_LSB +: SLOTS];
    in_bank <= bc_word[BC_BANK_LSB +: BANK_W];
    in_bank_first <= bc_word[BC_BANK_FIRST];
    in_bank_last <= bc_word[BC_BANK_LAST];
    in_die_first <= bc_word[BC_DIE_FIRST];
    in_die_last <= bc_word[BC_DIE_LAST];
    in_parity <= bc_word[BC_PARITY];
    in_pf_bank <= bc_word[BC_PF_BANK_LSB +: BANK_W];
    in_pf_parity <= bc_word[BC_PF_PARITY];
  end

  // Run start at the port
  // The active copy and the weight latch act on the edge at which the row enters
  // the input register, so both are decoded from the port rather than the register.
  logic run_enter;
  logic die_enter;

  assign run_enter = bc_word[BC_VALID] && bc_word[BC_BANK_FIRST];
  assign die_enter = bc_word[BC_VALID] && bc_word[BC_DIE_FIRST];

  // Hit stage controls
  logic [SLOTS-1:0]  s1_slot_ok;
  logic [SLOTS-1:0]  s1_slot_valid;
  logic              s1_start;
  logic              s1_end;
  logic              s1_die_first;
  logic              s1_die_last;
  logic              s1_parity;
  logic [BANK_W-1:0] s1_bank;

  always_ff @(posedge clk) begin
    if (hold) begin
      s1_start <= 1'b0;
      s1_end <= 1'b0;
    end else begin
      s1_start <= in_valid && in_bank_first;
      s1_end <= in_valid && in_bank_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      s1_slot_ok[s] <= in_valid && in_slot_valid[s] && rec_bank[s] == in_bank;
      s1_slot_valid[s] <= in_valid && in_slot_valid[s];
    end
    s1_die_first <= in_die_first;
    s1_die_last <= in_die_last;
    s1_parity <= in_parity;
    s1_bank <= in_bank;
  end

  // Coverage stage controls
  logic [SLOTS-1:0]  s2_slot_valid;
  logic              s2_start;
  logic              s2_end;
  logic              s2_die_first;
  logic              s2_die_last;
  logic              s2_parity;
  logic [BANK_W-1:0] s2_bank;

  always_ff @(posedge clk) begin
    if (hold) begin
      s2_start <= 1'b0;
      s2_end <= 1'b0;
    end else begin
      s2_start <= s1_start;
      s2_end <= s1_end;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot_valid <= s1_slot_valid;
    s2_die_first <= s1_die_first;
    s2_die_last <= s1_die_last;
    s2_parity <= s1_parity;
    s2_bank <= s1_bank;
  end

  // Run accumulation controls
  logic              s3_start;
  logic              s3_end;
  logic              s3_die_last;
  logic              s3_parity;
  logic [BANK_W-1:0] s3_bank;
  logic              run_die_first;

  always_ff @(posedge clk) begin
    if (hold) begin
      s3_start <= 1'b0;
      s3_end <= 1'b0;
    end else begin
      s3_start <= s2_start;
      s3_end <= s2_end;
    end
  end

  always_ff @(posedge clk) begin
    s3_die_last <= s2_die_last;
    s3_parity <= s2_parity;
    s3_bank <= s2_bank;
    if (s2_start)
      run_die_first <= s2_die_first;
  end

  // Table SRAMs and spare sets
  logic [1:0]                               table_ce;
  logic [1:0]                               table_we;
  logic [1:0][ADDR_W-1:0]                   table_addr;
  logic [TABLE_W-1:0]                       table_wdata;
  logic [1:0][TABLE_W-1:0]                  table_rdata;
  logic [NUM_CANDIDATES-1:0]                shadow_load;
  logic                                     shadow_select;
  logic [NUM_CANDIDATES-1:0][TAB_USED_W-1:0] active;

  rse_lane_table u_table (
    .clk           (clk),
    .hold          (hold),
    .tw_word       (tw_word),
    .pf_valid      (in_pf_valid),
    .pf_bank       (in_pf_bank),
    .pf_parity     (in_pf_parity),
    .table_ce      (table_ce),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .shadow_load   (shadow_load),
    .shadow_select (shadow_select)
  );

  rse_lane_spares u_spares (
    .clk           (clk),
    .table_rdata0  (table_rdata[0][TAB_USED_W-1:0]),
    .table_rdata1  (table_rdata[1][TAB_USED_W-1:0]),
    .shadow_load   (shadow_load),
    .shadow_select (shadow_select),
    .copy          (run_enter),
    .active        (active)
  );

  // Candidate scoring
  logic [NUM_CANDIDATES-1:0][RESULT_W-1:0] run_word;

  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : g_score
    rse_lane_score u_score (
      .clk           (clk),
      .spares        (active[c]),
      .rec_row       (rec_row),
      .rec_col       (rec_col),
      .s1_slot_ok    (s1_slot_ok),
      .s2_slot_valid (s2_slot_valid),
      .s2_start      (s2_start),
      .s3_start      (s3_start),
      .run_word      (run_word[c])
    );
  end

  // Result queue and result SRAMs
  logic [1:0]                result_ce;
  logic [1:0]                result_we;
  logic [1:0][ADDR_W-1:0]    result_addr;
  logic [RESULT_W-1:0]       result_wdata;
  logic [1:0][RESULT_W-1:0]  result_rdata;
  logic                      drain_valid;
  logic [RESULT_W-1:0]       drain_word;
  logic [1:0]                drain_cand;
  logic                      drain_parity;
  logic                      drain_first;
  logic                      drain_done;

  rse_lane_result u_result (
    .clk          (clk),
    .hold         (hold),
    .push         (s3_end),
    .push_word    (run_word),
    .push_bank    (s3_bank),
    .push_parity  (s3_parity),
    .push_first   (run_die_first),
    .push_last    (s3_die_last),
    .result_ce    (result_ce),
    .result_we    (result_we),
    .result_addr  (result_addr),
    .result_wdata (result_wdata),
    .result_rdata (result_rdata),
    .rr_valid     (rr_valid),
    .rr_parity    (rr_parity),
    .rr_addr      (rr_addr),
    .rr_data      (rr_data),
    .drain_valid  (drain_valid),
    .drain_word   (drain_word),
    .drain_cand   (drain_cand),
    .drain_parity (drain_parity),
    .drain_first  (drain_first),
    .drain_done   (drain_done)
  );

  // Die cost
  rse_lane_cost u_cost (
    .clk            (clk),
    .hold           (hold),
    .die_enter      (die_enter),
    .die_parity     (bc_word[BC_PARITY]),
    .cfg_weight_row (cfg_weight_row),
    .cfg_weight_col (cfg_weight_col),
    .drain_valid    (drain_valid),
    .drain_word     (drain_word),
    .drain_cand     (drain_cand),
    .drain_parity   (drain_parity),
    .drain_first    (drain_first),
    .drain_done     (drain_done),
    .lr_valid       (lr_valid),
    .lr_parity      (lr_parity),
    .lr_cost        (lr_cost),
    .lr_resid       (lr_resid)
  );

  // Memory BIST
  logic              mb_ce;
  logic              mb_we;
  logic [ADDR_W-1:0] mb_addr;
  logic              mb_wbit;
  logic              mb_clear;
  logic              mb_cmp;
  logic              mb_exp;
  logic [ADDR_W-1:0] mb_cmp_addr;
  logic              march_done;
  logic [3:0]              macro_fail;
  logic [3:0][ADDR_W-1:0]  macro_fail_addr;

  rse_mbist_ctrl #(
    .AW (ADDR_W)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .mbist_en    (mbist_q),
    .mbist_start (mbist_start),
    .mbist_done  (march_done),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr)
  );

  rse_sram_64x256 u_table0 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .mbist_en    (mbist_q),
    .fn_ce       (table_ce[0]),
    .fn_we       (table_we[0]),
    .fn_addr     (table_addr[0]),
    .fn_wdata    (table_wdata),
    .rd_data     (table_rdata[0]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[0]),
    .fail_addr   (macro_fail_addr[0])
  );

  rse_sram_64x256 u_table1 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .mbist_en    (mbist_q),
    .fn_ce       (table_ce[1]),
    .fn_we       (table_we[1]),
    .fn_addr     (table_addr[1]),
    .fn_wdata    (table_wdata),
    .rd_data     (table_rdata[1]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[1]),
    .fail_addr   (macro_fail_addr[1])
  );

  rse_sram_64x28 u_result0 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .mbist_en    (mbist_q),
    .fn_ce       (result_ce[0]),
    .fn_we       (result_we[0]),
    .fn_addr     (result_addr[0]),
    .fn_wdata    (result_wdata),
    .rd_data     (result_rdata[0]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[2]),
    .fail_addr   (macro_fail_addr[2])
  );

  rse_sram_64x28 u_result1 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .mbist_en    (mbist_q),
    .fn_ce       (result_ce[1]),
    .fn_we       (result_we[1]),
    .fn_addr     (result_addr[1]),
    .fn_wdata    (result_wdata),
    .rd_data     (result_rdata[1]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[3]),
    .fail_addr   (macro_fail_addr[3])
  );

  // MBIST status
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
    end else begin
      mbist_done <= march_done;
      mbist_pass <= march_done && macro_fail == '0;
    end
  end

  always_ff @(posedge clk) begin
    mbist_result <= {macro_fail[mbist_sel], 2'b00, macro_fail_addr[mbist_sel]};
  end

endmodule
