// Table SRAM access: candidate table writes and the shadow prefetch.
// A table word arrives as two halves and is written once its high half is in.
// A prefetch reads the bank's word for every candidate, one a cycle, starting in
// the cycle in which the command sits in the lane input register, and loads each
// word into the shadow set two cycles after its read is presented.
module rse_lane_table
  import rse_pkg::*;
(
  input  logic                            clk,
  input  logic                            hold,

  input  logic [TW_W-1:0]                 tw_word,

  input  logic                            pf_valid,
  input  logic [3:0]                      pf_bank,
  input  logic                            pf_parity,

  output logic [1:0]                      table_ce,
  output logic [1:0]                      table_we,
  output logic [1:0][5:0]                 table_addr,
  output logic [TABLE_W-1:0]              table_wdata,

  output logic [NUM_CANDIDATES-1:0]       shadow_load,
  output logic                            shadow_select
);

  localparam int HALF_W = TABLE_W / 2;
  localparam int HIGH_W = TAB_USED_W - HALF_W;
  localparam int CAND_W = 2;
  localparam logic [CAND_W-1:0] LAST_CAND = CAND_W'(NUM_CANDIDATES - 1);

  // Word assembly
  logic              write_pending;
  logic [HALF_W-1:0] low_half;
  logic [HIGH_W-1:0] high_half;
  logic [5:0]        write_addr;
  logic              write_parity;
  logic              tw_low;
  logic              tw_high;

  assign tw_low = tw_word[TW_VALID] && !tw_word[TW_HALF];
  assign tw_high = tw_word[TW_VALID] && tw_word[TW_HALF];

  always_ff @(posedge clk) begin
    if (hold)
      write_pending <= 1'b0;
    else
      write_pending <= tw_high;
  end

  always_ff @(posedge clk) begin
    if (tw_low)
      low_half <= tw_word[TW_DATA_LSB +: HALF_W];
    if (tw_high) begin
      high_half <= tw_word[TW_DATA_LSB +: HIGH_W];
      write_addr <= tw_word[TW_ADDR_LSB +: 6];
      write_parity <= tw_word[TW_PARITY];
    end
  end

  assign table_wdata = {{(TABLE_W-TAB_USED_W){1'b0}}, high_half, low_half};

  // Prefetch sequence
  logic              seq_busy;
  logic [CAND_W-1:0] seq_cand;
  logic [3:0]        seq_bank;
  logic              seq_parity;
  logic              read_valid;
  logic [CAND_W-1:0] read_cand;
  logic [3:0]        read_bank;
  logic              read_parity;

  assign read_valid = pf_valid || seq_busy;
  assign read_cand = pf_valid ? '0 : seq_cand;
  assign read_bank = pf_valid ? pf_bank : seq_bank;
  assign read_parity = pf_valid ? pf_parity : seq_parity;

  always_ff @(posedge clk) begin
    if (hold) begin
      seq_busy <= 1'b0;
      seq_cand <= '0;
    end else if (read_valid) begin
      seq_busy <= read_cand != LAST_CAND;
      seq_cand <= read_cand + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pf_valid) begin
      seq_bank <= pf_bank;
      seq_parity <= pf_parity;
    end
  end

  // SRAM ports
  // Reads and writes go to different tables by contract. Should both meet on one
  // table anyway, the prefetch read wins and the pending write is dropped.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic read_hit;
    logic write_hit;

    assign read_hit = read_valid && read_parity == 1'(p);
    assign write_hit = write_pending && write_parity == 1'(p);
    assign table_ce[p] = read_hit || write_hit;
    assign table_we[p] = write_hit && !read_hit;
    assign table_addr[p] = read_hit ? {read_bank, read_cand} : write_addr;
  end

  // Read return, two cycles after the request
  logic              return1_valid;
  logic [CAND_W-1:0] return1_cand;
  logic              return1_parity;
  logic              return2_valid;
  logic [CAND_W-1:0] return2_cand;

  always_ff @(posedge clk) begin
    if (hold) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= read_valid;
      return2_valid <= return1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return1_cand <= read_cand;
    return1_parity <= read_parity;
    return2_cand <= return1_cand;
    shadow_select <= return1_parity;
  end

  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : g_load
    assign shadow_load[c] = return2_valid && return2_cand == CAND_W'(c);
  end

endmodule
