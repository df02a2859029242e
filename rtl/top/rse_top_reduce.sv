// Winner reduction over the lanes' final costs, in the north channel.
// The costs are registered beside each lane and pass a compare-select tree of
// four levels, two inside each lane, one inside each lane pair, and one across
// the capture after a wire stage. The key is {residual total != 0, cost}, and
// the left input, which always holds the lower candidate index, wins a tie.
module rse_top_reduce
  import rse_pkg::*;
(
  input  logic                                                    clk,
  input  logic                                                    reset_datapath,

  input  logic [NUM_LANES-1:0]                                    lr_valid,
  input  logic                                                    lr_parity,
  input  logic [NUM_LANES-1:0][COST_W*NUM_CANDIDATES-1:0]         lr_cost,
  input  logic [NUM_LANES-1:0][COUNT_W*NUM_CANDIDATES-1:0]        lr_resid,

  output logic                                                    costs_valid,
  output logic                                                    costs_parity,

  output logic                                                    winner_valid,
  output logic                                                    winner_parity,
  output logic [3:0]                                              winner_index,
  output logic [1:0]                                              winner_lane,
  output logic [1:0]                                              winner_candidate,
  output logic [COST_W-1:0]                                       winner_cost,
  output logic [COUNT_W-1:0]                                      winner_resid,
  output logic                                                    winner_residual
);

  typedef struct packed {
    logic               residual;
    logic [COST_W-1:0]  cost;
    logic [COUNT_W-1:0] resid;
    logic [3:0]         index;
  } entry_t;

  function automatic entry_t select(input entry_t left, input entry_t right);
    if ({right.residual, right.cost} < {left.residual, left.cost}) begin
      select = right;
    end else begin
      select = left;
    end
  endfunction

  logic [NUM_LANES-1:0][COST_W*NUM_CANDIDATES-1:0]         near_cost;
  logic [NUM_LANES-1:0][COUNT_W*NUM_CANDIDATES-1:0]        near_resid;
  logic [4:0]                                              stage_valid;
  logic [4:0]                                              stage_parity;
  entry_t             level1 [NUM_LANES][2];
  entry_t             level2 [NUM_LANES];
  entry_t             level3 [2];
  entry_t             wire_stage [2];
  entry_t             final_entry;

  // Beside each lane
  // The lanes run in lockstep, so lane 0's parity stands for all of them.
  always_ff @(posedge clk) begin
    near_cost <= lr_cost;
    near_resid <= lr_resid;
  end

  // Valid and parity through the tree
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], &lr_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_parity <= {stage_parity[3:0], lr_parity};
  end

  assign costs_valid = stage_valid[0];
  assign costs_parity = stage_parity[0];

  // Levels 1 and 2, inside each lane
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    entry_t leaf [NUM_CANDIDATES];

    for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : g_leaf
      logic [COST_W-1:0]  cost;
      logic [COUNT_W-1:0] resid;

      assign cost = near_cost[lane][COST_W*c +: COST_W];
      assign resid = near_resid[lane][COUNT_W*c +: COUNT_W];
      assign leaf[c] = {|resid, cost, resid, 4'(lane * NUM_CANDIDATES + c)};
    end

    always_ff @(posedge clk) begin
      if (NUM_CANDIDATES == 3) begin
        level1[lane][0] <= select(leaf[0], leaf[1]);
        level1[lane][1] <= leaf[NUM_CANDIDATES-1];
      end else begin
        level1[lane][0] <= leaf[0];
        level1[lane][1] <= leaf[NUM_CANDIDATES-1];
      end
      level2[lane] <= select(level1[lane][0], level1[lane][1]);
    end
  end

  // Level 3 in each pair, then the wire stage and level 4 across the capture
  always_ff @(posedge clk) begin
    level3[0] <= select(level2[0], level2[1]);
    level3[1] <= select(level2[2], level2[3]);
    wire_stage[0] <= level3[0];
    wire_stage[1] <= level3[1];
  end

  assign final_entry = select(wire_stage[0], wire_stage[1]);

  assign winner_valid = stage_valid[4];
  assign winner_parity = stage_parity[4];
  assign winner_index = final_entry.index;
  assign winner_lane = 2'(final_entry.index / 4'(NUM_CANDIDATES));
  assign winner_candidate = 2'(final_entry.index % 4'(NUM_CANDIDATES));
  assign winner_cost = final_entry.cost;
  assign winner_resid = final_entry.resid;
  assign winner_residual = final_entry.residual;

endmodule
