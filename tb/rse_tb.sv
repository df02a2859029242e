// Self-checking testbench of the engine. The senders replay the vectors in
// tests/cases and every result beat is compared with the reference model's.
module rse_tb;
  import rse_pkg::*;
  import rse_fault_pkg::*;

  // Vector memories
  localparam int FAIL_DEPTH = 16384;
  localparam int CAND_DEPTH = 16384;
  localparam int EXP_DEPTH = 4096;
  localparam int MAX_DIES = 128;
  localparam int MAX_LOG = 64;
  localparam int EXP_PER_DIE = 18;
  localparam int RESET_CYCLES = 16;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_WEIGHTS = 12'h010;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h014;
  localparam logic [11:0] REG_MBIST_SEL = 12'h018;
  localparam logic [11:0] REG_MBIST_RESULT = 12'h01C;
  localparam logic [11:0] REG_COUNT_CLEAR = 12'h020;
  localparam logic [11:0] REG_DIES_IN = 12'h024;
  localparam logic [11:0] REG_SETS_IN = 12'h028;
  localparam logic [11:0] REG_DIES_OUT = 12'h02C;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h030;
  localparam logic [11:0] REG_REPAIRABLE = 12'h040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int STATUS_RUNNING = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_PASS = 3;
  localparam int STATUS_REFUSED = 4;

  // Ports
  logic                   clk;
  logic                   rst_n;
  logic                   s_axi_aresetn;
  logic                   s_axi_aclk;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   fail_valid;
  logic                   fail_ready;
  logic                   fail_last;
  logic [SLOTS*REC_W-1:0] fail_data;
  logic                   cand_valid;
  logic                   cand_ready;
  logic                   cand_last;
  logic [TABLE_W-1:0]     cand_data;
  logic                   res_valid;
  logic                   res_ready;
  logic                   res_last;
  logic [63:0]            res_data;
  logic                   scan_clk;
  logic                   test_mode;
  logic                   scan_en;
  logic [CHAINS-1:0]      scan_in;
  logic [CHAINS-1:0]      scan_out;

  rse_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .fail_valid    (fail_valid),
    .fail_ready    (fail_ready),
    .fail_last     (fail_last),
    .fail_data     (fail_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_last     (cand_last),
    .cand_data     (cand_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name;
  string case_option;
  int    seed;
  real   period_ns;
  real   drive_delay;
  real   sample_delay;
  int    watchdog_cycles;
  bit    options_ready;
  bit    failed;

  // Clock and cycle count
  int cycle;
  int aclk_edges;

  initial begin
    failed = 1'b0;
    test_name = "workload";
    case_option = "";
    seed = 1;
    period_ns = 1.0;
    watchdog_cycles = 400000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_option));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    drive_delay = 0.4 * period_ns;
    sample_delay = 0.6 * period_ns;
    options_ready = 1'b1;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      if (cycle > watchdog_cycles) begin
        bench_fail($sformatf("watchdog: no finish after %0d cycles", watchdog_cycles));
      end
    end
  end

  initial begin
    aclk_edges = 0;
    forever begin
      @(posedge s_axi_aclk);
      aclk_edges++;
    end
  end

  // Verdict
  // Only the first failure is reported, since the run stops at the end of its time step.
  task automatic bench_fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    end
    failed = 1'b1;
    $finish;
  endtask

  // Random numbers
  // A local xorshift generator keeps each run's traffic fixed by its seed.
  logic [63:0] rng_state;

  function automatic logic [31:0] next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic bit chance(input int percent);
    return percent > 0 && (next_random() % 100) < percent;
  endfunction

  // Wait helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic to_drive();
    @(posedge clk);
    #(drive_delay);
  endtask

  // Case vectors
  logic [515:0] fail_mem [FAIL_DEPTH];
  logic [259:0] cand_mem [CAND_DEPTH];
  logic [67:0]  exp_mem [EXP_DEPTH];
  logic [31:0]  info_mem [32];

  string       case_name;
  int          case_beats;
  int          case_set_beats;
  int          case_dies;
  logic [15:0] weights_a;
  logic [15:0] weights_b;
  int          expected_counts [NUM_WINNERS];

  // Sender and monitor state
  int fail_ptr;
  int fail_die;
  int fail_limit;
  int fail_gap;
  bit fail_run;
  bit fail_fire;
  int fail_beat_in_die;
  int cand_ptr;
  int cand_set;
  int cand_beat_in_set;
  int cand_limit;
  int cand_gap;
  bit cand_run;
  bit cand_fire;
  int res_low_percent;
  bit res_force_low;
  bit monitor_on;

  int die_accept_cycle [MAX_DIES];
  int set_accept_cycle [MAX_DIES];
  bit set_at_once [MAX_DIES];
  int summary_cycle [MAX_DIES];
  int exp_die;
  int exp_beat;
  logic [64:0] result_got [MAX_DIES][9];
  bit allow_a;
  bit allow_b;
  int seq_base;

  // Counts since the last core reset
  int dies_in;
  int sets_in;
  int dies_out;
  int repairable_sure [NUM_WINNERS];
  int repairable_maybe [NUM_WINNERS];

  // Register writes that the checks must know about
  logic [15:0] weights_now;
  logic [15:0] weights_case_start;
  int          weight_log_count;
  logic [15:0] weight_log_value [MAX_LOG];
  int          weight_log_issue [MAX_LOG];
  int          weight_log_resp [MAX_LOG];
  int          clear_resp;
  bit          clear_pending;
  int          core_release_cycle;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name};
    $readmemh({path, ".info.hex"}, info_mem);
    $readmemh({path, ".fail.hex"}, fail_mem);
    $readmemh({path, ".cand.hex"}, cand_mem);
    $readmemh({path, ".exp.hex"}, exp_mem);
    case_beats = int'(info_mem[0]);
    case_set_beats = int'(info_mem[1]);
    case_dies = int'(info_mem[2]);
    weights_a = info_mem[4][15:0];
    weights_b = info_mem[5][15:0];
    for (int i = 0; i < NUM_WINNERS; i++) begin
      expected_counts[i] = int'(info_mem[6 + i]);
    end
    check_case(name);
  endtask

  task automatic check_case(input string name);
    case_name = name;
    if (case_dies > MAX_DIES || case_beats > FAIL_DEPTH || case_set_beats > CAND_DEPTH
        || case_dies * EXP_PER_DIE > EXP_DEPTH || case_dies == 0) begin
      bench_fail($sformatf("case %s does not fit the vector memories", name));
    end

    // Dies and sets must pair up
    begin
      int die;
      die = 0;
      for (int i = 0; i < case_beats; i++) begin
        if (fail_mem[i][512]) die++;
      end
      if (die != case_dies) begin
        bench_fail($sformatf("case %s has %0d dies on the fail link, %0d expected", name, die, case_dies));
      end
      die = 0;
      for (int i = 0; i < case_set_beats; i++) begin
        if (cand_mem[i][256]) die++;
      end
      if (die != case_dies) begin
        bench_fail($sformatf("case %s has %0d candidate sets for %0d dies", name, die, case_dies));
      end
    end
  endtask

  // Start a case; the engine must be idle
  task automatic start_case(input string name, input int fail_upto, input int cand_upto);
    load_case(name);
    start_loaded_case(fail_upto, cand_upto);
  endtask

  task automatic start_loaded_case(input int fail_upto, input int cand_upto);
    logic [1:0] resp;
    if (weights_now != weights_a) begin
      axi_write(REG_WEIGHTS, {16'h0, weights_a}, 4'b0011, resp);
      expect_resp("WEIGHTS write before a case", resp, OKAY);
      weights_now = weights_a;
    end
    weights_case_start = weights_now;
    weight_log_count = 0;
    seq_base = dies_in % 4096;
    fail_ptr = 0;
    fail_die = 0;
    fail_beat_in_die = 0;
    cand_ptr = 0;
    cand_set = 0;
    cand_beat_in_set = 0;
    exp_die = 0;
    exp_beat = 0;
    for (int i = 0; i < MAX_DIES; i++) begin
      set_at_once[i] = 1'b0;
    end
    fail_limit = fail_upto;
    cand_limit = cand_upto;
    fail_run = 1'b1;
    cand_run = 1'b1;
    $display("case %s: %0d dies, %0d fail beats, %0d candidate beats", case_name, case_dies, case_beats,
             case_set_beats);
  endtask

  // Fail sender
  // Inputs change 0.4 of a period after the edge and outputs are sampled at
  // 0.6 of a period, so no decision depends on the order of processes at an edge.
  initial begin
    fail_valid = 1'b0;
    fail_last = 1'b0;
    fail_data = '0;
    fail_ptr = 0;
    fail_die = 0;
    fail_limit = 0;
    fail_gap = 0;
    fail_run = 1'b0;
    fail_fire = 1'b0;
    fail_beat_in_die = 0;
    forever begin
      @(posedge clk);
      if (fail_fire) begin
        if (fail_beat_in_die == 0) begin
          die_accept_cycle[fail_die] = cycle;
        end
        fail_beat_in_die++;
        if (fail_mem[fail_ptr][512]) begin
          fail_die++;
          fail_beat_in_die = 0;
          dies_in++;
        end
        fail_ptr++;
      end
      #(drive_delay);
      if (!fail_run) begin
        fail_valid = 1'b0;
      end else if (!fail_valid || fail_fire) begin
        if (fail_ptr < case_beats && fail_die < fail_limit && !chance(fail_gap)) begin
          fail_valid = 1'b1;
          fail_last = fail_mem[fail_ptr][512];
          fail_data = fail_mem[fail_ptr][511:0];
        end else begin
          fail_valid = 1'b0;
        end
      end
      #(sample_delay - drive_delay);
      fail_fire = fail_valid && fail_ready;
    end
  end

  // Candidate sender
  bit last_fired;

  initial begin
    cand_valid = 1'b0;
    cand_last = 1'b0;
    cand_data = '0;
    cand_ptr = 0;
    cand_set = 0;
    cand_beat_in_set = 0;
    cand_limit = 0;
    cand_gap = 0;
    cand_run = 1'b0;
    cand_fire = 1'b0;
    last_fired = 1'b0;
    forever begin
      @(posedge clk);
      if (cand_fire) begin
        if (cand_beat_in_set == 0) begin
          set_accept_cycle[cand_set] = cycle;
          set_at_once[cand_set] = last_fired;
        end
        cand_beat_in_set++;
        if (cand_mem[cand_ptr][256]) begin
          cand_set++;
          cand_beat_in_set = 0;
          sets_in++;
        end
        cand_ptr++;
      end
      last_fired = cand_fire && cand_last;
      #(drive_delay);
      if (!cand_run) begin
        cand_valid = 1'b0;
      end else if (!cand_valid || cand_fire) begin
        if (cand_ptr < case_set_beats && cand_set < cand_limit && !chance(cand_gap)) begin
          cand_valid = 1'b1;
          cand_last = cand_mem[cand_ptr][256];
          cand_data = cand_mem[cand_ptr][255:0];
        end else begin
          cand_valid = 1'b0;
        end
      end
      #(sample_delay - drive_delay);
      cand_fire = cand_valid && cand_ready;
    end
  end

  // Weighting allowed for a die
  // A die may use the value held when its first beat was accepted, or the value
  // of any write that was in flight between then and its summary.
  task automatic weights_allowed(input int die, output bit use_a, output bit use_b);
    logic [15:0] held;
    int first;
    use_a = 1'b0;
    use_b = 1'b0;
    held = weights_case_start;
    first = die_accept_cycle[die];
    for (int k = 0; k < weight_log_count; k++) begin
      if (weight_log_resp[k] < first) begin
        held = weight_log_value[k];
      end else if (weight_log_issue[k] <= cycle) begin
        if (weight_log_value[k] == weights_a) use_a = 1'b1;
        if (weight_log_value[k] == weights_b) use_b = 1'b1;
      end
    end
    if (held == weights_a) use_a = 1'b1;
    if (held == weights_b) use_b = 1'b1;
  endtask

  function automatic logic [64:0] expected_beat(input int die, input int beat, input bit second);
    logic [67:0] entry;
    logic [64:0] value;
    entry = exp_mem[die * EXP_PER_DIE + (second ? 9 : 0) + beat];
    value = entry[64:0];
    if (beat == 0) begin
      value[63:52] = 12'((int'(entry[63:52]) + seq_base) % 4096);
    end
    return value;
  endfunction

  // Fields of a result beat that differ from the expected beat
  function automatic string field_difference(input string text, input string name, input int want, input int got,
                                             input bit hex);
    string item;
    if (want == got) return text;
    item = hex ? $sformatf("%s %h, expected %h", name, got, want) : $sformatf("%s %0d, expected %0d", name, got, want);
    return text == "" ? item : {text, "; ", item};
  endfunction

  function automatic string beat_difference(input int beat, input logic [64:0] want, input logic [64:0] got);
    string text;
    text = field_difference("", "res_last", int'(want[64]), int'(got[64]), 1'b0);
    if (beat == 0) begin
      text = field_difference(text, "sequence", int'(want[63:52]), int'(got[63:52]), 1'b0);
      text = field_difference(text, "set length flag", int'(want[51]), int'(got[51]), 1'b0);
      text = field_difference(text, "order flag", int'(want[50]), int'(got[50]), 1'b0);
      text = field_difference(text, "overflow flag", int'(want[49]), int'(got[49]), 1'b0);
      text = field_difference(text, "repairable", int'(want[48]), int'(got[48]), 1'b0);
      text = field_difference(text, "bank mask", int'(want[47:32]), int'(got[47:32]), 1'b1);
      text = field_difference(text, "winner", int'(want[31:28]), int'(got[31:28]), 1'b0);
      text = field_difference(text, "residual", int'(want[27:16]), int'(got[27:16]), 1'b0);
      text = field_difference(text, "cost", int'(want[15:0]), int'(got[15:0]), 1'b0);
    end else begin
      for (int half = 0; half < 2; half++) begin
        string bank;
        bank = $sformatf("bank %0d", 2 * (beat - 1) + half);
        text = field_difference(text, {bank, " residual"}, int'(want[32 * half + 16 +: 12]),
                                int'(got[32 * half + 16 +: 12]), 1'b0);
        text = field_difference(text, {bank, " rows used"}, int'(want[32 * half + 8 +: 8]),
                                int'(got[32 * half + 8 +: 8]), 1'b1);
        text = field_difference(text, {bank, " columns used"}, int'(want[32 * half +: 8]),
                                int'(got[32 * half +: 8]), 1'b1);
        text = field_difference(text, {bank, " bits 31:28"}, int'(want[32 * half + 28 +: 4]),
                                int'(got[32 * half + 28 +: 4]), 1'b1);
      end
    end
    return text;
  endfunction

  // Result monitor
  logic        hold_valid;
  logic        hold_last;
  logic [63:0] hold_data;

  task automatic check_result_beat();
    logic [64:0] got;
    logic [64:0] want_a;
    logic [64:0] want_b;
    bit match_a;
    bit match_b;
    got = {res_last, res_data};
    if (exp_die >= case_dies) begin
      bench_fail($sformatf("result beat %h with no die outstanding in case %s", got, case_name));
    end
    if (exp_beat == 0) begin
      weights_allowed(exp_die, allow_a, allow_b);
      if (!allow_a && !allow_b) begin
        bench_fail($sformatf("die %0d of case %s was accepted under weights that the case does not cover",
                             exp_die, case_name));
      end
      summary_cycle[exp_die] = cycle + 1;
    end
    want_a = expected_beat(exp_die, exp_beat, 1'b0);
    want_b = expected_beat(exp_die, exp_beat, 1'b1);
    match_a = allow_a && got == want_a;
    match_b = allow_b && got == want_b;
    result_got[exp_die][exp_beat] = got;
    if (!match_a && !match_b) begin
      bench_fail($sformatf("case %s die %0d beat %0d: expected %h%s, got %h (%s)", case_name, exp_die, exp_beat,
                           allow_a ? want_a : want_b,
                           allow_a && allow_b && want_a != want_b ? $sformatf(" or %h", want_b) : "", got,
                           beat_difference(exp_beat, allow_a ? want_a : want_b, got)));
    end
    allow_a = match_a;
    allow_b = match_b;
    if (exp_beat == 8) begin
      logic [64:0] summary;
      summary = match_a ? expected_beat(exp_die, 0, 1'b0) : expected_beat(exp_die, 0, 1'b1);
      if (summary[48]) begin
        if (clear_pending || (clear_resp >= 0 && summary_cycle[exp_die] <= clear_resp + 2)) begin
          repairable_maybe[summary[31:28]]++;
        end else begin
          repairable_sure[summary[31:28]]++;
        end
      end
      dies_out++;
      exp_die++;
      exp_beat = 0;
    end else begin
      exp_beat++;
    end
  endtask

  initial begin
    res_ready = 1'b0;
    res_low_percent = 0;
    res_force_low = 1'b0;
    monitor_on = 1'b0;
    hold_valid = 1'b0;
    hold_last = 1'b0;
    hold_data = '0;
    exp_die = 0;
    exp_beat = 0;
    case_dies = 0;
    forever begin
      to_drive();
      res_ready = monitor_on && !res_force_low && !chance(res_low_percent);
      #(sample_delay - drive_delay);
      if (monitor_on && rst_n) begin
        if (hold_valid && (!res_valid || res_last != hold_last || res_data != hold_data)) begin
          bench_fail($sformatf("result beat %h dropped or changed while res_ready was low", hold_data));
        end
        if (res_valid && res_ready) begin
          check_result_beat();
        end
      end
      hold_valid = res_valid && !res_ready && rst_n;
      hold_last = res_last;
      hold_data = res_data;
    end
  end

  // Reset checks
  // A domain is in reset at most 8 cycles after its reset is sampled low, and
  // its ports stay quiet until the reset is released.
  int core_low_cycles;
  int axi_low_cycles;
  bit both_reset;

  initial begin
    core_low_cycles = 0;
    axi_low_cycles = 0;
    forever begin
      @(posedge clk);
      core_low_cycles = rst_n ? 0 : core_low_cycles + 1;
      axi_low_cycles = s_axi_aresetn ? 0 : axi_low_cycles + 1;
      #(sample_delay);
      if (core_low_cycles > 9 && !rst_n && (fail_ready || cand_ready || res_valid)) begin
        bench_fail($sformatf("link handshake raised in core reset (fail_ready %b, cand_ready %b, res_valid %b)",
                             fail_ready, cand_ready, res_valid));
      end
      if (axi_low_cycles > 9 && !s_axi_aresetn && rst_n
          && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        bench_fail($sformatf("AXI4-Lite handshake raised in AXI reset (%b%b%b%b%b)", s_axi_awready,
                             s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  end

  // AXI4-Lite master
  // Inputs change 0.4 of a core period after a rising edge of s_axi_aclk, and
  // outputs are sampled 0.6 of a core period after the core edge in the middle of
  // the AXI cycle, just before the next rising edge.
  int axi_epoch;
  bit axi_check;
  bit aw_done;
  bit w_done;
  bit ar_done;
  int last_bresp_cycle;
  int last_rvalid_cycle;

  task automatic axi_drive_point();
    @(posedge s_axi_aclk);
    #(drive_delay);
  endtask

  task automatic axi_sample_point();
    #(period_ns + sample_delay - drive_delay);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit finished;
    int epoch;
    resp = 2'bxx;
    epoch = axi_epoch;
    axi_drive_point();
    if (axi_epoch != epoch) return;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    finished = 1'b0;
    while (!finished) begin
      axi_sample_point();
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && s_axi_bready && aw_done && w_done;
      if (b_fire) begin
        resp = s_axi_bresp;
      end
      @(posedge s_axi_aclk);
      if (b_fire) begin
        last_bresp_cycle = cycle;
        finished = 1'b1;
      end
      if (aw_fire) aw_done = 1'b1;
      if (w_fire) w_done = 1'b1;
      #(drive_delay);
      if (axi_epoch != epoch) begin
        resp = 2'bxx;
        return;
      end
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_fire;
    bit r_fire;
    bit finished;
    int epoch;
    data = 'x;
    resp = 2'bxx;
    epoch = axi_epoch;
    axi_drive_point();
    if (axi_epoch != epoch) return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    ar_done = 1'b0;
    finished = 1'b0;
    while (!finished) begin
      axi_sample_point();
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && s_axi_rready && ar_done;
      if (r_fire) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
      end
      @(posedge s_axi_aclk);
      if (r_fire) begin
        last_rvalid_cycle = cycle;
        finished = 1'b1;
      end
      if (ar_fire) ar_done = 1'b1;
      #(drive_delay);
      if (axi_epoch != epoch) begin
        resp = 2'bxx;
        return;
      end
      if (ar_done) s_axi_arvalid = 1'b0;
    end
    s_axi_rready = 1'b0;
    ar_done = 1'b0;
  endtask

  // No response without its request
  initial begin
    axi_check = 1'b0;
    forever begin
      @(posedge s_axi_aclk);
      #(period_ns + sample_delay);
      if (axi_check && s_axi_aresetn) begin
        if (s_axi_bvalid && !(aw_done && w_done)) begin
          bench_fail("BVALID with no write outstanding");
        end
        if (s_axi_rvalid && !ar_done) begin
          bench_fail("RVALID with no read outstanding");
        end
      end
    end
  end

  // Register access with checks
  task automatic expect_resp(input string what, input logic [1:0] got, input logic [1:0] want);
    if (got !== want) begin
      bench_fail($sformatf("%s: response %b, expected %b", what, got, want));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    expect_resp($sformatf("read of 0x%03h", addr), resp, OKAY);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (want & mask)) begin
      bench_fail($sformatf("%s: register 0x%03h reads %h, expected %h under mask %h", what, addr, data, want,
                           mask));
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    expect_resp($sformatf("write of 0x%03h", addr), resp, OKAY);
  endtask

  // A weight write during traffic; the window decides which weighting each die may use
  task automatic write_weights(input logic [15:0] value);
    logic [1:0] resp;
    int issue;
    issue = cycle;
    axi_write(REG_WEIGHTS, {16'h0, value}, 4'b0011, resp);
    if (resp == OKAY) begin
      weight_log_value[weight_log_count] = value;
      weight_log_issue[weight_log_count] = issue;
      weight_log_resp[weight_log_count] = cycle;
      weight_log_count++;
      weights_now = value;
    end else if (resp != SLVERR || issue > core_release_cycle + 12) begin
      bench_fail($sformatf("WEIGHTS write answered %b", resp));
    end
  endtask

  task automatic clear_counts();
    clear_pending = 1'b1;
    for (int i = 0; i < NUM_WINNERS; i++) begin
      repairable_sure[i] = 0;
      repairable_maybe[i] = 0;
    end
    write_reg(REG_COUNT_CLEAR, 32'h1);
    clear_resp = cycle;
    clear_pending = 1'b0;
  endtask

  // Resets
  task automatic zero_counts();
    dies_in = 0;
    sets_in = 0;
    dies_out = 0;
    for (int i = 0; i < NUM_WINNERS; i++) begin
      repairable_sure[i] = 0;
      repairable_maybe[i] = 0;
    end
    clear_resp = -1;
    weights_now = 16'h0101;
  endtask

  // Neighbours drop their links at a core reset and restart at a packet boundary
  task automatic stop_links();
    fail_run = 1'b0;
    cand_run = 1'b0;
    fail_valid = 1'b0;
    cand_valid = 1'b0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_idle();
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_epoch = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    clear_pending = 1'b0;
    zero_counts();
    repeat (RESET_CYCLES) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    core_release_cycle = cycle;
    monitor_on = 1'b1;

    // A synchronizer that powers up at 1 must not let the AXI side skip its reset
    fork
      check_axi_quiet_edges("power-up");
    join_none
    wait_first_aclk_edges(1);
    axi_check = 1'b1;
  endtask

  task automatic wait_first_aclk_edges(input int count);
    int start;
    start = aclk_edges;
    while (aclk_edges < start + count) @(posedge clk);
  endtask

  // Reset one or both domains for exactly `length` cycles from the next drive point.
  // The AXI master is reset with its domain, so a transfer in flight is dropped.
  task automatic pulse_reset(input bit core, input bit axi, input int length);
    int edges;
    int stopped_from;
    to_drive();
    if (core) begin
      rst_n = 1'b0;
      stop_links();
    end
    if (axi) begin
      s_axi_aresetn = 1'b0;
      axi_epoch++;
      axi_idle();
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      axi_check = 1'b0;
    end
    both_reset = core && axi;
    edges = aclk_edges;
    stopped_from = 0;
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      if (i == 10) stopped_from = aclk_edges;
    end
    if (both_reset && aclk_edges != stopped_from) begin
      bench_fail("s_axi_aclk kept running with both resets asserted");
    end
    if (!both_reset && aclk_edges - edges < length / 2 - 1) begin
      bench_fail("s_axi_aclk stopped during a reset of one domain");
    end
    #(drive_delay);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    if (core) begin
      core_release_cycle = cycle;
      zero_counts();

      // Whatever the old case still owed is lost with the reset
      case_dies = exp_die;
      exp_beat = 0;
    end
    if (axi) begin
      fork
        begin
          wait_first_aclk_edges(1);
          axi_check = 1'b1;
        end
      join_none
    end
  endtask

  // After both resets the AXI side stays in reset for four rising edges of s_axi_aclk
  task automatic check_axi_quiet_edges(input string where);
    for (int i = 0; i < 3; i++) begin
      @(posedge s_axi_aclk);
      #(period_ns + sample_delay);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        bench_fail($sformatf("AXI4-Lite handshake raised %0d edges after %s (%b%b%b%b%b)", i + 1, where,
                             s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  endtask

  // Traffic helpers
  task automatic wait_case_done(input int budget);
    int start;
    start = cycle;
    while (exp_die < case_dies) begin
      @(posedge clk);
      if (cycle - start > budget) begin
        bench_fail($sformatf("case %s: %0d of %0d results after %0d cycles (fail beat %0d of %0d, set %0d)",
                             case_name, exp_die, case_dies, budget, fail_ptr, case_beats, cand_set));
      end
    end
  endtask

  task automatic wait_dies_reported(input int count, input int budget);
    int start;
    start = cycle;
    while (exp_die < count) begin
      @(posedge clk);
      if (cycle - start > budget) begin
        bench_fail($sformatf("case %s: die %0d not reported after %0d cycles", case_name, count - 1, budget));
      end
    end
  endtask

  task automatic wait_fail_beat(input int die, input int beat);
    while (fail_die < die || (fail_die == die && fail_beat_in_die < beat)) @(posedge clk);
  endtask

  task automatic release_all();
    fail_limit = case_dies;
    cand_limit = case_dies;
  endtask

  // Counters and status at a quiet point
  task automatic check_quiet(input string where);
    logic [31:0] data;
    cycles(40);
    expect_reg(REG_STATUS, 32'h1, 32'h1, {where, ": STATUS.idle"});
    expect_reg(REG_DIES_IN, 32'hFFFF_FFFF, dies_in, {where, ": DIES_IN"});
    expect_reg(REG_SETS_IN, 32'hFFFF_FFFF, sets_in, {where, ": SETS_IN"});
    expect_reg(REG_DIES_OUT, 32'hFFFF_FFFF, dies_out, {where, ": DIES_OUT"});
    for (int i = 0; i < NUM_WINNERS; i++) begin
      read_reg(REG_REPAIRABLE + 12'(4 * i), data);
      if (int'(data) < repairable_sure[i] || int'(data) > repairable_sure[i] + repairable_maybe[i]) begin
        bench_fail($sformatf("%s: REPAIRABLE%0d reads %0d, expected %0d to %0d", where, i, data,
                             repairable_sure[i], repairable_sure[i] + repairable_maybe[i]));
      end
    end
  endtask

  // The model's counts hold when the whole case ran from zeroed counters
  task automatic check_model_counts(input string where);
    for (int i = 0; i < NUM_WINNERS; i++) begin
      if (repairable_maybe[i] != 0 || repairable_sure[i] != expected_counts[i]) begin
        bench_fail($sformatf("%s: candidate %0d won %0d repairable dies, the model says %0d", where, i,
                             repairable_sure[i], expected_counts[i]));
      end
    end
  endtask

  // Memory BIST
  // The hold reaches the links some cycles after the request's write response,
  // so the links are watched from LINK_HOLD_CYCLES after it until the release.
  localparam int LINK_HOLD_CYCLES = 16;

  int march_request_cycle;
  int march_decided_cycle;
  int first_ready_cycle;
  bit watch_links;
  bit watch_request;

  initial begin
    watch_links = 1'b0;
    watch_request = 1'b0;
    first_ready_cycle = 0;
    forever begin
      @(posedge clk);
      #(sample_delay);
      if (watch_links && (fail_ready || cand_ready)) begin
        watch_links = 1'b0;
        first_ready_cycle = cycle;
      end
    end
  end

  // Request a march. Returns 1 when it ran, 0 when it was refused.
  task automatic request_march(output bit ran, output int bench_cycles);
    logic [31:0] status;
    int start;
    bit seen_running;
    write_reg(REG_MBIST_CTRL, 32'h1);
    march_request_cycle = last_bresp_cycle;
    if (watch_request) begin
      fork
        begin
          cycles(LINK_HOLD_CYCLES);
          watch_links = 1'b1;
        end
      join_none
      watch_request = 1'b0;
    end
    start = cycle;
    seen_running = 1'b0;
    ran = 1'b0;
    bench_cycles = 0;
    march_decided_cycle = 0;
    while (cycle - start < 100 && !seen_running) begin
      read_reg(REG_STATUS, status);
      seen_running = status[STATUS_RUNNING];
      if (march_decided_cycle == 0 && (status[STATUS_RUNNING] || status[STATUS_REFUSED])) begin
        march_decided_cycle = last_rvalid_cycle;
      end
    end
    if (!seen_running) begin
      if (!status[STATUS_REFUSED]) begin
        bench_fail($sformatf("march request neither ran nor was refused (STATUS %h)", status));
      end
      return;
    end
    ran = 1'b1;
    if (status[STATUS_REFUSED]) begin
      bench_fail("STATUS.refused set while a march runs");
    end
    while (status[STATUS_RUNNING] || !status[STATUS_DONE]) begin
      read_reg(REG_STATUS, status);
      if (cycle - start > 8000) begin
        bench_fail($sformatf("march still running after 8000 cycles (STATUS %h)", status));
      end
    end
    bench_cycles = last_rvalid_cycle - march_request_cycle;
    if (status[STATUS_REFUSED]) begin
      bench_fail("STATUS.refused set after a march that ran");
    end
  endtask

  // A request on an idle engine beside the first beat of the next die, which is
  // released `offset` cycles after the request starts. The request must run
  // exactly when no beat of that die got in before the link hold. A refusal
  // must leave STATUS.pass and MBIST_CYCLES as they were. STATUS.done after a
  // refusal is not judged here.
  task automatic march_beside_first_beat(input int offset, output bit ran);
    logic [31:0] status_before;
    logic [31:0] length_before;
    logic [31:0] status;
    logic [31:0] length;
    int die;
    int start;
    int first_beat;
    int bench_cycles;
    string outcome;
    die = exp_die;
    read_reg(REG_STATUS, status_before);
    read_reg(REG_MBIST_CYCLES, length_before);
    start = cycle;
    fork
      begin
        request_march(ran, bench_cycles);
      end
      begin
        cycles(offset);
        fail_limit = die + 1;
        cand_limit = die + 1;
      end
    join
    read_reg(REG_STATUS, status);
    read_reg(REG_MBIST_CYCLES, length);

    // Earliest beat of the die on either link so far
    first_beat = cycle;
    if (fail_die > die || fail_beat_in_die > 0) begin
      first_beat = die_accept_cycle[die];
    end
    if ((cand_set > die || cand_beat_in_set > 0) && set_accept_cycle[die] < first_beat) begin
      first_beat = set_accept_cycle[die];
    end
    outcome = "ran";
    if (!ran) outcome = $sformatf("refused after %0d cycles", march_decided_cycle - start);
    $display("die %0d released %0d cycles after the march request, first beat after %0d: march %s", die, offset,
             first_beat - start, outcome);

    if (ran) begin
      if (first_beat < start + int'(length)) begin
        bench_fail($sformatf("die %0d got a beat in %0d cycles after a march request that ran for %0d", die,
                             first_beat - start, length));
      end
      if (status[STATUS_RUNNING] || !status[STATUS_DONE] || !status[STATUS_PASS] || status[STATUS_REFUSED]
          || length >= 6000) begin
        bench_fail($sformatf("march beside die %0d: STATUS %h, MBIST_CYCLES %0d", die, status, length));
      end
    end else begin
      if (first_beat > march_decided_cycle) begin
        bench_fail($sformatf("march refused %0d cycles after its request, before any beat of die %0d",
                             march_decided_cycle - start, die));
      end
      if (status[STATUS_RUNNING] || !status[STATUS_REFUSED] || status[STATUS_PASS] != status_before[STATUS_PASS]
          || length != length_before) begin
        bench_fail($sformatf("refused request beside die %0d: STATUS %h (before %h), MBIST_CYCLES %0d (before %0d)",
                             die, status, status_before, length, length_before));
      end
    end

    // A refused request must not hold the links for a march
    wait_dies_reported(die + 1, ran ? 6000 : 1500);
  endtask

  task automatic expect_refused(input string what);
    bit ran;
    int bench_cycles;
    request_march(ran, bench_cycles);
    if (ran) begin
      bench_fail($sformatf("march ran %s", what));
    end
    $display("march refused %s", what);
  endtask

  task automatic read_macro(input int macro, output logic [31:0] data);
    write_reg(REG_MBIST_SEL, macro);
    cycles(8);
    read_reg(REG_MBIST_RESULT, data);
  endtask

  // Expected march result: the macros listed fail at their first failing
  // address, and every other macro must read 0 in both fields
  int fault_macro [4];
  int fault_address [4];
  int faults_expected;

  task automatic clear_faults();
    fault_count = 0;
    faults_expected = 0;
  endtask

  // A stuck-at read fault in one macro model, found first at `address` by March C-
  task automatic add_fault(input string part, input string memory, input int macro, input int address,
                           input int data_bit, input bit value);
    fault_part[faults_expected] = part;
    fault_mem[faults_expected] = memory;
    fault_addr[faults_expected] = address;
    fault_bit[faults_expected] = data_bit;
    fault_value[faults_expected] = value;
    fault_macro[faults_expected] = macro;
    fault_address[faults_expected] = address;
    faults_expected++;
    fault_count = faults_expected;
    $display("fault in macro %0d (%s %s): bit %0d stuck at %0d at address 0x%02h", macro, part, memory, data_bit,
             value, 8'(address));
  endtask

  task automatic check_macros();
    logic [31:0] data;
    int failing;
    failing = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      int address;
      address = -1;
      for (int i = 0; i < faults_expected; i++) begin
        if (fault_macro[i] == macro) address = fault_address[i];
      end
      read_macro(macro, data);
      if (address >= 0) begin
        if (data[8:0] != {1'b1, 8'(address)}) begin
          bench_fail($sformatf("macro %0d: MBIST_RESULT %h, expected a fail at address 0x%02h", macro, data,
                               address));
        end
        $display("macro %0d: MBIST_RESULT %h, first failing address 0x%02h", macro, data[8:0], data[7:0]);
        failing++;
      end else if (data[8:0] != 9'h0) begin
        bench_fail($sformatf("macro %0d: MBIST_RESULT %h for a macro that passed, expected 0", macro, data));
      end
    end
    $display("marched %0d macros: %0d failed as injected, %0d passed", MACROS, failing, MACROS - failing);
  endtask

  // A march on an idle engine that must run, with the links held throughout
  task automatic clean_march(input bit expect_pass, output int register_cycles, output int bench_cycles);
    bit ran;
    logic [31:0] data;
    watch_request = 1'b1;
    request_march(ran, bench_cycles);
    if (!ran) begin
      bench_fail("march refused on an idle engine");
    end
    cycles(40);
    read_reg(REG_MBIST_CYCLES, data);
    register_cycles = int'(data);
    if (!watch_links && first_ready_cycle - march_request_cycle < register_cycles - 2 * LINK_HOLD_CYCLES) begin
      bench_fail($sformatf("link ready %0d cycles after the march request, MBIST_CYCLES %0d",
                           first_ready_cycle - march_request_cycle, register_cycles));
    end
    watch_links = 1'b0;
    expect_reg(REG_STATUS, 32'h1E, expect_pass ? 32'h0C : 32'h04, "STATUS after a march");
  endtask

  // Runs

  localparam int DIE_CYCLES = 320;

  task automatic run_workload();
    int first;
    int last;
    int per_die;
    int gap;
    int max_gap;
    int max_gap_die;
    start_case("workload", 0, 0);
    release_all();
    wait_case_done(24 * 1000);
    first = 4;
    last = case_dies - 1;
    per_die = (summary_cycle[last] - summary_cycle[first]) / (last - first);
    $display("FIGURE cycles_per_die %0d", per_die);
    if (per_die > DIE_CYCLES) begin
      bench_fail($sformatf("%0d cycles per die, more than %0d", per_die, DIE_CYCLES));
    end

    // Every die against the rate, not just the average. Both links and
    // res_ready run flat out over the whole case, so only die 0 is left out,
    // because its summary has no predecessor and its time includes the fill.
    max_gap = 0;
    max_gap_die = 0;
    for (int die = 1; die < case_dies; die++) begin
      gap = summary_cycle[die] - summary_cycle[die - 1];
      if (gap > max_gap) begin
        max_gap = gap;
        max_gap_die = die;
      end
    end
    $display("FIGURE max_die_gap %0d", max_gap);
    if (case_dies < 2) begin
      bench_fail("the workload has fewer than two dies, so no gap was measured");
    end
    if (max_gap > DIE_CYCLES) begin
      bench_fail($sformatf("summary of die %0d came %0d cycles after the one before, more than %0d", max_gap_die,
                           max_gap, DIE_CYCLES));
    end
    check_quiet("workload");
    check_model_counts("workload");
  endtask

  task automatic run_mbist();
    int register_cycles;
    int bench_cycles;
    expect_reg(REG_STATUS, 32'h1F, 32'h01, "STATUS after reset");
    start_case("mbist_pre", 0, 0);
    release_all();
    wait_case_done(2000);
    clean_march(1'b1, register_cycles, bench_cycles);
    $display("FIGURE mbist_cycles %0d", register_cycles);
    $display("FIGURE mbist_cycles_bench %0d", bench_cycles);
    if (register_cycles >= 6000 || bench_cycles >= 6000) begin
      bench_fail($sformatf("march takes %0d cycles (bench %0d), 6,000 or more", register_cycles, bench_cycles));
    end
    if (register_cycles - bench_cycles > 64 || bench_cycles - register_cycles > 64) begin
      bench_fail($sformatf("MBIST_CYCLES %0d is not the march the bench saw (%0d)", register_cycles, bench_cycles));
    end
    clear_faults();
    check_macros();
    start_case("mbist_post", 0, 0);
    release_all();
    wait_case_done(6000);
    check_quiet("after the march");
  endtask

  task automatic run_mbist_fault();
    int register_cycles;
    int bench_cycles;
    start_case("mbist_pre", 0, 0);
    release_all();
    wait_case_done(2000);

    // One stuck-at-1 in set B slot 3, one stuck-at-0 in lane 2 table 1
    clear_faults();
    add_fault("u_capture", "u_sram_b3", CAPTURE_MACROS / 2 + 3, 'h5A, 17, 1'b1);
    add_fault("u_lane2", "u_table1", CAPTURE_MACROS + LANE_MACROS * 2 + 1, 'h2C, 200, 1'b0);
    clean_march(1'b0, register_cycles, bench_cycles);
    check_macros();

    // Four more, two of them at the complements of the first two addresses,
    // so that every address bit of both controllers is reported as 0 and as 1
    clear_faults();
    add_fault("u_capture", "u_sram_a1", 1, 'hA5, 40, 1'b0);
    add_fault("u_capture", "u_sram_b5", CAPTURE_MACROS / 2 + 5, 'h3C, 5, 1'b1);
    add_fault("u_lane0", "u_table1", CAPTURE_MACROS + 1, 'h13, 3, 1'b1);
    add_fault("u_lane3", "u_result0", CAPTURE_MACROS + LANE_MACROS * 3 + 2, 'h2A, 27, 1'b0);
    clean_march(1'b0, register_cycles, bench_cycles);
    check_macros();

    clear_faults();
    clean_march(1'b1, register_cycles, bench_cycles);
    check_macros();
    start_case("mbist_post", 0, 0);
    release_all();
    wait_case_done(6000);
    check_quiet("after the faulty march");
    fault_outside_rows();
  endtask

  // Faults outside a die's rows
  // Each die of fault_rows puts its eight records in row 0 of the SRAMs of its
  // set. A bank bit stuck at 1 at every one-hot address of every capture SRAM
  // must leave every result as the model has it, while an address path that
  // inverts a bit would store and read a record in a faulty row.
  task automatic fault_outside_rows();
    for (int half = 0; half < 2; half++) begin
      clear_faults();
      for (int i = 0; i < 4; i++) begin
        fault_part[i] = "u_capture";
        fault_mem[i] = "u_sram_";
        fault_addr[i] = 1 << (4 * half + i);
        fault_bit[i] = REC_BANK_LSB + 3;
        fault_value[i] = 1'b1;
        $display("fault in every capture SRAM: bit %0d stuck at 1 at address 0x%02h", fault_bit[i],
                 8'(fault_addr[i]));
      end
      fault_count = 4;
      start_case("fault_rows", 0, 0);
      release_all();
      wait_case_done(2000);
    end
    clear_faults();
    check_quiet("after faults outside the rows");
  endtask

  // Core resets swept over a short case
  // Each pass restarts the case and cuts it with a core reset a given number of
  // cycles after its start, so the resets land at many points of scoring and of
  // the result messages. The engine must then read idle with zeroed counters
  // before any new beat arrives, and the next pass scores from scratch.
  task automatic reset_sweep(input int first, input int last, input int step, input bit hold_results);
    int start;
    for (int offset = first; offset <= last; offset += step) begin
      start_case("reset_e", 0, 0);
      release_all();
      res_force_low = hold_results;
      start = cycle;
      while (cycle - start < offset && exp_die < case_dies) @(posedge clk);
      fork
        pulse_reset(1'b1, 1'b0, 3 * RESET_CYCLES);
        begin
          cycles(RESET_CYCLES);
          expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("STATUS during a core reset %0d cycles into a case", offset));
        end
      join
      res_force_low = 1'b0;
      cycles(12);
      expect_reg(REG_STATUS, 32'h1F, 32'h01, $sformatf("STATUS after a core reset %0d cycles into a case", offset));
      expect_reg(REG_DIES_IN, 32'hFFFF_FFFF, 32'h0, "DIES_IN after a core reset");
      expect_reg(REG_SETS_IN, 32'hFFFF_FFFF, 32'h0, "SETS_IN after a core reset");
      expect_reg(REG_DIES_OUT, 32'hFFFF_FFFF, 32'h0, "DIES_OUT after a core reset");
    end
  endtask

  // Core resets in a die's broadcast
  // Each pass cuts reset_f's first die, whose long first bank is sent from
  // about 215 to 335 cycles after the start while its long last bank waits
  // behind it. Both links restart with reset_e in the first cycle after the
  // release. That case's first dies are small and are captured at once, so
  // anything left over from the cut die would meet them.
  task automatic restart_sweep(input int first, input int last, input int step);
    int start;
    for (int offset = first; offset <= last; offset += step) begin
      start_case("reset_f", 0, 0);
      release_all();
      start = cycle;
      while (cycle - start < offset && exp_die < case_dies) @(posedge clk);
      $display("core reset %0d cycles into reset_f, %0d results out", offset, exp_die);
      pulse_reset(1'b1, 1'b0, RESET_CYCLES);
      start_case("reset_e", 0, 0);
      release_all();
      wait_case_done(3000);
      check_quiet($sformatf("reset_e restarted at a core reset %0d cycles into reset_f", offset));
      check_model_counts("reset_e after a restart");
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] resp;
    int offset;
    logic [15:0] value;

    // Power-up with both resets at the minimum length: the first access is answered
    axi_read(REG_ID, data, resp);
    expect_resp("first read after power-up", resp, OKAY);
    if (data != 32'h5253_4531) bench_fail($sformatf("ID reads %h after power-up", data));

    // Core reset alone in mid-traffic
    start_case("reset_a", 0, 0);
    release_all();
    wait_fail_beat(3, 57);
    fork
      pulse_reset(1'b1, 1'b0, RESET_CYCLES);
      begin
        cycles(10);
        axi_read(REG_ID, data, resp);
        expect_resp("read during core reset", resp, OKAY);
        if (data != 32'h5253_4531) bench_fail($sformatf("ID reads %h during core reset", data));
      end
    join
    start_case("reset_b", 0, 0);
    release_all();

    // A weight write in the first cycle after the release may be refused or applied
    write_weights(weights_b);
    $display("weight write at core reset release: %s", weights_now == weights_b ? "applied" : "refused");
    wait_dies_reported(1, 4000);
    expect_reg(REG_WEIGHTS, 32'hFFFF, {16'h0, weights_now}, "WEIGHTS after the release write");

    // AXI reset alone in mid-traffic, with a read in flight
    wait_fail_beat(3, 30);
    fork
      begin
        axi_read(REG_STATUS, data, resp);
      end
      begin
        cycles(3);
        pulse_reset(1'b0, 1'b1, RESET_CYCLES);
      end
    join
    axi_read(REG_WEIGHTS, data, resp);
    expect_resp("first read after AXI reset", resp, OKAY);
    if (data[15:0] != weights_now) bench_fail($sformatf("WEIGHTS reads %h after AXI reset", data));
    wait_case_done(20000);
    check_quiet("after core and AXI resets");

    // Each reset in each cycle of a register write crossing into the core
    for (offset = 0; offset < 10; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        bit core;
        bit axi;
        logic [15:0] previous;
        $display("reset %s %0d cycles into a WEIGHTS write", kind == 0 ? "core" : kind == 1 ? "AXI" : "both",
                 offset);
        core = kind != 1;
        axi = kind != 0;
        previous = weights_now;
        value = 16'h2000 + 16'(offset * 3 + kind);
        fork
          begin
            axi_write(REG_WEIGHTS, {16'h0, value}, 4'b0011, resp);
          end
          begin
            cycles(offset);
            pulse_reset(core, axi, RESET_CYCLES);
          end
        join
        if (axi) begin
          if (kind == 2) check_axi_quiet_edges("both resets");
        end else if (resp != OKAY && resp != SLVERR) begin
          bench_fail($sformatf("write cut by a core reset answered %b", resp));
        end
        cycles(20);
        read_reg(REG_WEIGHTS, data);
        if (core && !axi) begin
          if (!(data[15:0] == 16'h0101 || (resp == OKAY && data[15:0] == value))) begin
            bench_fail($sformatf("core reset %0d cycles into a write: WEIGHTS %h, response %b", offset,
                                 data, resp));
          end
        end else if (!core) begin
          if (!(data[15:0] == previous || data[15:0] == value)) begin
            bench_fail($sformatf("AXI reset %0d cycles into a write: WEIGHTS %h", offset, data));
          end
        end else if (data[15:0] != 16'h0101) begin
          bench_fail($sformatf("both resets %0d cycles into a write: WEIGHTS %h", offset, data));
        end
        weights_now = data[15:0];
      end
    end

    // Both resets from a random point of traffic
    start_case("reset_c", 0, 0);
    release_all();
    cycles(200 + int'(next_random() % 1500));
    $display("both resets at cycle %0d, fail beat %0d of die %0d", cycle, fail_beat_in_die, fail_die);
    pulse_reset(1'b1, 1'b1, RESET_CYCLES);
    start_case("reset_d", 0, 0);
    release_all();
    fork
      check_axi_quiet_edges("both resets");
      begin
        axi_read(REG_ID, data, resp);
        expect_resp("first read after both resets", resp, OKAY);
        if (data != 32'h5253_4531) bench_fail($sformatf("ID reads %h after both resets", data));
      end
    join
    wait_case_done(20000);
    check_quiet("after both resets");
    check_model_counts("reset_d");

    // Core resets over a whole case, then one cycle apart over the first die's
    // scoring and message, then with that message held by res_ready. With both
    // links flat out, die 0's set is in about 195 cycles after the start and its
    // summary leaves at about 244, while set 1 is still arriving.
    reset_sweep(0, 700, 25, 1'b0);
    reset_sweep(195, 265, 1, 1'b0);
    reset_sweep(230, 300, 5, 1'b1);
    start_case("reset_e", 0, 0);
    release_all();
    wait_case_done(2000);
    check_quiet("after the reset sweep");
    check_model_counts("reset_e");
    restart_sweep(200, 340, 20);

    // A long core reset: writes refused, reads answered
    fork
      pulse_reset(1'b1, 1'b0, 200);
      begin
        cycles(20);
        axi_write(REG_WEIGHTS, 32'h0000_0707, 4'hF, resp);
        expect_resp("write during core reset", resp, SLVERR);
        axi_read(REG_ID, data, resp);
        expect_resp("read during core reset", resp, OKAY);
      end
    join
    cycles(20);
    expect_reg(REG_WEIGHTS, 32'hFFFF, 32'h0101, "WEIGHTS after a refused write");
    expect_reg(REG_STATUS, 32'h17, 32'h01, "STATUS after core reset");
  endtask

  task automatic run_directed(input string name, input int budget);
    start_case(name, 0, 0);
    release_all();
    wait_case_done(budget);
    check_quiet(name);
    check_model_counts(name);
  endtask

  // Rows shared by two banks
  // Die d has k = d mod 7 + 1 records of bank d in slots 0 to k-1 of its only
  // row and 8 - k records of bank d+1 in the slots after them, so every slot is
  // sent in one run where it is not valid. Only candidate d covers the die.
  // Its bank-d word covers by row and its bank-(d+1) word by columns, and each
  // word also holds decoy spares equal to the other bank's rows and columns.
  // A decoy must never count as used, since no record of the run's bank hits it.
  localparam logic [15:0] SHARED_WEIGHTS = 16'h0503;

  function automatic logic [63:0] fail_record(input int bank, input int row, input int column, input int mask);
    return {4'(bank), 16'(row), 12'(column), 32'(mask)};
  endfunction

  function automatic int candidate_beat(input int lane, input int bank, input int candidate);
    return 2 * (NUM_CANDIDATES * (2 * bank + lane % 2) + candidate) + lane / 2;
  endfunction

  task automatic build_shared_rows();
    int set_beats;
    set_beats = 64 * NUM_CANDIDATES;
    case_dies = NUM_WINNERS;
    case_beats = 2 * case_dies;
    case_set_beats = set_beats * case_dies;
    weights_a = SHARED_WEIGHTS;
    weights_b = SHARED_WEIGHTS;
    for (int d = 0; d < case_dies; d++) begin
      int k;
      int row_a;
      int row_b;
      int column_a [SLOTS];
      int column_b [SLOTS];
      logic [255:0] word_a;
      logic [255:0] word_b;
      logic [27:0] result_a;
      logic [27:0] result_b;
      logic [63:0] beat;
      int cost;
      k = d % 7 + 1;
      row_a = 16'h0A00 + d;
      row_b = 16'h0B00 + d;
      for (int i = 0; i < SLOTS; i++) begin
        column_a[i] = 12'h100 + 16 * d + i;
        column_b[i] = 12'h800 + 16 * d + i;
      end

      // Fail beats, with empty slots that would hit a spare if they were stored
      fail_mem[2 * d] = '0;
      fail_mem[2 * d + 1] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        fail_mem[2 * d][64 * s +: 64] = s < k ? fail_record(d, row_a, column_a[s], 1 << s)
                                              : fail_record(d, row_a, column_b[0], 0);
        fail_mem[2 * d + 1][64 * s +: 64] = s < SLOTS - k ? fail_record(d + 1, row_b, column_b[s], 1 << s)
                                                          : fail_record(d + 1, row_b, column_a[0], 0);
      end
      fail_mem[2 * d + 1][512] = 1'b1;

      // Candidate d's words: own spares first, then the decoys
      word_a = '0;
      word_b = '0;
      word_a[15:0] = 16'(row_a);
      word_a[31:16] = 16'(row_b);
      word_a[224] = 1'b1;
      word_a[225] = 1'b1;
      for (int i = 0; i < SLOTS - k; i++) begin
        word_a[128 + 12 * i +: 12] = 12'(column_b[i]);
        word_a[232 + i] = 1'b1;
        word_b[128 + 12 * i +: 12] = 12'(column_b[i]);
        word_b[232 + i] = 1'b1;
      end
      for (int i = 0; i < k; i++) begin
        word_b[128 + 12 * (SLOTS - k + i) +: 12] = 12'(column_a[i]);
        word_b[232 + SLOTS - k + i] = 1'b1;
      end
      word_b[15:0] = 16'(row_a);
      word_b[224] = 1'b1;
      for (int n = 0; n < set_beats; n++) begin
        cand_mem[set_beats * d + n] = '0;
      end
      cand_mem[set_beats * d + candidate_beat(d / NUM_CANDIDATES, d, d % NUM_CANDIDATES)][255:0] = word_a;
      cand_mem[set_beats * d + candidate_beat(d / NUM_CANDIDATES, d + 1, d % NUM_CANDIDATES)][255:0] = word_b;
      cand_mem[set_beats * d + set_beats - 1][256] = 1'b1;

      // Expected message: bank d uses spare row 0 alone, bank d+1 its own 8 - k columns
      result_a = {12'd0, 8'h01, 8'h00};
      result_b = {12'd0, 8'h00, 8'((1 << (SLOTS - k)) - 1)};
      cost = int'(SHARED_WEIGHTS[7:0]) + int'(SHARED_WEIGHTS[15:8]) * (SLOTS - k);
      for (int b = 0; b < 9; b++) begin
        beat = '0;
        if (b == 0) begin
          beat = {12'(d), 4'b0001, 16'((3 << d) & 16'hFFFF), 4'(d), 12'd0, 16'(cost)};
        end else begin
          for (int half = 0; half < 2; half++) begin
            if (2 * (b - 1) + half == d) beat[32 * half +: 28] = result_a;
            if (2 * (b - 1) + half == d + 1) beat[32 * half +: 28] = result_b;
          end
        end
        exp_mem[EXP_PER_DIE * d + b] = {3'b0, b == 8, beat};
        exp_mem[EXP_PER_DIE * d + 9 + b] = {3'b0, b == 8, beat};
      end
      expected_counts[d] = 1;
    end
    check_case("shared_rows");
  endtask

  task automatic run_banks();
    run_directed("banks", 60000);
    clear_counts();
    build_shared_rows();
    start_loaded_case(0, 0);
    release_all();
    wait_case_done(20000);
    check_quiet("shared_rows");
    check_model_counts("shared_rows");
  endtask

  // Short sets followed at once by a full set
  // Each short set is released with the full set behind it only when every
  // earlier die is reported, so both tables are free and the full set's first
  // beat is accepted in the cycle after cand_last. A set of odd length ends on
  // the west side. The case covers each short set's die by the set's last
  // word alone, so a word left unwritten changes the winner.
  function automatic int set_length(input int set);
    int found;
    int start;
    found = 0;
    start = 0;
    for (int i = 0; i < case_set_beats; i++) begin
      if (cand_mem[i][256]) begin
        if (found == set) return i + 1 - start;
        found++;
        start = i + 1;
      end
    end
    return 0;
  endfunction

  task automatic check_short_set(input int die, input int length);
    int side;
    int pair;
    int lane;
    int bank;
    int candidate;
    logic [64:0] summary;
    logic [27:0] word;
    side = (length - 1) % 2;
    pair = (length - 1) / 2;
    candidate = pair % NUM_CANDIDATES;
    lane = 2 * side + pair / NUM_CANDIDATES % 2;
    bank = pair / NUM_CANDIDATES / 2;
    summary = result_got[die][0];
    word = result_got[die][1 + bank / 2][32 * (bank % 2) +: 28];
    $display("set %0d of %0d beats, next set %s: winner %0d, cost %0d, residual %0d, bank %0d rows used %h", die,
             length, set_at_once[die + 1] ? "at once" : "later", summary[31:28], summary[15:0], summary[27:16], bank,
             word[15:8]);
    if (!set_at_once[die + 1]) begin
      bench_fail($sformatf("set %0d did not follow set %0d of %0d beats in the cycle after cand_last", die + 1,
                           die, length));
    end
    if (!summary[51] || summary[48]) begin
      bench_fail($sformatf("die %0d with a set of %0d beats: set length flag %b, repairable %b", die, length,
                           summary[51], summary[48]));
    end
    if (int'(summary[31:28]) != lane * NUM_CANDIDATES + candidate || summary[27:16] != 0 || word[27:16] != 0
        || word[15:8] != 8'h1F) begin
      bench_fail($sformatf("die %0d with a set of %0d beats is not repaired by the set's last word", die, length));
    end
  endtask

  task automatic run_short_sets();
    int die;
    int length;
    int shorts;
    start_case("short_sets", 0, 0);
    die = 0;
    shorts = 0;
    while (die < case_dies) begin
      length = set_length(die);
      if (length < 64 * NUM_CANDIDATES && die + 1 < case_dies) begin
        wait_dies_reported(die, 4000);
        fail_limit = die + 2;
        cand_limit = die + 2;
        wait_dies_reported(die + 1, 4000);
        check_short_set(die, length);
        shorts++;
        die += 2;
      end else begin
        fail_limit = die + 1;
        cand_limit = die + 1;
        die++;
      end
    end
    if (shorts == 0) bench_fail("case short_sets has no short set");
    wait_case_done(4000);
    check_quiet("short_sets");
    check_model_counts("short_sets");
  endtask

  task automatic run_overflow();
    run_directed("overflow", 20000);
    clear_counts();
    run_short_sets();
  endtask

  task automatic run_backpressure();
    int dies;
    start_case("burst", 0, 0);
    cand_limit = case_dies;
    res_low_percent = 30;

    // One-record dies in pairs, each pair sent once both sets are in
    for (dies = 0; dies < 16; dies += 2) begin
      while (cand_set < dies + 2) @(posedge clk);
      fail_limit = dies + 2;
    end

    // Result link held low for two die times under full dies
    wait_dies_reported(16, 8000);
    res_low_percent = 0;
    fail_limit = 22;
    wait_fail_beat(17, 1);
    res_force_low = 1'b1;
    cycles(640);
    res_force_low = 1'b0;

    // Random gaps on both links for the rest
    res_low_percent = 40;
    fail_gap = 30;
    cand_gap = 30;
    release_all();
    wait_case_done(40000);
    check_quiet("burst");
    check_model_counts("burst");
  endtask

  localparam int SWEEP_FIRST = 6;
  localparam int SWEEP_LAST = 17;

  task automatic run_march();
    int register_cycles;
    int bench_cycles;
    logic [31:0] status;
    bit ran;
    int accepted;
    start_case("march", 2, 2);
    wait_dies_reported(2, 3000);

    // Refused at beat 100 of a die
    fail_limit = 3;
    cand_limit = 3;
    wait_fail_beat(2, 100);
    expect_refused("at beat 100 of a die");
    wait_dies_reported(3, 3000);

    // Refused with a result held by res_ready
    res_force_low = 1'b1;
    fail_limit = 4;
    cand_limit = 4;
    while (fail_die < 4 || cand_set < 4) @(posedge clk);
    cycles(400);
    expect_refused("with a result waiting");
    res_force_low = 1'b0;
    wait_dies_reported(4, 3000);

    // Refused with one candidate set ahead
    cand_limit = 5;
    while (cand_set < 5) @(posedge clk);
    cycles(20);
    expect_reg(REG_STATUS, 32'h1, 32'h0, "STATUS.idle with a set ahead");
    expect_refused("with one set ahead");
    fail_limit = 5;
    wait_dies_reported(5, 3000);

    // Runs when idle, after an odd number of dies; the next die must still
    // score, with gaps on both links
    clean_march(1'b1, register_cycles, bench_cycles);
    fail_gap = 20;
    cand_gap = 20;
    res_low_percent = 20;
    fail_limit = 6;
    cand_limit = 6;
    wait_dies_reported(6, 6000);
    fail_gap = 0;
    cand_gap = 0;
    res_low_percent = 0;

    // A request in the cycle of a die's first beat, swept over the crossing.
    // Releasing the die later can only move the outcome from refused to ran.
    accepted = 0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      march_beside_first_beat(offset, ran);
      if (!ran && accepted > 0) begin
        bench_fail($sformatf("march refused with the die released %0d cycles after its request, after one ran",
                             offset));
      end
      if (ran) accepted++;
    end
    $display("requests beside a first beat: %0d ran, %0d refused", accepted, SWEEP_LAST - SWEEP_FIRST + 1 - accepted);
    if (accepted == 0 || accepted == SWEEP_LAST - SWEEP_FIRST + 1) begin
      bench_fail($sformatf("the sweep over %0d to %0d cycles never crossed from refused to ran", SWEEP_FIRST,
                           SWEEP_LAST));
    end
    release_all();
    wait_case_done(20000);
    check_quiet("march");
    read_reg(REG_STATUS, status);
    if (!status[STATUS_DONE] || !status[STATUS_PASS]) bench_fail($sformatf("STATUS %h after marches", status));
    check_model_counts("march");
  endtask

  task automatic run_weights();
    start_case("weights", 0, 0);
    release_all();

    // Writes inside a die, between two dies, at a first beat and at a summary
    wait_fail_beat(1, 10);
    write_weights(weights_b);
    wait_fail_beat(3, 150);
    write_weights(weights_a);
    wait_fail_beat(6, 0);
    write_weights(weights_b);
    wait_fail_beat(7, 1);
    write_weights(weights_a);
    wait_fail_beat(9, 1);
    write_weights(weights_b);
    while (exp_die < 10 || (exp_die == 10 && exp_beat == 0)) @(posedge clk);
    write_weights(weights_a);

    // Counter clears while dies complete
    wait_fail_beat(12, 200);
    clear_counts();
    while (exp_die < 13) @(posedge clk);
    clear_counts();
    wait_case_done(20000);
    check_quiet("weights");

    // A clear at a quiet point empties every counter
    clear_counts();
    cycles(20);
    for (int i = 0; i < NUM_WINNERS; i++) begin
      expect_reg(REG_REPAIRABLE + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "REPAIRABLE after a clear");
    end
    expect_reg(REG_DIES_OUT, 32'hFFFF_FFFF, dies_out, "DIES_OUT after a clear");
  endtask

  task automatic run_random();
    res_low_percent = 5 + int'(next_random() % 40);
    fail_gap = int'(next_random() % 50);
    cand_gap = int'(next_random() % 50);
    $display("gaps: fail %0d%%, candidate %0d%%, res_ready low %0d%%", fail_gap, cand_gap, res_low_percent);
    start_case(case_option, 0, 0);
    release_all();
    wait_case_done(200000);
    check_quiet(case_option);
    check_model_counts(case_option);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] holes [6];

    // Reset values
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h5253_4531, "ID");
    expect_reg(REG_CONFIG, 32'h0000_FFFF, {16'h0, 8'(NUM_WINNERS), 4'(NUM_LANES), 4'(NUM_CANDIDATES)}, "CONFIG");
    expect_reg(REG_STATUS, 32'h1F, 32'h01, "STATUS");
    expect_reg(REG_WEIGHTS, 32'hFFFF_FFFF, 32'h0101, "WEIGHTS");
    expect_reg(REG_DIES_IN, 32'hFFFF_FFFF, 32'h0, "DIES_IN");
    expect_reg(REG_SETS_IN, 32'hFFFF_FFFF, 32'h0, "SETS_IN");
    expect_reg(REG_DIES_OUT, 32'hFFFF_FFFF, 32'h0, "DIES_OUT");
    for (int i = 0; i < NUM_WINNERS; i++) begin
      expect_reg(REG_REPAIRABLE + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "REPAIRABLE");
    end

    // Holes in the map
    holes = '{12'h00C, 12'h034, 12'h03C, 12'h070, 12'h100, 12'hFFC};
    foreach (holes[i]) begin
      axi_read(holes[i], data, resp);
      expect_resp($sformatf("read of hole 0x%03h", holes[i]), resp, DECERR);
      axi_write(holes[i], 32'hFFFF_FFFF, 4'hF, resp);
      expect_resp($sformatf("write of hole 0x%03h", holes[i]), resp, DECERR);
    end

    // Read-only registers ignore writes, write-only ones answer reads
    write_reg(REG_ID, 32'h0);
    write_reg(REG_CONFIG, 32'h0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_DIES_IN, 32'h1234);
    write_reg(REG_MBIST_RESULT, 32'h1FF);
    write_reg(REG_MBIST_CYCLES, 32'h55);
    write_reg(REG_REPAIRABLE + 12'h8, 32'h7);
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h5253_4531, "ID after a write");
    expect_reg(REG_STATUS, 32'h1F, 32'h01, "STATUS after a write");
    expect_reg(REG_DIES_IN, 32'hFFFF_FFFF, 32'h0, "DIES_IN after a write");
    expect_reg(REG_REPAIRABLE + 12'h8, 32'hFFFF_FFFF, 32'h0, "REPAIRABLE2 after a write");
    read_reg(REG_MBIST_CTRL, data);
    read_reg(REG_COUNT_CLEAR, data);
    expect_reg(REG_STATUS, 32'h1F, 32'h01, "STATUS after reading MBIST_CTRL");

    // Byte strobes
    axi_write(REG_WEIGHTS, 32'h0000_3377, 4'b0010, resp);
    expect_resp("WEIGHTS high byte", resp, OKAY);
    expect_reg(REG_WEIGHTS, 32'hFFFF_FFFF, 32'h3301, "WEIGHTS after a column-byte write");
    axi_write(REG_WEIGHTS, 32'hFFFF_0955, 4'b1101, resp);
    expect_resp("WEIGHTS low byte", resp, OKAY);
    expect_reg(REG_WEIGHTS, 32'hFFFF_FFFF, 32'h3355, "WEIGHTS after a row-byte write");
    axi_write(REG_WEIGHTS, 32'h0000_0101, 4'b0000, resp);
    expect_resp("WEIGHTS without strobes", resp, OKAY);
    expect_reg(REG_WEIGHTS, 32'hFFFF_FFFF, 32'h3355, "WEIGHTS after a write without strobes");
    weights_now = 16'h3355;
    write_reg(REG_MBIST_SEL, 32'hFFFF_FFFF);
    expect_reg(REG_MBIST_SEL, 32'hFFFF_FFFF, 32'h1F, "MBIST_SEL");
    axi_write(REG_MBIST_SEL, 32'h0000_0005, 4'b0000, resp);
    expect_resp("MBIST_SEL without strobes", resp, OKAY);
    expect_reg(REG_MBIST_SEL, 32'hFFFF_FFFF, 32'h1F, "MBIST_SEL after a write without strobes");
    write_reg(REG_MBIST_SEL, 32'h0000_0006);
    expect_reg(REG_MBIST_SEL, 32'hFFFF_FFFF, 32'h06, "MBIST_SEL");

    // Counters through a case, a clear and a core reset
    start_case("registers", 0, 0);
    release_all();
    wait_case_done(4000);
    check_quiet("registers");
    check_model_counts("registers");
    clear_counts();
    cycles(20);
    check_quiet("after a clear");
    expect_reg(REG_DIES_IN, 32'hFFFF_FFFF, case_dies, "DIES_IN after a clear");
    write_reg(REG_WEIGHTS, 32'h0000_4242);
    weights_now = 16'h4242;
    pulse_reset(1'b1, 1'b0, RESET_CYCLES);
    cycles(20);
    check_quiet("after core reset");
    expect_reg(REG_WEIGHTS, 32'hFFFF_FFFF, 32'h0101, "WEIGHTS after core reset");
  endtask

  // Main sequence
  initial begin
    wait (options_ready);
    rng_state = 64'h9E37_79B9_7F4A_7C15;
    rng_state = rng_state ^ 64'(seed) * 64'h0000_0100_0000_01B3;
    both_reset = 1'b0;
    weight_log_count = 0;
    faults_expected = 0;
    clear_resp = -1;
    last_bresp_cycle = 0;
    last_rvalid_cycle = 0;
    power_up();
    // An if chain rather than a case, because Icarus cannot take a case on a
    // string and the gate-level runs use it
    if (test_name == "workload") run_workload();
    else if (test_name == "mbist") run_mbist();
    else if (test_name == "mbist_fault") run_mbist_fault();
    else if (test_name == "resets") run_resets();
    else if (test_name == "banks") run_banks();
    else if (test_name == "overflow") run_overflow();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "march") run_march();
    else if (test_name == "weights") run_weights();
    else if (test_name == "random") run_random();
    else if (test_name == "registers") run_registers();
    else bench_fail({"unknown test ", test_name});
    cycles(10);
    $display("BENCH PASS");
    $finish;
  end

endmodule
