// Scheduler and winner queue, one entry per die parity.
// A die is started when the capture has it ready, its candidate set is loaded
// and its parity's entry is free. The entry then holds the die's mask, error
// flags and sequence number, takes the winner from the reduction, and is freed
// only when the die's last result beat has been accepted, because die k+2 may
// not overwrite it or the result SRAM of its parity before then.
module rse_top_queue
  import rse_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_core,
  input  logic                 reset_datapath,

  input  logic                 cap_ready,
  input  logic [NUM_BANKS-1:0] cap_mask,
  input  logic [1:0]           cap_err,
  output logic                 sched_start,
  output logic                 start_parity,

  input  logic [1:0]           set_loaded,
  input  logic [1:0]           set_length_error,

  input  logic                 winner_valid,
  input  logic                 winner_parity,
  input  logic [3:0]           winner_index,
  input  logic [1:0]           winner_lane,
  input  logic [1:0]           winner_candidate,
  input  logic [COST_W-1:0]    winner_cost,
  input  logic [COUNT_W-1:0]   winner_resid,
  input  logic                 winner_residual,

  input  logic                 release_entry,

  output logic [1:0]           entry_ready,
  output logic [63:0]          entry_summary [2],
  output logic [NUM_BANKS-1:0] entry_mask [2],
  output logic [1:0]           entry_lane [2],
  output logic [1:0]           entry_candidate [2],

  output logic                 die_out_seen,
  output logic                 die_out_repairable,
  output logic [3:0]           die_out_winner
);

  // Starts are five cycles apart, which covers the capture's two cycles of
  // stale cap_ready after a start.
  localparam logic [2:0] START_GAP = 3'd4;

  logic                 parity;
  logic                 pop_parity;
  logic [2:0]           hold_off;
  logic                 start;
  logic [11:0]          sequence_number;
  logic [1:0]           occupied;
  logic [1:0]           scored;
  logic [1:0]           overflow;
  logic [1:0]           order;
  logic [1:0]           length;
  logic [1:0]           repairable;
  logic [11:0]          die_sequence [2];
  logic [3:0]           index [2];
  logic [COST_W-1:0]    cost [2];
  logic [COUNT_W-1:0]   resid [2];

  assign start = cap_ready & set_loaded[parity] & ~occupied[parity] & (hold_off == 3'd0);

  // Scheduler
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      parity <= 1'b0;
      hold_off <= 3'd0;
      sched_start <= 1'b0;
      start_parity <= 1'b0;
    end else begin
      sched_start <= start;
      if (start) begin
        parity <= ~parity;
        hold_off <= START_GAP;
        start_parity <= parity;
      end else if (hold_off != 3'd0) begin
        hold_off <= hold_off - 3'd1;
      end
    end
  end

  // The sequence number survives a march
  always_ff @(posedge clk) begin
    if (reset_core) begin
      sequence_number <= 12'd0;
    end else if (start && !reset_datapath) begin
      sequence_number <= sequence_number + 12'd1;
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      occupied <= 2'b00;
      scored <= 2'b00;
      pop_parity <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (start && (parity == 1'(p))) begin
          occupied[p] <= 1'b1;
          scored[p] <= 1'b0;
        end else if (release_entry && (pop_parity == 1'(p))) begin
          occupied[p] <= 1'b0;
          scored[p] <= 1'b0;
        end else if (winner_valid && (winner_parity == 1'(p))) begin
          scored[p] <= 1'b1;
        end
      end
      if (release_entry) begin
        pop_parity <= ~pop_parity;
      end
    end
  end

  // Entry fields
  for (genvar p = 0; p < 2; p++) begin : g_entry
    always_ff @(posedge clk) begin
      if (start && (parity == 1'(p))) begin
        entry_mask[p] <= cap_mask;
        overflow[p] <= cap_err[ERR_OVERFLOW];
        order[p] <= cap_err[ERR_ORDER];
        length[p] <= set_length_error[p];
        die_sequence[p] <= sequence_number;
      end
      if (winner_valid && (winner_parity == 1'(p))) begin
        index[p] <= winner_index;
        entry_lane[p] <= winner_lane;
        entry_candidate[p] <= winner_candidate;
        cost[p] <= winner_cost;
        resid[p] <= winner_resid;
        repairable[p] <= ~winner_residual & ~overflow[p] & ~order[p] & ~length[p];
      end
    end

    assign entry_summary[p] = {die_sequence[p], length[p], order[p], overflow[p], repairable[p],
                               entry_mask[p], index[p], resid[p], cost[p]};
  end

  assign entry_ready = occupied & scored;

  // Counter events at the end of a message
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      die_out_seen <= 1'b0;
    end else begin
      die_out_seen <= release_entry;
    end
  end

  always_ff @(posedge clk) begin
    die_out_repairable <= repairable[pop_parity];
    die_out_winner <= index[pop_parity];
  end

endmodule
