// Fail link input buffer and beat decode. Beats land in a two-entry buffer so
// that fail_ready can come straight from a register and still take one beat a
// cycle. The head beat leaves the buffer when its die owns a set, and on the
// way out we find its records, their packed order, its bank and a mixed-bank
// flag, which the packer registers one stage later.
module rse_capture_input
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   clear,
  input  logic                   link_hold,

  input  logic                   fail_valid,
  output logic                   fail_ready,
  input  logic                   fail_last,
  input  logic [SLOTS*REC_W-1:0] fail_data,

  input  logic [1:0]             set_free,
  output logic                   claim,
  output logic                   claim_parity,

  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic                   beat_parity,
  output logic [SLOTS-1:0]       beat_slots,
  output logic [3*SLOTS-1:0]     beat_rank,
  output logic [3:0]             beat_count,
  output logic [3:0]             beat_bank,
  output logic                   beat_mixed,
  output logic [SLOTS*REC_W-1:0] beat_data
);

  logic                   hold;
  logic                   push;
  logic                   pop;
  logic                   head_valid;
  logic                   head_last;
  logic [SLOTS*REC_W-1:0] head_data;
  logic                   spare_valid;
  logic                   spare_last;
  logic [SLOTS*REC_W-1:0] spare_data;
  logic                   head_from_spare;
  logic                   head_from_link;
  logic                   spare_from_link;
  logic                   head_load;
  logic                   spare_load;
  logic [1:0]             occupancy;
  logic                   room;
  logic                   receive_parity;
  logic                   receive_blocked;
  logic                   write_open;
  logic                   write_parity;

  logic [SLOTS-1:0]       slots;
  logic [1:0]             pair [4];
  logic [2:0]             quad [2];
  logic [3:0]             rank [SLOTS+1];
  logic [SLOTS-1:0]       leading;
  logic [3:0]             bank;
  logic [3:0]             any_one;
  logic [3:0]             any_zero;

  // Link handshake
  assign push = fail_valid & fail_ready;
  assign pop = head_valid & (write_open | set_free[write_parity]);

  always_ff @(posedge clk) begin
    hold <= link_hold;
  end

  // Buffer moves
  assign head_from_spare = pop & spare_valid;
  assign head_from_link = push & (~head_valid | (pop & ~spare_valid));
  assign spare_from_link = push & head_valid & (spare_valid | ~pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_from_spare | head_from_link | (head_valid & ~pop);
      spare_valid <= spare_from_link | (spare_valid & ~pop);
    end
  end

  // Entry loads
  // An entry's record register loads on conditions that fail_valid does not
  // enter, since these enables drive clock gates whose clock is taken early in
  // the tree: the link's valid at the partition pin only reaches the entries'
  // valid flags. An empty head loads the link every cycle, and so does a head
  // that leaves with no spare behind it; the spare loads the link while it is
  // empty behind a head that stays. Without a beat the entry's flag stays
  // clear, so the word loaded is never read. Both entries are never full
  // while fail_ready is high (its occupancy term counts the beat in flight), so
  // spare_from_link is push under the spare's enable, and the head's word comes
  // from the spare exactly when the spare holds one.
  assign head_load = ~head_valid | pop;
  assign spare_load = head_valid & ~spare_valid & ~pop;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_last <= spare_valid ? spare_last : fail_last;
      head_data <= spare_valid ? spare_data : fail_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_last <= fail_last;
      spare_data <= fail_data;
    end
  end

  // Ready
  // We count the beat that may arrive while the registered ready is still high,
  // so the buffer never needs a third entry.
  assign occupancy = 2'(head_valid) + 2'(spare_valid) + 2'(fail_ready) - 2'(pop);
  assign room = occupancy < 2'd2;

  // Parity alone is enough to tell whether the die being received already owns
  // its set. The only case where the die at the buffer head is two dies behind
  // needs both entries full, and then ready is low anyway.
  assign receive_blocked = ~set_free[receive_parity] & ~(write_open & (write_parity == receive_parity));

  always_ff @(posedge clk) begin
    if (clear) begin
      fail_ready <= 1'b0;
      receive_parity <= 1'b0;
    end else begin
      fail_ready <= ~hold & room & ~receive_blocked;
      receive_parity <= receive_parity ^ (push & fail_last);
    end
  end

  // Set claim at the buffer head
  assign claim = pop & ~write_open;
  assign claim_parity = write_parity;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_open <= 1'b0;
      write_parity <= 1'b0;
    end else if (pop) begin
      write_open <= ~head_last;
      write_parity <= write_parity ^ head_last;
    end
  end

  // Records and their packed order
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slots[k] = |head_data[k*REC_W+REC_MASK_LSB +: 32];
    end
  end

  // Prefix counts as a tree, since a chain of eight adders is too deep here
  assign pair[0] = 2'(slots[0]) + 2'(slots[1]);
  assign pair[1] = 2'(slots[2]) + 2'(slots[3]);
  assign pair[2] = 2'(slots[4]) + 2'(slots[5]);
  assign pair[3] = 2'(slots[6]) + 2'(slots[7]);
  assign quad[0] = 3'(pair[0]) + 3'(pair[1]);
  assign quad[1] = 3'(pair[2]) + 3'(pair[3]);

  assign rank[0] = 4'd0;
  assign rank[1] = 4'(slots[0]);
  assign rank[2] = 4'(pair[0]);
  assign rank[3] = 4'(pair[0]) + 4'(slots[2]);
  assign rank[4] = 4'(quad[0]);
  assign rank[5] = 4'(quad[0]) + 4'(slots[4]);
  assign rank[6] = 4'(quad[0]) + 4'(pair[2]);
  assign rank[7] = 4'(quad[0]) + 4'(pair[2]) + 4'(slots[6]);
  assign rank[8] = 4'(quad[0]) + 4'(quad[1]);

  // Beat bank from the first record
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      leading[k] = slots[k] & ~|(slots & SLOTS'((1 << k) - 1));
    end
  end

  always_comb begin
    bank = '0;
    for (int k = 0; k < SLOTS; k++) begin
      bank = bank | ({4{leading[k]}} & head_data[k*REC_W+REC_BANK_LSB +: 4]);
    end
  end

  // Mixed banks
  // Two records differ in bank exactly when some bank bit is seen both set and
  // clear, which avoids comparing every record with the beat bank.
  always_comb begin
    any_one = '0;
    any_zero = '0;
    for (int k = 0; k < SLOTS; k++) begin
      any_one = any_one | ({4{slots[k]}} & head_data[k*REC_W+REC_BANK_LSB +: 4]);
      any_zero = any_zero | ({4{slots[k]}} & ~head_data[k*REC_W+REC_BANK_LSB +: 4]);
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= ~write_open;
    beat_last <= head_last;
    beat_parity <= write_parity;
    beat_slots <= slots;
    beat_count <= rank[SLOTS];
    beat_bank <= bank;
    beat_mixed <= |(any_one & any_zero);
    beat_data <= head_data;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      beat_rank[3*k +: 3] <= rank[k][2:0];
    end
  end

endmodule
