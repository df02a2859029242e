// Result queue, result SRAM ports and the result read port.
// Each run's words enter a two-entry queue and leave its head one candidate a
// cycle, written to the result SRAM of the run's parity at {bank, candidate} and
// passed on to the cost stage. Reads from the rr port share the SRAM ports, with
// the queue's writes taking precedence.
module rse_lane_result
  import rse_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    hold,

  input  logic                                    push,
  input  logic [NUM_CANDIDATES-1:0][RESULT_W-1:0] push_word,
  input  logic [3:0]                              push_bank,
  input  logic                                    push_parity,
  input  logic                                    push_first,
  input  logic                                    push_last,

  output logic [1:0]                              result_ce,
  output logic [1:0]                              result_we,
  output logic [1:0][5:0]                         result_addr,
  output logic [RESULT_W-1:0]                     result_wdata,
  input  logic [1:0][RESULT_W-1:0]                result_rdata,

  input  logic                                    rr_valid,
  input  logic                                    rr_parity,
  input  logic [5:0]                              rr_addr,
  output logic [RESULT_W-1:0]                     rr_data,

  output logic                                    drain_valid,
  output logic [RESULT_W-1:0]                     drain_word,
  output logic [1:0]                              drain_cand,
  output logic                                    drain_parity,
  output logic                                    drain_first,
  output logic                                    drain_done
);

  localparam int CAND_W = 2;
  localparam logic [CAND_W-1:0] LAST_CAND = CAND_W'(NUM_CANDIDATES - 1);

  // Queue entries
  // Runs start at least three cycles apart, so the ends of two runs k apart are at
  // least 3k - 2 cycles apart, while a run drains in NUM_CANDIDATES (at most three)
  // cycles. When a run ends, the run two ahead of it has therefore left at least
  // two cycles earlier, and two entries are enough. A push meets a full queue only
  // if the broadcast breaks the run spacing.
  logic                                    head_valid;
  logic [NUM_CANDIDATES-1:0][RESULT_W-1:0] head_word;
  logic [3:0]                              head_bank;
  logic                                    head_parity;
  logic                                    head_first;
  logic                                    head_last;
  logic                                    next_valid;
  logic [NUM_CANDIDATES-1:0][RESULT_W-1:0] next_word;
  logic [3:0]                              next_bank;
  logic                                    next_parity;
  logic                                    next_first;
  logic                                    next_last;
  logic [CAND_W-1:0]                       cand;
  logic                                    pop;

  assign pop = head_valid && cand == LAST_CAND;

  always_ff @(posedge clk) begin
    if (hold) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      cand <= '0;
    end else begin
      head_valid <= next_valid || push || (head_valid && !pop);
      next_valid <= (head_valid && !pop && (next_valid || push)) || (next_valid && pop && push);
      if (pop)
        cand <= '0;
      else if (head_valid)
        cand <= cand + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      next_word <= push_word;
      next_bank <= push_bank;
      next_parity <= push_parity;
      next_first <= push_first;
      next_last <= push_last;
    end
    if (!head_valid || pop) begin
      if (next_valid) begin
        head_word <= next_word;
        head_bank <= next_bank;
        head_parity <= next_parity;
        head_first <= next_first;
        head_last <= next_last;
      end else begin
        head_word <= push_word;
        head_bank <= push_bank;
        head_parity <= push_parity;
        head_first <= push_first;
        head_last <= push_last;
      end
    end
  end

  // Head word of the current candidate
  always_comb begin
    drain_word = head_word[0];
    for (int c = 1; c < NUM_CANDIDATES; c++) begin
      if (cand == CAND_W'(c))
        drain_word = head_word[c];
    end
  end

  assign drain_valid = head_valid;
  assign drain_cand = cand;
  assign drain_parity = head_parity;
  assign drain_first = head_first;
  assign drain_done = head_last && cand == LAST_CAND;

  // SRAM ports
  // The top reads a result SRAM only while no run of its parity is written, so a
  // read never meets a write. Should it happen, the write goes ahead and the read
  // is dropped, and rr_data keeps its previous word.
  logic [1:0] write_hit;
  logic [1:0] read_hit;

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign write_hit[p] = head_valid && head_parity == 1'(p);
    assign read_hit[p] = rr_valid && !hold && rr_parity == 1'(p) && !write_hit[p];
    assign result_ce[p] = write_hit[p] || read_hit[p];
    assign result_we[p] = write_hit[p];
    assign result_addr[p] = write_hit[p] ? {head_bank, cand} : rr_addr;
  end

  assign result_wdata = drain_word;

  // Read return, two cycles after the request
  logic read1_valid;
  logic read1_parity;
  logic read2_valid;
  logic read2_parity;

  always_ff @(posedge clk) begin
    if (hold) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_hit != '0;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_parity <= rr_parity;
    read2_parity <= read1_parity;
    if (read2_valid)
      rr_data <= result_rdata[read2_parity];
  end

endmodule
