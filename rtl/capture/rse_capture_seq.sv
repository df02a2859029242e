// Broadcast sequencer. After a start it walks the die's bank-present mask and
// turns each present bank into a run descriptor (rows, edge slots, markers).
// Descriptors pass a prefetch slot and up to two armed entries before the row
// engine sends them, one row a cycle and at least three cycles a run. A
// prefetch goes out once the run before it is sure to start within three
// cycles, and a run starts no earlier than six cycles after its own prefetch,
// which places the next prefetch exactly three cycles ahead of each first row
// in steady flow.
module rse_capture_seq
  import rse_pkg::*;
(
  input  logic                    clk,
  input  logic                    clear,

  input  logic                    sched_start,
  output logic                    cap_ready,
  output logic [NUM_BANKS-1:0]    cap_mask,
  output logic [1:0]              cap_err,

  input  logic [1:0]              set_full,
  input  logic [NUM_BANKS-1:0]    mask_a,
  input  logic [NUM_BANKS-1:0]    mask_b,
  input  logic [1:0]              flags_a,
  input  logic [1:0]              flags_b,
  input  logic [11*NUM_BANKS-1:0] firsts_a,
  input  logic [11*NUM_BANKS-1:0] firsts_b,
  input  logic [12*NUM_BANKS-1:0] counts_a,
  input  logic [12*NUM_BANKS-1:0] counts_b,

  output logic                    take,
  output logic                    take_parity,
  output logic                    release_set,
  output logic                    release_parity,

  output logic [1:0]              read_enable,
  output logic [7:0]              read_addr,
  output logic [BC_W-1:BC_SLOT_LSB] control
);

  typedef struct packed {
    logic       parity;
    logic [3:0] bank;
    logic [7:0] first_row;
    logic [7:0] last_row;
    logic [2:0] first_slot;
    logic [2:0] last_slot;
    logic       die_first;
    logic       die_last;
    logic       empty;
  } run_t;

  typedef struct packed {
    run_t       run;
    logic       single;
    logic [7:0] span;
  } armed_t;

  // Start
  logic                    started;
  logic                    parity;

  // Bank finder
  logic                    find_active;
  logic                    find_parity;
  logic [NUM_BANKS-1:0]    find_left;
  logic                    find_first;
  logic [NUM_BANKS-1:0]    lowest;
  logic [3:0]              find_bank;
  logic [11*NUM_BANKS-1:0] firsts;
  logic [12*NUM_BANKS-1:0] counts;
  logic [10:0]             find_record;
  logic [11:0]             find_count;
  logic                    find_empty;
  logic                    find_last;
  logic                    find_take;

  // Descriptor stage
  logic                    stage_valid;
  logic                    stage_parity;
  logic [3:0]              stage_bank;
  logic [10:0]             stage_record;
  // A whole-die run of 2,048 records ends correctly modulo 2,048, so the top
  // count bit is not needed for the row range.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]             stage_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    stage_die_first;
  logic                    stage_die_last;
  logic                    stage_empty;
  logic                    stage_take;
  logic [10:0]             stage_end;

  // Prefetch slot and armed entries
  logic                    next_valid;
  run_t                    next_run;
  armed_t                  next_armed;
  logic [7:0]              next_rows;
  logic                    prefetch;
  logic                    first_valid;
  logic [2:0]              first_age;
  armed_t                  first_armed;
  logic                    second_valid;
  logic [2:0]              second_age;
  armed_t                  second_armed;
  logic                    busy;

  // Row engine
  logic [7:0]              run_left;
  logic                    rows_pending;
  logic [7:0]              row;
  logic [7:0]              run_last_row;
  logic [2:0]              run_last_slot;
  logic [3:0]              run_bank;
  logic                    run_parity;
  logic                    run_die_last;
  logic                    start_now;
  logic                    go_on;
  logic                    emit;
  logic                    at_last_row;
  logic [2:0]              low_slot;
  logic [2:0]              high_slot;
  logic [SLOTS-1:0]        slot_valid;
  logic [3:0]              word_bank;
  logic                    word_parity;
  logic                    word_die_last;

  // Start and readiness
  always_ff @(posedge clk) begin
    if (clear) begin
      started <= 1'b0;
      parity <= 1'b0;
    end else begin
      started <= sched_start;
      parity <= parity ^ started;
    end
  end

  assign take = started;
  assign take_parity = parity;

  assign busy = find_active | stage_valid | next_valid | first_valid | second_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      cap_ready <= 1'b0;
      cap_mask <= '0;
      cap_err <= '0;
    end else begin
      cap_ready <= ~started & ~busy & set_full[parity];
      cap_mask <= parity ? mask_b : mask_a;
      cap_err <= parity ? flags_b : flags_a;
    end
  end

  // Bank finder
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lowest[b] = find_left[b] & ~|(find_left & NUM_BANKS'((1 << b) - 1));
    end
  end

  assign firsts = find_parity ? firsts_b : firsts_a;
  assign counts = find_parity ? counts_b : counts_a;

  always_comb begin
    find_bank = '0;
    find_record = '0;
    find_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      find_bank = find_bank | ({4{lowest[b]}} & 4'(b));
      find_record = find_record | ({11{lowest[b]}} & firsts[11*b +: 11]);
      find_count = find_count | ({12{lowest[b]}} & counts[12*b +: 12]);
    end
  end

  assign find_empty = find_left == '0;
  assign find_last = (find_left & ~lowest) == '0;
  assign find_take = find_active & (~stage_valid | stage_take);

  always_ff @(posedge clk) begin
    if (clear) begin
      find_active <= 1'b0;
    end else if (started) begin
      find_active <= 1'b1;
    end else if (find_take && find_last) begin
      find_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      find_parity <= parity;
      find_left <= parity ? mask_b : mask_a;
      find_first <= 1'b1;
    end else if (find_take) begin
      find_left <= find_left & ~lowest;
      find_first <= 1'b0;
    end
  end

  // Descriptor stage
  // An empty die becomes one row of bank 0 with no slot valid, so it is given
  // a count of one.
  assign stage_take = stage_valid & (~next_valid | prefetch);

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 1'b0;
    end else if (find_take) begin
      stage_valid <= 1'b1;
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (find_take) begin
      stage_parity <= find_parity;
      stage_bank <= find_bank;
      stage_record <= find_record;
      stage_count <= find_empty ? 12'd1 : find_count;
      stage_die_first <= find_first;
      stage_die_last <= find_last;
      stage_empty <= find_empty;
    end
  end

  assign stage_end = stage_record + stage_count[10:0] - 11'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      next_valid <= 1'b0;
    end else if (stage_take) begin
      next_valid <= 1'b1;
    end else if (prefetch) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      next_run.parity <= stage_parity;
      next_run.bank <= stage_bank;
      next_run.first_row <= stage_record[10:3];
      next_run.last_row <= stage_end[10:3];
      next_run.first_slot <= stage_record[2:0];
      next_run.last_slot <= stage_end[2:0];
      next_run.die_first <= stage_die_first;
      next_run.die_last <= stage_die_last;
      next_run.empty <= stage_empty;
    end
  end

  // A run lasts max(rows, 3) cycles, and span counts the cycles after its first
  assign next_rows = next_run.last_row - next_run.first_row;
  assign next_armed.run = next_run;
  assign next_armed.single = next_rows == 8'd0;
  assign next_armed.span = (next_rows < 8'd2) ? 8'd2 : next_rows;

  // Prefetch placement
  // The newest armed run must be sure to start within three cycles. With two
  // armed, that holds only when the first one starts now and lasts three cycles.
  assign start_now = first_valid & (first_age >= 3'd6) & (run_left == 8'd0);

  always_comb begin
    if (second_valid) begin
      prefetch = next_valid & start_now & (second_age >= 3'd3) & (first_armed.span == 8'd2);
    end else if (first_valid) begin
      prefetch = next_valid & (start_now | ((first_age >= 3'd3) & (run_left <= 8'd3)));
    end else begin
      prefetch = next_valid;
    end
  end

  // Armed entries
  always_ff @(posedge clk) begin
    if (clear) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (start_now) begin
      first_valid <= second_valid | prefetch;
      second_valid <= second_valid & prefetch;
    end else begin
      first_valid <= first_valid | prefetch;
      second_valid <= second_valid | (first_valid & prefetch);
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      if (second_valid) begin
        first_armed <= second_armed;
        first_age <= second_age + 3'd1;
      end else begin
        first_armed <= next_armed;
        first_age <= 3'd1;
      end
    end else if (first_valid) begin
      first_age <= (first_age == 3'd6) ? 3'd6 : first_age + 3'd1;
    end else begin
      first_armed <= next_armed;
      first_age <= 3'd1;
    end
  end

  // The second entry moves up within three cycles, so its age needs no limit
  always_ff @(posedge clk) begin
    if (second_valid && !start_now) begin
      second_age <= second_age + 3'd1;
    end else begin
      second_armed <= next_armed;
      second_age <= 3'd1;
    end
  end

  // Row engine
  assign go_on = ~start_now & rows_pending;
  assign emit = start_now | go_on;
  assign at_last_row = start_now ? first_armed.single : (row == run_last_row);
  assign low_slot = start_now ? first_armed.run.first_slot : 3'd0;

  always_comb begin
    if (!at_last_row) begin
      high_slot = 3'd7;
    end else if (start_now) begin
      high_slot = first_armed.run.last_slot;
    end else begin
      high_slot = run_last_slot;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = emit & ~(start_now & first_armed.run.empty) & (3'(s) >= low_slot) & (3'(s) <= high_slot);
    end
  end

  assign word_bank = start_now ? first_armed.run.bank : run_bank;
  assign word_parity = start_now ? first_armed.run.parity : run_parity;
  assign word_die_last = start_now ? first_armed.run.die_last : run_die_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      run_left <= '0;
      rows_pending <= 1'b0;
    end else if (start_now) begin
      run_left <= first_armed.span;
      rows_pending <= ~first_armed.single;
    end else begin
      run_left <= (run_left == 8'd0) ? 8'd0 : run_left - 8'd1;
      rows_pending <= rows_pending & ~at_last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      row <= first_armed.run.first_row + 8'd1;
      run_last_row <= first_armed.run.last_row;
      run_last_slot <= first_armed.run.last_slot;
      run_bank <= first_armed.run.bank;
      run_parity <= first_armed.run.parity;
      run_die_last <= first_armed.run.die_last;
    end else if (go_on) begin
      row <= row + 8'd1;
    end
  end

  // SRAM read
  assign read_addr = start_now ? first_armed.run.first_row : row;
  assign read_enable[0] = emit & ~word_parity;
  assign read_enable[1] = emit & word_parity;

  // The die's set is free once its last row has been read
  assign release_set = emit & at_last_row & word_die_last;
  assign release_parity = word_parity;

  // Word control at the read address edge
  always_ff @(posedge clk) begin
    if (clear) begin
      control <= '0;
    end else begin
      control[BC_SLOT_LSB +: SLOTS] <= slot_valid;
      control[BC_BANK_LSB +: 4] <= emit ? word_bank : 4'd0;
      control[BC_BANK_FIRST] <= start_now;
      control[BC_BANK_LAST] <= emit & at_last_row;
      control[BC_DIE_FIRST] <= start_now & first_armed.run.die_first;
      control[BC_DIE_LAST] <= release_set;
      control[BC_PARITY] <= emit & word_parity;
      control[BC_VALID] <= emit;
      control[BC_PF_VALID] <= prefetch;
      control[BC_PF_BANK_LSB +: 4] <= prefetch ? next_run.bank : 4'd0;
      control[BC_PF_PARITY] <= prefetch & next_run.parity;
    end
  end

endmodule
