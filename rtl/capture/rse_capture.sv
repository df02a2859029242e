// Capture partition. Fail beats are packed into one of two sets of eight
// 256x64 SRAMs, and a run table per set records where each bank's records
// lie. The broadcast sequencer reads a captured die back as bank runs, eight
// records a cycle, with the lanes' table prefetches placed in the same words.
module rse_capture
  import rse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [CAPTURE_CHAINS-1:0] scan_in,
  output logic [CAPTURE_CHAINS-1:0] scan_out,

  input  logic                      mbist_en,
  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic                      mbist_pass,
  input  logic [3:0]                mbist_sel,
  output logic [8:0]                mbist_result,

  input  logic                      fail_valid,
  output logic                      fail_ready,
  input  logic                      fail_last,
  input  logic [SLOTS*REC_W-1:0]    fail_data,
  input  logic                      link_hold,

  output logic                      cap_ready,
  output logic [NUM_BANKS-1:0]      cap_mask,
  output logic [1:0]                cap_err,
  input  logic                      sched_start,

  output logic [BC_W-1:0]           bcw_word,
  output logic [BC_W-1:0]           bce_word
);

  logic                         reset_n;
  logic                         mbist_hold;
  logic                         clear;

  logic [1:0]                   set_free;
  logic [1:0]                   set_full;
  logic                         claim;
  logic                         claim_parity;
  logic                         take;
  logic                         take_parity;
  logic                         release_set;
  logic                         release_parity;

  logic                         beat_valid;
  logic                         beat_first;
  logic                         beat_last;
  logic                         beat_parity;
  logic [SLOTS-1:0]             beat_slots;
  logic [3*SLOTS-1:0]           beat_rank;
  logic [3:0]                   beat_count;
  logic [3:0]                   beat_bank;
  logic                         beat_mixed;
  logic [SLOTS*REC_W-1:0]       beat_data;

  logic [SLOTS*REC_W-1:0]       write_data;
  logic [8*SLOTS-1:0]           write_addr;
  logic [SLOTS-1:0]             write_a;
  logic [SLOTS-1:0]             write_b;

  logic                         run_write;
  logic                         run_parity;
  logic                         run_restart;
  logic                         run_keep;
  logic                         run_open;
  logic [3:0]                   run_bank;
  logic [10:0]                  run_first;
  logic [11:0]                  run_count;
  logic [1:0]                   run_error;
  logic                         run_done;

  logic [NUM_BANKS-1:0]         mask_a;
  logic [NUM_BANKS-1:0]         mask_b;
  logic [1:0]                   flags_a;
  logic [1:0]                   flags_b;
  logic [11*NUM_BANKS-1:0]      firsts_a;
  logic [11*NUM_BANKS-1:0]      firsts_b;
  logic [12*NUM_BANKS-1:0]      counts_a;
  logic [12*NUM_BANKS-1:0]      counts_b;

  logic [1:0]                   read_enable;
  logic [7:0]                   read_addr;
  logic [BC_W-1:BC_SLOT_LSB]    control;

  logic [SLOTS-1:0]             ce_a;
  logic [SLOTS-1:0]             ce_b;
  logic [7:0]                   addr_a [SLOTS];
  logic [7:0]                   addr_b [SLOTS];
  logic [SLOTS*REC_W-1:0]       read_a;
  logic [SLOTS*REC_W-1:0]       read_b;

  logic                         mb_ce;
  logic                         mb_we;
  logic [7:0]                   mb_addr;
  logic                         mb_wbit;
  logic                         mb_clear;
  logic                         mb_cmp;
  logic                         mb_exp;
  logic [7:0]                   mb_cmp_addr;
  logic                         march_done;
  logic [CAPTURE_MACROS-1:0]    macro_fail;
  logic [7:0]                   macro_fail_addr [CAPTURE_MACROS];
  logic [3:0]                   result_sel;

  // Reset and MBIST entry
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    mbist_hold <= mbist_en;
  end

  assign clear = ~reset_n | mbist_hold;

  // Scan is stitched into the netlist, so its inputs are unread here
  logic unused_scan;
  assign unused_scan = ^{test_mode, scan_en, scan_in};
  assign scan_out = '0;

  // Write side
  rse_capture_input u_input (
    .clk             (clk),
    .clear           (clear),
    .link_hold       (link_hold),
    .fail_valid      (fail_valid),
    .fail_ready      (fail_ready),
    .fail_last       (fail_last),
    .fail_data       (fail_data),
    .set_free        (set_free),
    .claim           (claim),
    .claim_parity    (claim_parity),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_parity     (beat_parity),
    .beat_slots      (beat_slots),
    .beat_rank       (beat_rank),
    .beat_count      (beat_count),
    .beat_bank       (beat_bank),
    .beat_mixed      (beat_mixed),
    .beat_data       (beat_data)
  );

  rse_capture_pack u_pack (
    .clk             (clk),
    .clear           (clear),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_parity     (beat_parity),
    .beat_slots      (beat_slots),
    .beat_rank       (beat_rank),
    .beat_count      (beat_count),
    .beat_bank       (beat_bank),
    .beat_mixed      (beat_mixed),
    .beat_data       (beat_data),
    .write_data      (write_data),
    .write_addr      (write_addr),
    .write_a         (write_a),
    .write_b         (write_b),
    .run_write       (run_write),
    .run_parity      (run_parity),
    .run_restart     (run_restart),
    .run_keep        (run_keep),
    .run_open        (run_open),
    .run_bank        (run_bank),
    .run_first       (run_first),
    .run_count       (run_count),
    .run_error       (run_error),
    .run_done        (run_done)
  );

  // Run tables
  rse_capture_run_table u_table_a (
    .clk             (clk),
    .clear           (clear),
    .write           (run_write & ~run_parity),
    .restart         (run_restart),
    .keep            (run_keep),
    .open            (run_open),
    .bank            (run_bank),
    .first           (run_first),
    .count           (run_count),
    .error           (run_error),
    .mask            (mask_a),
    .flags           (flags_a),
    .firsts          (firsts_a),
    .counts          (counts_a)
  );

  rse_capture_run_table u_table_b (
    .clk             (clk),
    .clear           (clear),
    .write           (run_write & run_parity),
    .restart         (run_restart),
    .keep            (run_keep),
    .open            (run_open),
    .bank            (run_bank),
    .first           (run_first),
    .count           (run_count),
    .error           (run_error),
    .mask            (mask_b),
    .flags           (flags_b),
    .firsts          (firsts_b),
    .counts          (counts_b)
  );

  // Set ownership
  rse_capture_sets u_sets (
    .clk             (clk),
    .clear           (clear),
    .claim           (claim),
    .claim_parity    (claim_parity),
    .filled          (run_write & run_done),
    .filled_parity   (run_parity),
    .take            (take),
    .take_parity     (take_parity),
    .release_set     (release_set),
    .release_parity  (release_parity),
    .free            (set_free),
    .full            (set_full)
  );

  // Read side
  rse_capture_seq u_seq (
    .clk             (clk),
    .clear           (clear),
    .sched_start     (sched_start),
    .cap_ready       (cap_ready),
    .cap_mask        (cap_mask),
    .cap_err         (cap_err),
    .set_full        (set_full),
    .mask_a          (mask_a),
    .mask_b          (mask_b),
    .flags_a         (flags_a),
    .flags_b         (flags_b),
    .firsts_a        (firsts_a),
    .firsts_b        (firsts_b),
    .counts_a        (counts_a),
    .counts_b        (counts_b),
    .take            (take),
    .take_parity     (take_parity),
    .release_set     (release_set),
    .release_parity  (release_parity),
    .read_enable     (read_enable),
    .read_addr       (read_addr),
    .control         (control)
  );

  rse_capture_bcast u_bcast (
    .clk             (clk),
    .clear           (clear),
    .control         (control),
    .read_a          (read_a),
    .read_b          (read_b),
    .bcw_word        (bcw_word),
    .bce_word        (bce_word)
  );

  // SRAM ports
  // A set is either filled or read, never both, so the read address wins
  // whenever the sequencer reads that set.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ce_a[s] = write_a[s] | read_enable[0];
      ce_b[s] = write_b[s] | read_enable[1];
      addr_a[s] = read_enable[0] ? read_addr : write_addr[8*s +: 8];
      addr_b[s] = read_enable[1] ? read_addr : write_addr[8*s +: 8];
    end
  end

  // Capture SRAMs, set A in slot order and then set B
  rse_sram_256x64 u_sram_a0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_a[0]),
    .fn_we       (write_a[0]),
    .fn_addr     (addr_a[0]),
    .fn_wdata    (write_data[63:0]),
    .rd_data     (read_a[63:0]),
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

  rse_sram_256x64 u_sram_a1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_a[1]),
    .fn_we       (write_a[1]),
    .fn_addr     (addr_a[1]),
    .fn_wdata    (write_data[127:64]),
    .rd_data     (read_a[127:64]),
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

  rse_sram_256x64 u_sram_a2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_a[2]),
    .fn_we       (write_a[2]),
    .fn_addr     (addr_a[2]),
    .fn_wdata    (write_data[191:128]),
    .rd_data     (read_a[191:128]),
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

  rse_sram_256x64 u_sram_a3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_a[3]),
    .fn_we       (write_a[3]),
    .fn_addr     (addr_a[3]),
    .fn_wdata    (write_data[255:192]),
    .rd_data     (read_a[255:192]),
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

  rse_sram_256x64 u_sram_a4 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_a[4]),
    .fn_we       (write_a[4]),
    .fn_addr     (addr_a[4]),
    .fn_wdata    (write_data[319:256]),
    .rd_data     (read_a[319:256]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[4]),
    .fail_addr   (macro_fail_addr[4])
  );

  rse_sram_256x64 u_sram_a5 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_a[5]),
    .fn_we       (write_a[5]),
    .fn_addr     (addr_a[5]),
    .fn_wdata    (write_data[383:320]),
    .rd_data     (read_a[383:320]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[5]),
    .fail_addr   (macro_fail_addr[5])
  );

  rse_sram_256x64 u_sram_a6 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_a[6]),
    .fn_we       (write_a[6]),
    .fn_addr     (addr_a[6]),
    .fn_wdata    (write_data[447:384]),
    .rd_data     (read_a[447:384]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[6]),
    .fail_addr   (macro_fail_addr[6])
  );

  rse_sram_256x64 u_sram_a7 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_a[7]),
    .fn_we       (write_a[7]),
    .fn_addr     (addr_a[7]),
    .fn_wdata    (write_data[511:448]),
    .rd_data     (read_a[511:448]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[7]),
    .fail_addr   (macro_fail_addr[7])
  );

  rse_sram_256x64 u_sram_b0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_b[0]),
    .fn_we       (write_b[0]),
    .fn_addr     (addr_b[0]),
    .fn_wdata    (write_data[63:0]),
    .rd_data     (read_b[63:0]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[8]),
    .fail_addr   (macro_fail_addr[8])
  );

  rse_sram_256x64 u_sram_b1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_b[1]),
    .fn_we       (write_b[1]),
    .fn_addr     (addr_b[1]),
    .fn_wdata    (write_data[127:64]),
    .rd_data     (read_b[127:64]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[9]),
    .fail_addr   (macro_fail_addr[9])
  );

  rse_sram_256x64 u_sram_b2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_b[2]),
    .fn_we       (write_b[2]),
    .fn_addr     (addr_b[2]),
    .fn_wdata    (write_data[191:128]),
    .rd_data     (read_b[191:128]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[10]),
    .fail_addr   (macro_fail_addr[10])
  );

  rse_sram_256x64 u_sram_b3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_b[3]),
    .fn_we       (write_b[3]),
    .fn_addr     (addr_b[3]),
    .fn_wdata    (write_data[255:192]),
    .rd_data     (read_b[255:192]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[11]),
    .fail_addr   (macro_fail_addr[11])
  );

  rse_sram_256x64 u_sram_b4 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_b[4]),
    .fn_we       (write_b[4]),
    .fn_addr     (addr_b[4]),
    .fn_wdata    (write_data[319:256]),
    .rd_data     (read_b[319:256]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[12]),
    .fail_addr   (macro_fail_addr[12])
  );

  rse_sram_256x64 u_sram_b5 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_b[5]),
    .fn_we       (write_b[5]),
    .fn_addr     (addr_b[5]),
    .fn_wdata    (write_data[383:320]),
    .rd_data     (read_b[383:320]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[13]),
    .fail_addr   (macro_fail_addr[13])
  );

  rse_sram_256x64 u_sram_b6 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_b[6]),
    .fn_we       (write_b[6]),
    .fn_addr     (addr_b[6]),
    .fn_wdata    (write_data[447:384]),
    .rd_data     (read_b[447:384]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[14]),
    .fail_addr   (macro_fail_addr[14])
  );

  rse_sram_256x64 u_sram_b7 (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
    .fn_ce       (ce_b[7]),
    .fn_we       (write_b[7]),
    .fn_addr     (addr_b[7]),
    .fn_wdata    (write_data[511:448]),
    .rd_data     (read_b[511:448]),
    .mb_ce       (mb_ce),
    .mb_we       (mb_we),
    .mb_addr     (mb_addr),
    .mb_wbit     (mb_wbit),
    .mb_clear    (mb_clear),
    .mb_cmp      (mb_cmp),
    .mb_exp      (mb_exp),
    .mb_cmp_addr (mb_cmp_addr),
    .fail        (macro_fail[15]),
    .fail_addr   (macro_fail_addr[15])
  );

  // MBIST
  rse_mbist_ctrl #(
    .AW(8)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (reset_n),
    .mbist_en    (mbist_hold),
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_result <= '0;
    end else begin
      mbist_done <= march_done;
      mbist_pass <= march_done & ~|macro_fail;
      mbist_result <= {macro_fail[result_sel], macro_fail_addr[result_sel]};
    end
  end

  // The selection is registered on entry: its 16-way mux spans every collar
  // of the partition, and from the pin it left the top no time to bring the
  // selection across. mbist_result therefore follows mbist_sel two cycles
  // later.
  always_ff @(posedge clk) begin
    result_sel <= mbist_sel;
  end

endmodule
