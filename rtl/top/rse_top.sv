// Engine top. The clocks, resets, AXI4-Lite registers and MBIST sequencer sit
// at the west end, and each lane's broadcast and table station sits in the
// vertical channel beside it. The candidate loader, scheduler, reduction and
// result readout run along the north channel.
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

  logic                                              clk_core;
  logic                                              axi_clk;
  logic                                              divider_stopped;
  logic                                              divider_stop_request;
  logic                                              partition_rst_n;
  logic                                              reset_core;
  logic                                              reset_datapath;
  logic                                              reset_axi;
  logic                                              axi_in_reset;
  logic                                              axi_awready;
  logic                                              axi_wready;
  logic                                              axi_bvalid;
  logic [1:0]                                        axi_bresp;
  logic                                              axi_arready;
  logic                                              axi_rvalid;
  logic [1:0]                                        axi_rresp;

  logic                                              write_request;
  logic [9:0]                                        write_word;
  logic [15:0]                                       write_data;
  logic [1:0]                                        write_strobe;
  logic                                              write_ack;
  logic                                              write_applied;
  logic [9:0]                                        read_word;
  logic [31:0]                                       read_data;

  logic [WEIGHT_W-1:0]                               weight_row;
  logic [WEIGHT_W-1:0]                               weight_col;
  logic [4:0]                                        mbist_sel;
  logic                                              mbist_request;
  logic                                              idle;
  logic                                              link_hold;
  logic                                              mbist_en;
  logic                                              mbist_start;
  logic                                              mbist_running;
  logic                                              mbist_done;
  logic                                              mbist_pass;
  logic                                              mbist_refused;
  logic [31:0]                                       mbist_cycles;
  logic                                              mbist_done_all;
  logic                                              mbist_pass_all;
  logic [8:0]                                        mbist_result;

  logic                                              part_mbist_en;
  logic                                              part_mbist_start;
  logic [3:0]                                        capture_mbist_sel;
  logic [NUM_LANES-1:0][1:0]                         lane_mbist_sel;
  logic [NUM_LANES-1:0][WEIGHT_W-1:0]                lane_weight_row;
  logic [NUM_LANES-1:0][WEIGHT_W-1:0]                lane_weight_col;
  logic                                              capture_link_hold;
  logic                                              capture_mbist_done;
  logic                                              capture_mbist_pass;
  logic [8:0]                                        capture_mbist_result;
  logic [NUM_LANES-1:0]                              lane_mbist_done;
  logic [NUM_LANES-1:0]                              lane_mbist_pass;
  logic [NUM_LANES-1:0][8:0]                         lane_mbist_result;

  logic                                              cap_ready;
  logic [NUM_BANKS-1:0]                              cap_mask;
  logic [1:0]                                        cap_err;
  logic                                              sched_start;
  logic                                              start_parity;
  logic [BC_W-1:0]                                   bcw_word;
  logic [BC_W-1:0]                                   bce_word;

  logic [TW_THRU_W-1:0]                              tw_west;
  logic [TW_THRU_W-1:0]                              tw_east;
  logic [1:0]                                        set_loaded;
  logic [1:0]                                        set_length_error;
  logic                                              cand_beat_seen;
  logic                                              cand_last_seen;

  logic [NUM_LANES-1:0][BC_W-1:0]                    lane_bc_word;
  logic [NUM_LANES-1:0][BC_W-1:0]                    lane_bc_thru_in;
  logic [NUM_LANES-1:0][BC_W-1:0]                    lane_bc_thru_out;
  logic [NUM_LANES-1:0][TW_W-1:0]                    lane_tw_word;
  logic [NUM_LANES-1:0][TW_THRU_W-1:0]               lane_tw_thru_in;
  logic [NUM_LANES-1:0][TW_THRU_W-1:0]               lane_tw_thru_out;
  logic [NUM_LANES-1:0][TW_THRU_W-1:0]               station_tw_thru;
  logic [NUM_LANES-1:0][BC_W-1:0]                    station_bc_in;
  logic [NUM_LANES-1:0][TW_THRU_W-1:0]               station_tw_in;

  logic [NUM_LANES-1:0]                              lr_valid;
  logic [NUM_LANES-1:0]                              lr_parity;
  logic [NUM_LANES-1:0][COST_W*NUM_CANDIDATES-1:0]   lr_cost;
  logic [NUM_LANES-1:0][COUNT_W*NUM_CANDIDATES-1:0]  lr_resid;
  logic                                              rr_valid;
  logic                                              rr_parity;
  logic [5:0]                                        rr_addr;
  logic [NUM_LANES-1:0][RESULT_W-1:0]                rr_data;

  logic                                              costs_valid;
  logic                                              costs_parity;
  logic                                              winner_valid;
  logic                                              winner_parity;
  logic [3:0]                                        winner_index;
  logic [1:0]                                        winner_lane;
  logic [1:0]                                        winner_candidate;
  logic [COST_W-1:0]                                 winner_cost;
  logic [COUNT_W-1:0]                                winner_resid;
  logic                                              winner_residual;
  logic [1:0]                                        entry_ready;
  logic [63:0]                                       entry_summary [2];
  logic [NUM_BANKS-1:0]                              entry_mask [2];
  logic [1:0]                                        entry_lane [2];
  logic [1:0]                                        entry_candidate [2];
  logic                                              release_entry;
  logic                                              die_out_seen;
  logic                                              die_out_repairable;
  logic [3:0]                                        die_out_winner;
  logic                                              unused_outputs;

  // Clocks and resets
  rse_clock_wrapper u_clock (
    .clk               (clk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .stop_request      (divider_stop_request),
    .clk_core          (clk_core),
    .axi_clk           (axi_clk),
    .divider_stopped   (divider_stopped)
  );

  assign s_axi_aclk = axi_clk;

  rse_top_reset u_reset (
    .clk_core          (clk_core),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .s_axi_aresetn     (s_axi_aresetn),
    .divider_stopped   (divider_stopped),
    .datapath_hold     (part_mbist_en),
    .divider_stop_request (divider_stop_request),
    .partition_rst_n   (partition_rst_n),
    .reset_core        (reset_core),
    .reset_datapath    (reset_datapath),
    .reset_axi         (reset_axi),
    .axi_in_reset      (axi_in_reset)
  );

  // AXI4-Lite slave and registers
  rse_top_axi u_axi (
    .axi_clk       (axi_clk),
    .reset_axi     (reset_axi),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (axi_rresp),
    .write_request (write_request),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_ack     (write_ack),
    .write_applied (write_applied),
    .read_word     (read_word),
    .read_data     (read_data)
  );

  // Handshake outputs stay low until the AXI registers have been reset
  assign s_axi_awready = axi_awready & ~axi_in_reset;
  assign s_axi_wready = axi_wready & ~axi_in_reset;
  assign s_axi_bvalid = axi_bvalid & ~axi_in_reset;
  assign s_axi_bresp = axi_bresp & {2{~axi_in_reset}};
  assign s_axi_arready = axi_arready & ~axi_in_reset;
  assign s_axi_rvalid = axi_rvalid & ~axi_in_reset;
  assign s_axi_rresp = axi_rresp & {2{~axi_in_reset}};

  // The gate opens only on outputs that the AXI reset has already cleared, so
  // its paths to the ports carry no data and are false in the constraints.
  // A reset holds the gate for at least eight cycles before it opens; a drop
  // in the first cycles after power-up, before any reset has acted, is not one.
  gate_opens_on_reset_outputs: assert property (@(posedge clk_core)
    !axi_in_reset && $past(axi_in_reset, 1) && $past(axi_in_reset, 2) && $past(axi_in_reset, 3)
    && $past(axi_in_reset, 4) && $past(axi_in_reset, 5) && $past(axi_in_reset, 6) && $past(axi_in_reset, 7)
    && $past(axi_in_reset, 8)
    |-> !(axi_awready | axi_wready | axi_bvalid | axi_arready | axi_rvalid | (|axi_bresp) | (|axi_rresp)));

  rse_top_regs u_regs (
    .clk                (clk_core),
    .reset_core         (reset_core),
    .axi_in_reset       (axi_in_reset),
    .write_request      (write_request),
    .write_word         (write_word),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .write_ack          (write_ack),
    .write_applied      (write_applied),
    .read_word          (read_word),
    .read_data          (read_data),
    .fail_valid         (fail_valid),
    .fail_ready         (fail_ready),
    .fail_last          (fail_last),
    .cand_beat_seen     (cand_beat_seen),
    .cand_last_seen     (cand_last_seen),
    .die_out_seen       (die_out_seen),
    .die_out_repairable (die_out_repairable),
    .die_out_winner     (die_out_winner),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_refused      (mbist_refused),
    .mbist_cycles       (mbist_cycles),
    .mbist_result       (mbist_result),
    .weight_row         (weight_row),
    .weight_col         (weight_col),
    .mbist_sel          (mbist_sel),
    .mbist_request      (mbist_request),
    .idle               (idle)
  );

  // MBIST sequencer and slow control
  rse_top_mbist u_mbist (
    .clk         (clk_core),
    .reset_core  (reset_core),
    .request     (mbist_request),
    .idle        (idle),
    .done_all    (mbist_done_all),
    .pass_all    (mbist_pass_all),
    .link_hold   (link_hold),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .running     (mbist_running),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .refused     (mbist_refused),
    .cycles      (mbist_cycles)
  );

  rse_top_ctrl u_ctrl (
    .clk                  (clk_core),
    .mbist_en             (mbist_en),
    .mbist_start          (mbist_start),
    .mbist_sel            (mbist_sel),
    .weight_row           (weight_row),
    .weight_col           (weight_col),
    .link_hold            (link_hold),
    .part_mbist_en        (part_mbist_en),
    .part_mbist_start     (part_mbist_start),
    .capture_mbist_sel    (capture_mbist_sel),
    .lane_mbist_sel       (lane_mbist_sel),
    .lane_weight_row      (lane_weight_row),
    .lane_weight_col      (lane_weight_col),
    .capture_link_hold    (capture_link_hold),
    .capture_mbist_done   (capture_mbist_done),
    .capture_mbist_pass   (capture_mbist_pass),
    .capture_mbist_result (capture_mbist_result),
    .lane_mbist_done      (lane_mbist_done),
    .lane_mbist_pass      (lane_mbist_pass),
    .lane_mbist_result    (lane_mbist_result),
    .done_all             (mbist_done_all),
    .pass_all             (mbist_pass_all),
    .mbist_result         (mbist_result)
  );

  // Capture partition
  rse_capture u_capture (
    .clk          (clk_core),
    .rst_n        (partition_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CAPTURE_CHAIN_BASE +: CAPTURE_CHAINS]),
    .scan_out     (scan_out[CAPTURE_CHAIN_BASE +: CAPTURE_CHAINS]),
    .mbist_en     (part_mbist_en),
    .mbist_start  (part_mbist_start),
    .mbist_done   (capture_mbist_done),
    .mbist_pass   (capture_mbist_pass),
    .mbist_sel    (capture_mbist_sel),
    .mbist_result (capture_mbist_result),
    .fail_valid   (fail_valid),
    .fail_ready   (fail_ready),
    .fail_last    (fail_last),
    .fail_data    (fail_data),
    .link_hold    (capture_link_hold),
    .cap_ready    (cap_ready),
    .cap_mask     (cap_mask),
    .cap_err      (cap_err),
    .sched_start  (sched_start),
    .bcw_word     (bcw_word),
    .bce_word     (bce_word)
  );

  // The top's own chains are stitched at layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Candidate loader
  rse_top_loader u_loader (
    .clk                  (clk_core),
    .reset_datapath       (reset_datapath),
    .link_hold            (link_hold),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_last            (cand_last),
    .cand_data            (cand_data),
    .table_release        (costs_valid),
    .table_release_parity (costs_parity),
    .set_taken            (sched_start),
    .set_taken_parity     (start_parity),
    .tw_west              (tw_west),
    .tw_east              (tw_east),
    .set_loaded           (set_loaded),
    .set_length_error     (set_length_error),
    .cand_beat_seen       (cand_beat_seen),
    .cand_last_seen       (cand_last_seen)
  );

  // Stations
  // Inner lanes (1, 2) take the capture's words and the loader's side words
  // directly. Outer lanes (0, 3) take them through the inner lanes'
  // feedthroughs, so every lane sees the broadcast on the same edge.
  assign station_bc_in[0] = lane_bc_thru_out[1];
  assign station_bc_in[1] = bcw_word;
  assign station_bc_in[2] = bce_word;
  assign station_bc_in[3] = lane_bc_thru_out[2];
  assign station_tw_in[0] = lane_tw_thru_out[1];
  assign station_tw_in[1] = tw_west;
  assign station_tw_in[2] = tw_east;
  assign station_tw_in[3] = lane_tw_thru_out[2];

  assign lane_bc_thru_in[0] = '0;
  assign lane_bc_thru_in[1] = bcw_word;
  assign lane_bc_thru_in[2] = bce_word;
  assign lane_bc_thru_in[3] = '0;
  assign lane_tw_thru_in[0] = '0;
  assign lane_tw_thru_in[1] = station_tw_thru[1];
  assign lane_tw_thru_in[2] = station_tw_thru[2];
  assign lane_tw_thru_in[3] = '0;

  rse_top_station #(
    .OUTER (1'b1)
  ) u_station0 (
    .clk     (clk_core),
    .bc_in   (station_bc_in[0]),
    .bc_word (lane_bc_word[0]),
    .tw_in   (station_tw_in[0]),
    .tw_word (lane_tw_word[0]),
    .tw_thru (station_tw_thru[0])
  );

  rse_top_station #(
    .OUTER (1'b0)
  ) u_station1 (
    .clk     (clk_core),
    .bc_in   (station_bc_in[1]),
    .bc_word (lane_bc_word[1]),
    .tw_in   (station_tw_in[1]),
    .tw_word (lane_tw_word[1]),
    .tw_thru (station_tw_thru[1])
  );

  rse_top_station #(
    .OUTER (1'b0)
  ) u_station2 (
    .clk     (clk_core),
    .bc_in   (station_bc_in[2]),
    .bc_word (lane_bc_word[2]),
    .tw_in   (station_tw_in[2]),
    .tw_word (lane_tw_word[2]),
    .tw_thru (station_tw_thru[2])
  );

  rse_top_station #(
    .OUTER (1'b1)
  ) u_station3 (
    .clk     (clk_core),
    .bc_in   (station_bc_in[3]),
    .bc_word (lane_bc_word[3]),
    .tw_in   (station_tw_in[3]),
    .tw_word (lane_tw_word[3]),
    .tw_thru (station_tw_thru[3])
  );

  // Lanes, west to east
  rse_lane u_lane0 (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_CHAIN_BASE + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[LANE_CHAIN_BASE + 0 * LANE_CHAINS +: LANE_CHAINS]),
    .mbist_en       (part_mbist_en),
    .mbist_start    (part_mbist_start),
    .mbist_done     (lane_mbist_done[0]),
    .mbist_pass     (lane_mbist_pass[0]),
    .mbist_sel      (lane_mbist_sel[0]),
    .mbist_result   (lane_mbist_result[0]),
    .bc_word        (lane_bc_word[0]),
    .bc_thru_in     (lane_bc_thru_in[0]),
    .bc_thru_out    (lane_bc_thru_out[0]),
    .tw_word        (lane_tw_word[0]),
    .tw_thru_in     (lane_tw_thru_in[0]),
    .tw_thru_out    (lane_tw_thru_out[0]),
    .cfg_weight_row (lane_weight_row[0]),
    .cfg_weight_col (lane_weight_col[0]),
    .lr_valid       (lr_valid[0]),
    .lr_parity      (lr_parity[0]),
    .lr_cost        (lr_cost[0]),
    .lr_resid       (lr_resid[0]),
    .rr_valid       (rr_valid),
    .rr_parity      (rr_parity),
    .rr_addr        (rr_addr),
    .rr_data        (rr_data[0])
  );

  rse_lane u_lane1 (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_CHAIN_BASE + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[LANE_CHAIN_BASE + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .mbist_en       (part_mbist_en),
    .mbist_start    (part_mbist_start),
    .mbist_done     (lane_mbist_done[1]),
    .mbist_pass     (lane_mbist_pass[1]),
    .mbist_sel      (lane_mbist_sel[1]),
    .mbist_result   (lane_mbist_result[1]),
    .bc_word        (lane_bc_word[1]),
    .bc_thru_in     (lane_bc_thru_in[1]),
    .bc_thru_out    (lane_bc_thru_out[1]),
    .tw_word        (lane_tw_word[1]),
    .tw_thru_in     (lane_tw_thru_in[1]),
    .tw_thru_out    (lane_tw_thru_out[1]),
    .cfg_weight_row (lane_weight_row[1]),
    .cfg_weight_col (lane_weight_col[1]),
    .lr_valid       (lr_valid[1]),
    .lr_parity      (lr_parity[1]),
    .lr_cost        (lr_cost[1]),
    .lr_resid       (lr_resid[1]),
    .rr_valid       (rr_valid),
    .rr_parity      (rr_parity),
    .rr_addr        (rr_addr),
    .rr_data        (rr_data[1])
  );

  rse_lane u_lane2 (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_CHAIN_BASE + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[LANE_CHAIN_BASE + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .mbist_en       (part_mbist_en),
    .mbist_start    (part_mbist_start),
    .mbist_done     (lane_mbist_done[2]),
    .mbist_pass     (lane_mbist_pass[2]),
    .mbist_sel      (lane_mbist_sel[2]),
    .mbist_result   (lane_mbist_result[2]),
    .bc_word        (lane_bc_word[2]),
    .bc_thru_in     (lane_bc_thru_in[2]),
    .bc_thru_out    (lane_bc_thru_out[2]),
    .tw_word        (lane_tw_word[2]),
    .tw_thru_in     (lane_tw_thru_in[2]),
    .tw_thru_out    (lane_tw_thru_out[2]),
    .cfg_weight_row (lane_weight_row[2]),
    .cfg_weight_col (lane_weight_col[2]),
    .lr_valid       (lr_valid[2]),
    .lr_parity      (lr_parity[2]),
    .lr_cost        (lr_cost[2]),
    .lr_resid       (lr_resid[2]),
    .rr_valid       (rr_valid),
    .rr_parity      (rr_parity),
    .rr_addr        (rr_addr),
    .rr_data        (rr_data[2])
  );

  rse_lane u_lane3 (
    .clk            (clk_core),
    .rst_n          (partition_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_CHAIN_BASE + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[LANE_CHAIN_BASE + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .mbist_en       (part_mbist_en),
    .mbist_start    (part_mbist_start),
    .mbist_done     (lane_mbist_done[3]),
    .mbist_pass     (lane_mbist_pass[3]),
    .mbist_sel      (lane_mbist_sel[3]),
    .mbist_result   (lane_mbist_result[3]),
    .bc_word        (lane_bc_word[3]),
    .bc_thru_in     (lane_bc_thru_in[3]),
    .bc_thru_out    (lane_bc_thru_out[3]),
    .tw_word        (lane_tw_word[3]),
    .tw_thru_in     (lane_tw_thru_in[3]),
    .tw_thru_out    (lane_tw_thru_out[3]),
    .cfg_weight_row (lane_weight_row[3]),
    .cfg_weight_col (lane_weight_col[3]),
    .lr_valid       (lr_valid[3]),
    .lr_parity      (lr_parity[3]),
    .lr_cost        (lr_cost[3]),
    .lr_resid       (lr_resid[3]),
    .rr_valid       (rr_valid),
    .rr_parity      (rr_parity),
    .rr_addr        (rr_addr),
    .rr_data        (rr_data[3])
  );

  // Reduction, winner queue and readout
  rse_top_reduce u_reduce (
    .clk              (clk_core),
    .reset_datapath   (reset_datapath),
    .lr_valid         (lr_valid),
    .lr_parity        (lr_parity[0]),
    .lr_cost          (lr_cost),
    .lr_resid         (lr_resid),
    .costs_valid      (costs_valid),
    .costs_parity     (costs_parity),
    .winner_valid     (winner_valid),
    .winner_parity    (winner_parity),
    .winner_index     (winner_index),
    .winner_lane      (winner_lane),
    .winner_candidate (winner_candidate),
    .winner_cost      (winner_cost),
    .winner_resid     (winner_resid),
    .winner_residual  (winner_residual)
  );

  // The outer lanes' feedthroughs and the other lanes' parity are not needed
  assign unused_outputs = ^{lane_bc_thru_out[0], lane_bc_thru_out[NUM_LANES-1],
                            lane_tw_thru_out[0], lane_tw_thru_out[NUM_LANES-1],
                            station_tw_thru[0], station_tw_thru[NUM_LANES-1],
                            lr_parity[NUM_LANES-1:1], scan_in[TOP_CHAINS-1:0]};

  rse_top_queue u_queue (
    .clk                (clk_core),
    .reset_core         (reset_core),
    .reset_datapath     (reset_datapath),
    .cap_ready          (cap_ready),
    .cap_mask           (cap_mask),
    .cap_err            (cap_err),
    .sched_start        (sched_start),
    .start_parity       (start_parity),
    .set_loaded         (set_loaded),
    .set_length_error   (set_length_error),
    .winner_valid       (winner_valid),
    .winner_parity      (winner_parity),
    .winner_index       (winner_index),
    .winner_lane        (winner_lane),
    .winner_candidate   (winner_candidate),
    .winner_cost        (winner_cost),
    .winner_resid       (winner_resid),
    .winner_residual    (winner_residual),
    .release_entry      (release_entry),
    .entry_ready        (entry_ready),
    .entry_summary      (entry_summary),
    .entry_mask         (entry_mask),
    .entry_lane         (entry_lane),
    .entry_candidate    (entry_candidate),
    .die_out_seen       (die_out_seen),
    .die_out_repairable (die_out_repairable),
    .die_out_winner     (die_out_winner)
  );

  rse_top_readout u_readout (
    .clk             (clk_core),
    .reset_datapath  (reset_datapath),
    .entry_ready     (entry_ready),
    .entry_summary   (entry_summary),
    .entry_mask      (entry_mask),
    .entry_lane      (entry_lane),
    .entry_candidate (entry_candidate),
    .release_entry   (release_entry),
    .rr_valid        (rr_valid),
    .rr_parity       (rr_parity),
    .rr_addr         (rr_addr),
    .rr_data         (rr_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data)
  );

endmodule
