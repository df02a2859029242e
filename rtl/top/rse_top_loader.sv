// Candidate loader, from the candidate link to the table write words.
// Beats enter through a two-entry skid buffer, so cand_ready can come from a
// register. Each beat is addressed from its position in the set and sent to its
// side's station as two halves on consecutive cycles. A set goes into the
// table of its parity only when that table is free, and the scheduler sees it
// loaded a few cycles after its last word has reached every lane.
module rse_top_loader
  import rse_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_datapath,
  input  logic                 link_hold,

  input  logic                 cand_valid,
  output logic                 cand_ready,
  input  logic                 cand_last,
  input  logic [TABLE_W-1:0]   cand_data,

  input  logic                 table_release,
  input  logic                 table_release_parity,
  input  logic                 set_taken,
  input  logic                 set_taken_parity,

  output logic [TW_THRU_W-1:0] tw_west,
  output logic [TW_THRU_W-1:0] tw_east,
  output logic [1:0]           set_loaded,
  output logic [1:0]           set_length_error,
  output logic                 cand_beat_seen,
  output logic                 cand_last_seen
);

  localparam int HALF_W = TABLE_W / 2;
  localparam int HIGH_W = TAB_USED_W - HALF_W;
  localparam int BEAT_W = TAB_USED_W + 1;
  // A word on the west station is on the outer lane's port two cycles later.
  // The extra delay keeps the first prefetch of the set at least four cycles
  // behind the last word, with margin, whatever the capture's start latency.
  localparam int LOADED_DELAY = 5;

  logic                     accept;
  logic                     consume;
  logic                     head_valid;
  logic [BEAT_W-1:0]        head_beat;
  logic                     skid_valid;
  logic [BEAT_W-1:0]        skid_beat;
  logic                     head_free;
  logic                     skid_valid_next;
  logic [BEAT_W-1:0]        input_beat;

  logic                     parity;
  logic                     in_set;
  logic                     overrun;
  logic                     side;
  logic [1:0]               candidate;
  logic                     pair_lane;
  logic [3:0]               bank;
  logic [1:0]               table_busy;
  logic                     at_end;
  logic                     beat_last;
  logic                     write_beat;
  logic                     set_end;
  logic                     outer;
  logic [5:0]               address;

  logic [1:0]               high_pending;
  logic [1:0]               side_valid;
  logic [1:0]               side_outer;
  logic [1:0]               side_parity;
  logic [1:0]               side_half;
  logic [5:0]               side_address [2];
  logic [HALF_W-1:0]        side_data [2];
  logic [HIGH_W-1:0]        high_data [2];

  logic [LOADED_DELAY-1:0]  end_pipe;
  logic [LOADED_DELAY-1:0]  end_parity_pipe;
  logic                     unused_cand_bits;

  // Link snoop for the counters
  assign accept = cand_valid & cand_ready;

  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      cand_beat_seen <= 1'b0;
      cand_last_seen <= 1'b0;
    end else begin
      cand_beat_seen <= accept;
      cand_last_seen <= accept & cand_last;
    end
  end

  // Skid buffer
  // cand_ready is low whenever the skid entry is full, so a beat accepted
  // while the head is stalled always finds room there.
  assign input_beat = {cand_last, cand_data[TAB_USED_W-1:0]};
  assign unused_cand_bits = ^cand_data[TABLE_W-1:TAB_USED_W];
  assign head_free = ~head_valid | consume;
  assign skid_valid_next = skid_valid ? ~head_free : (accept & ~head_free);

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_beat <= skid_valid ? skid_beat : input_beat;
    end
    if (accept && !head_free) begin
      skid_beat <= input_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cand_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      cand_ready <= ~skid_valid_next & ~link_hold;
    end
  end

  // Beat position
  // Beat n goes to side n mod 2, and the pair n div 2 steps through
  // candidate, lane of the pair and bank, in that order.
  // A side sends a word's high half in the cycle after its low half, so a
  // beat waits while its side still has a high half to send. Within a set the
  // sides alternate and this never holds; it holds after a set of odd length
  // whose next set follows at once, and costs one cycle then.
  assign beat_last = head_beat[TAB_USED_W];
  assign consume = head_valid & (in_set | ~table_busy[parity]) & ~high_pending[side];
  assign write_beat = consume & ~overrun;
  assign set_end = consume & beat_last;
  assign at_end = side & (candidate == 2'(NUM_CANDIDATES - 1)) & pair_lane & (bank == 4'd15);
  assign outer = side ? pair_lane : ~pair_lane;
  assign address = {bank, candidate};

  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      parity <= 1'b0;
      in_set <= 1'b0;
      overrun <= 1'b0;
      side <= 1'b0;
      candidate <= 2'd0;
      pair_lane <= 1'b0;
      bank <= 4'd0;
    end else if (set_end) begin
      parity <= ~parity;
      in_set <= 1'b0;
      overrun <= 1'b0;
      side <= 1'b0;
      candidate <= 2'd0;
      pair_lane <= 1'b0;
      bank <= 4'd0;
    end else if (write_beat) begin
      in_set <= 1'b1;
      overrun <= at_end;
      side <= ~side;
      if (side) begin
        if (candidate == 2'(NUM_CANDIDATES - 1)) begin
          candidate <= 2'd0;
          pair_lane <= ~pair_lane;
          if (pair_lane) begin
            bank <= bank + 4'd1;
          end
        end else begin
          candidate <= candidate + 2'd1;
        end
      end
    end
  end

  // Set length and table ownership
  // A table is taken by the first beat of a set and freed by the final costs
  // of the die that scored with it.
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      table_busy <= 2'b00;
      set_length_error <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (consume && !in_set && (parity == 1'(p))) begin
          table_busy[p] <= 1'b1;
        end else if (table_release && (table_release_parity == 1'(p))) begin
          table_busy[p] <= 1'b0;
        end
        // After the last word the position has wrapped and stops there, so a
        // late cand_last finds at_end low as well.
        if (set_end && (parity == 1'(p))) begin
          set_length_error[p] <= ~at_end;
        end
      end
    end
  end

  // Loaded flags
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      end_pipe <= '0;
      set_loaded <= 2'b00;
    end else begin
      end_pipe <= {end_pipe[LOADED_DELAY-2:0], set_end};
      for (int p = 0; p < 2; p++) begin
        if (end_pipe[LOADED_DELAY-1] && (end_parity_pipe[LOADED_DELAY-1] == 1'(p))) begin
          set_loaded[p] <= 1'b1;
        end else if (set_taken && (set_taken_parity == 1'(p))) begin
          set_loaded[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    end_parity_pipe <= {end_parity_pipe[LOADED_DELAY-2:0], parity};
  end

  // Side words
  // Both halves carry the same address. The high half has zeros in bits
  // [255:240], which is what the tables store.
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic take;

    assign take = write_beat & (side == 1'(s));

    always_ff @(posedge clk) begin
      if (take) begin
        high_data[s] <= head_beat[TAB_USED_W-1:HALF_W];
        side_outer[s] <= outer;
        side_parity[s] <= parity;
        side_half[s] <= 1'b0;
        side_address[s] <= address;
        side_data[s] <= head_beat[HALF_W-1:0];
      end else if (high_pending[s]) begin
        side_half[s] <= 1'b1;
        side_data[s] <= {{(HALF_W - HIGH_W){1'b0}}, high_data[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (reset_datapath) begin
        high_pending[s] <= 1'b0;
        side_valid[s] <= 1'b0;
      end else begin
        high_pending[s] <= take;
        side_valid[s] <= take | high_pending[s];
      end
    end
  end

  assign tw_west = {side_outer[0], side_valid[0], side_parity[0], side_half[0], side_address[0], side_data[0]};
  assign tw_east = {side_outer[1], side_valid[1], side_parity[1], side_half[1], side_address[1], side_data[1]};

endmodule
