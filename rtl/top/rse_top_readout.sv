// Result readout, the summary beat followed by the winner's result words.
// Entries leave in die order. For each message the summary is staged for a
// cycle and put in the output buffer, and the 16 result words are read from
// every lane at once, one a cycle, keeping the winner lane's word. A beat's place in the buffer is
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
  localparam int STORE = DEPTH - 1;
  // rr_data holds a word three cycles after its read. It is registered beside
  // the lane in the fourth cycle, the winner lane's word is selected in the
  // fifth, and the beat is assembled in the sixth.
  localparam int READ_STAGES = 6;
  localparam int NEAR = READ_STAGES - 2;
  localparam int SELECTED = READ_STAGES - 1;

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
  logic [RESULT_W-1:0]                       selected_word;
  logic [RESULT_W-1:0]                       even_word;
  logic                                      summary_pending;
  logic [63:0]                               summary_word;

  logic                                      push;
  logic [63:0]                               push_data;
  logic                                      push_last;
  logic                                      pop;
  logic                                      head_free;
  logic                                      store_empty;
  logic                                      bypass;
  logic                                      store_push;
  logic                                      store_pop;
  logic                                      head_valid;
  logic                                      head_last;
  logic [63:0]                               head_data;
  logic [1:0]                                write_pointer;
  logic [1:0]                                read_pointer;
  logic [1:0]                                store_count;
  logic [63:0]                               store_data [STORE];
  logic                                      store_last [STORE];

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

  // The lanes' words come from across the strip, so the selection gets a
  // cycle of its own before the buffer.
  always_ff @(posedge clk) begin
    selected_word <= token_present[NEAR] ? near_data[lane] : '0;
    if (token_valid[SELECTED] && !token_odd[SELECTED]) begin
      even_word <= selected_word;
    end
  end

  // Summary
  // It is staged for a cycle so that the buffer's load enables come from
  // registers.
  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      summary_pending <= 1'b0;
    end else begin
      summary_pending <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      summary_word <= entry_summary[parity];
    end
  end

  // Buffer input
  always_comb begin
    if (summary_pending) begin
      push = 1'b1;
      push_data = summary_word;
      push_last = 1'b0;
    end else begin
      push = token_valid[SELECTED] & token_odd[SELECTED];
      push_data = {4'd0, selected_word, 4'd0, even_word};
      push_last = token_last[SELECTED];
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
  // The head register drives the port and three entries wait behind it. A new
  // beat goes straight to the head when nothing waits, so res_ready steers
  // only the head and the pointers.
  assign pop = head_valid & res_ready;
  assign head_free = ~head_valid | pop;
  assign store_empty = store_count == 2'd0;
  assign bypass = push & head_free & store_empty;
  assign store_push = push & ~bypass;
  assign store_pop = head_free & ~store_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      store_data[write_pointer] <= push_data;
      store_last[write_pointer] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      store_count <= 2'd0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 2'(STORE - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == 2'(STORE - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      store_count <= store_count + {1'b0, store_push} - {1'b0, store_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= store_empty ? push_data : store_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_datapath) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
    end else if (head_free) begin
      head_valid <= push | ~store_empty;
      head_last <= store_empty ? push_last : store_last[read_pointer];
    end
  end

  assign res_valid = head_valid;
  assign res_last = head_last;
  assign res_data = head_data;
  assign release_entry = pop & head_last;

endmodule
