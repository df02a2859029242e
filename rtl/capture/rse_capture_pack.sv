// Record packing and die bookkeeping. Record n of a die goes to slot SRAM
// n mod 8 at address n div 8, so each beat's records are compacted and rotated
// by the die's running count in one crossbar, with one write per SRAM at most.
// The same stage tracks the current bank, opens runs, discards records past
// the limit and raises the order and overflow flags. Run table updates leave
// registered, one cycle behind, together with the SRAM writes.
module rse_capture_pack
  import rse_pkg::*;
(
  input  logic                   clk,
  input  logic                   clear,

  input  logic                   beat_valid,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic                   beat_parity,
  input  logic [SLOTS-1:0]       beat_slots,
  input  logic [3*SLOTS-1:0]     beat_rank,
  input  logic [3:0]             beat_count,
  input  logic [3:0]             beat_bank,
  input  logic                   beat_mixed,
  input  logic [SLOTS*REC_W-1:0] beat_data,

  output logic [SLOTS*REC_W-1:0] write_data,
  output logic [8*SLOTS-1:0]     write_addr,
  output logic [SLOTS-1:0]       write_a,
  output logic [SLOTS-1:0]       write_b,

  output logic                   run_write,
  output logic                   run_parity,
  output logic                   run_restart,
  output logic                   run_keep,
  output logic                   run_open,
  output logic [3:0]             run_bank,
  output logic [10:0]            run_first,
  output logic [11:0]            run_count,
  output logic [1:0]             run_error,
  output logic                   run_done
);

  logic [11:0]      total;
  logic [11:0]      run_total;
  logic [3:0]       bank;
  logic             started;

  logic             records;
  logic             open;
  logic             misordered;
  logic             near_full;
  logic [3:0]       room;
  logic [3:0]       kept;
  logic             overflow;
  logic [11:0]      total_next;
  logic [11:0]      run_next;
  logic [3:0]       bank_next;

  logic [2:0]       offset [SLOTS];
  logic [SLOTS-1:0] select [SLOTS];
  logic [REC_W-1:0] routed [SLOTS];
  logic [SLOTS-1:0] slot_write;

  // Run decisions
  assign records = beat_count != 4'd0;
  assign open = records & (~started | (beat_bank > bank));
  assign misordered = beat_mixed | (records & started & (beat_bank < bank));
  assign bank_next = open ? beat_bank : bank;

  // Record limit
  // Only the last row can be partly free, so the room left is 8 - (total mod 8)
  // there, none once the die holds 2,048, and a whole beat anywhere else.
  assign near_full = &total[10:3];
  assign room = 4'd8 - {1'b0, total[2:0]};

  always_comb begin
    if (total[11]) begin
      kept = 4'd0;
    end else if (near_full && (beat_count > room)) begin
      kept = room;
    end else begin
      kept = beat_count;
    end
  end

  assign overflow = kept != beat_count;
  assign total_next = total + 12'(kept);
  assign run_next = (open ? 12'd0 : run_total) + 12'(kept);

  // Die state
  always_ff @(posedge clk) begin
    if (clear) begin
      total <= '0;
      run_total <= '0;
      started <= 1'b0;
    end else if (beat_valid) begin
      total <= beat_last ? 12'd0 : total_next;
      run_total <= beat_last ? 12'd0 : run_next;
      started <= ~beat_last & (started | records);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      bank <= bank_next;
    end
  end

  // Crossbar
  // SRAM s takes the record of rank (s - total) mod 8, which is the one that
  // lands on it after compaction and rotation.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      offset[s] = 3'(s) - total[2:0];
      slot_write[s] = beat_valid & ({1'b0, offset[s]} < kept);
      for (int k = 0; k < SLOTS; k++) begin
        select[s][k] = beat_slots[k] & (beat_rank[3*k +: 3] == offset[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      routed[s] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        routed[s] = routed[s] | ({REC_W{select[s][k]}} & beat_data[k*REC_W +: REC_W]);
      end
    end
  end

  // SRAM write registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      write_data[s*REC_W +: REC_W] <= routed[s];
      write_addr[8*s +: 8] <= total[10:3] + 8'(s < int'(total[2:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_a <= '0;
      write_b <= '0;
    end else begin
      write_a <= slot_write & {SLOTS{~beat_parity}};
      write_b <= slot_write & {SLOTS{beat_parity}};
    end
  end

  // Run table update
  always_ff @(posedge clk) begin
    if (clear) begin
      run_write <= 1'b0;
    end else begin
      run_write <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    run_parity <= beat_parity;
    run_restart <= beat_first;
    run_keep <= records;
    run_open <= open;
    run_bank <= bank_next;
    run_first <= total[10:0];
    run_count <= run_next;
    run_error[ERR_OVERFLOW] <= overflow;
    run_error[ERR_ORDER] <= misordered;
    run_done <= beat_last;
  end

endmodule
