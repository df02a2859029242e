// Result readout, the summary beat followed by the winner's result words.
// Entries leave in die order. For each message the summary goes straight into
// the output buffer, and the 16 result words are read from every lane at once,
// one a cycle, keeping the winner lane's word. A beat's place in the buffer is
// reserved before its first read, so back-pressure on res_ready never drops
// data that is still on its way from the lanes.
module rse_top_readout
  import rse_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset_datapath,

  input  logic [1:0]                                entry_ready,
  input  logic [63:0]                               entry_summary [2],
  input  logic [NUM_BANKS-1:0]                      entry_mask [2],
  input  logic [1:0]                                entry_lane [2],
  input  logic [1:0]                                entry_candidate [2],
  output logic                                      release_entry,

  output logic                                      rr_valid,
  output logic                                      rr_parity,
  output logic [5:0]                                rr_addr,
  input  logic [NUM_LANES-1:0][RESULT_W-1:0]        rr_data,

  output logic                                      res_valid,
  input  logic                                      res_ready,
  output logic                                      res_last,
  output logic [63:0]                               res_data
);

  localparam int DEPTH = 4;
  // rr_data holds a word three cycles after its read. It is registered beside
  // the lane in the fourth cycle, and the beat is assembled in the fifth.
  localparam int READ_STAGES = 5;

  logic                                      parity;
  logic                                      busy;
  logic [3:0]                                bank;
  logic [1:0]                                lane;
  logic [1:0]                                candidate;
  logic [NUM_BANKS-1:0]                      mask;
  logic [2:0]                                reserved;
  logic                                      room;
  logic                                      start;
  logic                                      issue;
  logic                                      in_flight;
  logic                                      reserve;

  logic [READ_STAGES-1:0]                    token_valid;
  logic [READ_STAGES-1:0]                    token_odd;
  logic [READ_STAGES-1:0]                    token_present;
  logic [READ_STAGES-1:0]                    token_last;
  logic [NUM_LANES-1:0][RESULT_W-1:0]        near_data;
  logic [RESULT_W-1:0]                       lane_word;
  logic [RESULT_W-1:0]                       even_word;

  logic                                      push;
  logic [63:0]                               push_data;
  logic                                      push_last;
  logic                                      pop;
  logic [DEPTH-1:0]                          buffer_valid;
  logic [63:0]                 buffer_data [DEPTH];
  logic [DEPTH-1:0]                          buffer_last;

  assign room = reserved < 3'(DEPTH);
  assign in_flight = |token_valid;
  assign start = ~busy & ~in_flight & entry_ready[parity] & room;
  assign issue = busy & (bank[0] | room);

  // Message sequence
  // The next message waits for the last word of this one to be assembled,
  // so the buffer only ever sees one writer.
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      parity <= 1'b0;
      busy <= 1'b0;
      bank <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      bank <= 4'd0;
    end else if (issue) begin
      bank <= bank + 4'd1;
      if (bank == 4'd15) begin
        busy <= 1'b0;
        parity <= ~parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane <= entry_lane[parity];
      candidate <= entry_candidate[parity];
      mask <= entry_mask[parity];
    end
  end

  // Result reads, the same request to every lane
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rr_parity <= parity;
      rr_addr <= {bank, candidate};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[READ_STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    token_odd <= {token_odd[READ_STAGES-2:0], bank[0]};
    token_present <= {token_present[READ_STAGES-2:0], mask[bank]};
    token_last <= {token_last[READ_STAGES-2:0], bank == 4'd15};
  end

  // Word capture beside each lane, then the winner lane's word
  always_ff @(posedge clk) begin
    near_data <= rr_data;
  end

  assign lane_word = token_present[READ_STAGES-1] ? near_data[lane] : '0;

  always_ff @(posedge clk) begin
    if (token_valid[READ_STAGES-1] && !token_odd[READ_STAGES-1]) begin
      even_word <= lane_word;
    end
  end

  // Buffer input
  always_comb begin
    if (start) begin
      push = 1'b1;
      push_data = entry_summary[parity];
      push_last = 1'b0;
    end else begin
      push = token_valid[READ_STAGES-1] & token_odd[READ_STAGES-1];
      push_data = {4'd0, lane_word, 4'd0, even_word};
      push_last = token_last[READ_STAGES-1];
    end
  end

  // Reservations
  assign reserve = start | (issue & ~bank[0]);

  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, reserve} - {2'd0, pop};
    end
  end

  // Output buffer
  // Entry 0 drives the port. A pop shifts the others down, and a push lands
  // in the first entry that is free after the shift.
  assign pop = buffer_valid[0] & res_ready;

  for (genvar k = 0; k < DEPTH; k++) begin : g_buffer
    logic above_valid;
    logic below_valid;
    logic shift_in;
    logic load;

    if (k == DEPTH - 1) begin : g_top
      assign above_valid = 1'b0;
    end else begin : g_inner
      assign above_valid = buffer_valid[k+1];
    end
    if (k == 0) begin : g_bottom
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = buffer_valid[k-1];
    end

    assign shift_in = pop & above_valid;
    assign load = push & (pop ? (buffer_valid[k] & ~above_valid) : (~buffer_valid[k] & below_valid));

    always_ff @(posedge clk) begin
      if (shift_in) begin
        buffer_data[k] <= buffer_data[(k + 1) % DEPTH];
      end else if (load) begin
        buffer_data[k] <= push_data;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_datapath) begin
        buffer_valid[k] <= 1'b0;
        buffer_last[k] <= 1'b0;
      end else if (pop) begin
        buffer_valid[k] <= above_valid | load;
        buffer_last[k] <= shift_in ? buffer_last[(k + 1) % DEPTH] : push_last;
      end else begin
        buffer_valid[k] <= buffer_valid[k] | load;
        if (load) begin
          buffer_last[k] <= push_last;
        end
      end
    end
  end

  assign res_valid = buffer_valid[0];
  assign res_last = buffer_last[0];
  assign res_data = buffer_data[0];
  assign release_entry = pop & buffer_last[0];

endmodule
