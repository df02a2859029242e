// Unit testbench of the SRAM collars and the March C- controller
module mbist_unit_tb;

  import rse_fault_pkg::*;

  localparam int CAP_WORDS = 256;
  localparam int TAB_WORDS = 64;
  localparam int CAP_MARCH = 10 * CAP_WORDS + 4;
  localparam int TAB_MARCH = 10 * TAB_WORDS + 4;

  logic         clk;
  logic         rst_n;
  logic         mbist_en;
  logic         mbist_start;

  logic         cap_fn_ce;
  logic         cap_fn_we;
  logic [7:0]   cap_fn_addr;
  logic [63:0]  cap_fn_wdata;
  logic [63:0]  cap_rd_data;
  logic         cap_done;
  logic         cap_ce;
  logic         cap_we;
  logic [7:0]   cap_addr;
  logic         cap_wbit;
  logic         cap_clear;
  logic         cap_cmp;
  logic         cap_exp;
  logic [7:0]   cap_cmp_addr;
  logic         cap_fail;
  logic [7:0]   cap_fail_addr;

  logic         tab_fn_ce;
  logic         tab_fn_we;
  logic [5:0]   tab_fn_addr;
  logic [255:0] tab_fn_wdata;
  logic [255:0] tab_rd_data;
  logic         tab_done;
  logic         tab_ce;
  logic         tab_we;
  logic [5:0]   tab_addr;
  logic         tab_wbit;
  logic         tab_clear;
  logic         tab_cmp;
  logic         tab_exp;
  logic [5:0]   tab_cmp_addr;
  logic         tab_fail;
  logic [5:0]   tab_fail_addr;

  logic         res_fn_ce;
  logic         res_fn_we;
  logic [5:0]   res_fn_addr;
  logic [27:0]  res_fn_wdata;
  logic [27:0]  res_rd_data;
  logic         res_fail;
  logic [5:0]   res_fail_addr;

  int errors = 0;
  int cap_cycles;
  int tab_cycles;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Capture memory and its controller
  rse_mbist_ctrl #(
    .AW(8)
  ) u_cap_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .mbist_done  (cap_done),
    .mb_ce       (cap_ce),
    .mb_we       (cap_we),
    .mb_addr     (cap_addr),
    .mb_wbit     (cap_wbit),
    .mb_clear    (cap_clear),
    .mb_cmp      (cap_cmp),
    .mb_exp      (cap_exp),
    .mb_cmp_addr (cap_cmp_addr)
  );

  rse_sram_256x64 u_sram_b3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .fn_ce       (cap_fn_ce),
    .fn_we       (cap_fn_we),
    .fn_addr     (cap_fn_addr),
    .fn_wdata    (cap_fn_wdata),
    .rd_data     (cap_rd_data),
    .mb_ce       (cap_ce),
    .mb_we       (cap_we),
    .mb_addr     (cap_addr),
    .mb_wbit     (cap_wbit),
    .mb_clear    (cap_clear),
    .mb_cmp      (cap_cmp),
    .mb_exp      (cap_exp),
    .mb_cmp_addr (cap_cmp_addr),
    .fail        (cap_fail),
    .fail_addr   (cap_fail_addr)
  );

  // Table and result memories on one controller
  rse_mbist_ctrl #(
    .AW(6)
  ) u_tab_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .mbist_start (mbist_start),
    .mbist_done  (tab_done),
    .mb_ce       (tab_ce),
    .mb_we       (tab_we),
    .mb_addr     (tab_addr),
    .mb_wbit     (tab_wbit),
    .mb_clear    (tab_clear),
    .mb_cmp      (tab_cmp),
    .mb_exp      (tab_exp),
    .mb_cmp_addr (tab_cmp_addr)
  );

  rse_sram_64x256 u_table1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .fn_ce       (tab_fn_ce),
    .fn_we       (tab_fn_we),
    .fn_addr     (tab_fn_addr),
    .fn_wdata    (tab_fn_wdata),
    .rd_data     (tab_rd_data),
    .mb_ce       (tab_ce),
    .mb_we       (tab_we),
    .mb_addr     (tab_addr),
    .mb_wbit     (tab_wbit),
    .mb_clear    (tab_clear),
    .mb_cmp      (tab_cmp),
    .mb_exp      (tab_exp),
    .mb_cmp_addr (tab_cmp_addr),
    .fail        (tab_fail),
    .fail_addr   (tab_fail_addr)
  );

  rse_sram_64x28 u_result0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .fn_ce       (res_fn_ce),
    .fn_we       (res_fn_we),
    .fn_addr     (res_fn_addr),
    .fn_wdata    (res_fn_wdata),
    .rd_data     (res_rd_data),
    .mb_ce       (tab_ce),
    .mb_we       (tab_we),
    .mb_addr     (tab_addr),
    .mb_wbit     (tab_wbit),
    .mb_clear    (tab_clear),
    .mb_cmp      (tab_cmp),
    .mb_exp      (tab_exp),
    .mb_cmp_addr (tab_cmp_addr),
    .fail        (res_fail),
    .fail_addr   (res_fail_addr)
  );

  // Helpers
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic add_fault(input string part, input string mem, input int addr, input int bit_index,
                           input bit value);
    fault_part[fault_count] = part;
    fault_mem[fault_count] = mem;
    fault_addr[fault_count] = addr;
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value;
    fault_count++;
  endtask

  // Functional access, one operation in flight
  // Inputs change on the falling edge. A read presented in cycle t is on
  // rd_data in cycle t+2.
  task automatic cap_write(input logic [7:0] addr, input logic [63:0] data);
    cap_fn_ce = 1'b1;
    cap_fn_we = 1'b1;
    cap_fn_addr = addr;
    cap_fn_wdata = data;
    cycles(1);
    cap_fn_ce = 1'b0;
    cap_fn_we = 1'b0;
  endtask

  task automatic cap_read(input logic [7:0] addr, input logic [63:0] expected);
    cap_fn_ce = 1'b1;
    cap_fn_we = 1'b0;
    cap_fn_addr = addr;
    cycles(1);
    cap_fn_ce = 1'b0;
    cycles(1);
    check(cap_rd_data === expected, $sformatf("capture read at %0d gave %h, expected %h", addr, cap_rd_data,
                                             expected));
  endtask

  task automatic tab_write(input logic [5:0] addr, input logic [255:0] data);
    tab_fn_ce = 1'b1;
    tab_fn_we = 1'b1;
    tab_fn_addr = addr;
    tab_fn_wdata = data;
    cycles(1);
    tab_fn_ce = 1'b0;
    tab_fn_we = 1'b0;
  endtask

  task automatic tab_read(input logic [5:0] addr, input logic [255:0] expected);
    tab_fn_ce = 1'b1;
    tab_fn_we = 1'b0;
    tab_fn_addr = addr;
    cycles(1);
    tab_fn_ce = 1'b0;
    cycles(1);
    check(tab_rd_data === expected, $sformatf("table read at %0d gave %h, expected %h", addr, tab_rd_data,
                                             expected));
  endtask

  task automatic pulse_start();
    mbist_start = 1'b1;
    cycles(1);
    mbist_start = 1'b0;
  endtask

  task automatic res_write(input logic [5:0] addr, input logic [27:0] data);
    res_fn_ce = 1'b1;
    res_fn_we = 1'b1;
    res_fn_addr = addr;
    res_fn_wdata = data;
    cycles(1);
    res_fn_ce = 1'b0;
    res_fn_we = 1'b0;
  endtask

  task automatic res_read(input logic [5:0] addr, input logic [27:0] expected);
    res_fn_ce = 1'b1;
    res_fn_we = 1'b0;
    res_fn_addr = addr;
    cycles(1);
    res_fn_ce = 1'b0;
    cycles(1);
    check(res_rd_data === expected, $sformatf("result read at %0d gave %h, expected %h", addr, res_rd_data,
                                             expected));
  endtask

  // March on all memories
  // The cycle count runs from the cycle in which mbist_start is high to the
  // first cycle with done high.
  task automatic march();
    int count;
    mbist_start = 1'b1;
    cycles(1);
    mbist_start = 1'b0;
    count = 1;
    cap_cycles = 0;
    tab_cycles = 0;
    check(!cap_done && !tab_done, "done still high after start");
    while ((cap_cycles == 0 || tab_cycles == 0) && count < 3 * CAP_MARCH) begin
      if (cap_done && cap_cycles == 0) begin
        cap_cycles = count;
      end
      if (tab_done && tab_cycles == 0) begin
        tab_cycles = count;
      end
      cycles(1);
      count++;
    end
    check(cap_cycles == CAP_MARCH, $sformatf("capture march took %0d cycles", cap_cycles));
    check(tab_cycles == TAB_MARCH, $sformatf("table march took %0d cycles", tab_cycles));
  endtask

  task automatic expect_result(input bit cap_failed, input int cap_first, input bit tab_failed, input int tab_first,
                               input string what);
    check(cap_fail == cap_failed && int'(cap_fail_addr) == cap_first,
          $sformatf("%s: capture fail %0b at %0d", what, cap_fail, cap_fail_addr));
    check(tab_fail == tab_failed && int'(tab_fail_addr) == tab_first,
          $sformatf("%s: table fail %0b at %0d", what, tab_fail, tab_fail_addr));
  endtask

  task automatic expect_result_res(input bit res_failed, input int res_first, input string what);
    check(res_fail == res_failed && int'(res_fail_addr) == res_first,
          $sformatf("%s: result fail %0b at %0d", what, res_fail, res_fail_addr));
  endtask

  // Test sequence
  initial begin
    rst_n = 1'b0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    cap_fn_ce = 1'b0;
    cap_fn_we = 1'b0;
    cap_fn_addr = '0;
    cap_fn_wdata = '0;
    tab_fn_ce = 1'b0;
    tab_fn_we = 1'b0;
    tab_fn_addr = '0;
    tab_fn_wdata = '0;
    res_fn_ce = 1'b0;
    res_fn_we = 1'b0;
    res_fn_addr = '0;
    res_fn_wdata = '0;
    fault_count = 0;
    cycles(16);
    rst_n = 1'b1;
    cycles(2);
    check(!cap_done && !tab_done, "done high after reset");
    expect_result(0, 0, 0, 0, "after reset");
    expect_result_res(0, 0, "after reset");

    // Functional writes and reads
    cap_write(8'd0, 64'h0123_4567_89ab_cdef);
    cap_write(8'd255, 64'hfedc_ba98_7654_3210);
    cap_write(8'd5, 64'hffff_0000_ffff_0000);
    cap_write(8'd5, 64'h0f0f_0f0f_0f0f_0f0f);
    cap_read(8'd0, 64'h0123_4567_89ab_cdef);
    cap_read(8'd5, 64'h0f0f_0f0f_0f0f_0f0f);
    cap_write(8'd9, 64'h1111_2222_3333_4444);
    cycles(2);
    check(cap_rd_data === 64'h0f0f_0f0f_0f0f_0f0f, "capture rd_data changed on a write or an idle cycle");
    cap_read(8'd255, 64'hfedc_ba98_7654_3210);
    cap_read(8'd9, 64'h1111_2222_3333_4444);
    tab_write(6'd63, {4{64'hdead_beef_0bad_f00d}});
    tab_write(6'd17, {8{32'h5a5a_a5a5}});
    tab_write(6'd17, {8{32'h0000_ffff}});
    tab_read(6'd63, {4{64'hdead_beef_0bad_f00d}});
    tab_read(6'd17, {8{32'h0000_ffff}});
    res_write(6'd40, 28'h9abcdef);
    res_write(6'd40, 28'h1234567);
    res_write(6'd0, 28'hfffffff);
    res_read(6'd40, 28'h1234567);
    res_read(6'd0, 28'hfffffff);
    expect_result(0, 0, 0, 0, "functional traffic");
    expect_result_res(0, 0, "functional traffic");

    // Clean march
    mbist_en = 1'b1;
    cycles(16);
    march();
    expect_result(0, 0, 0, 0, "clean march");
    expect_result_res(0, 0, "clean march");
    $display("March cycles from start to done: %0d (AW=8), %0d (AW=6)", cap_cycles, tab_cycles);

    // One stuck-at fault a macro, and one aimed at another partition
    add_fault("mbist_unit_tb", "u_sram_b3", 77, 13, 1'b1);
    add_fault("mbist_unit_tb", "u_table1", 42, 200, 1'b0);
    add_fault("u_lane2", "u_sram_b3", 3, 0, 1'b1);
    add_fault("mbist_unit_tb", "u_result0", 33, 27, 1'b1);
    march();
    expect_result(1, 77, 1, 42, "one fault a macro");
    expect_result_res(1, 33, "one fault a macro");

    // Two faults a macro: the one read first is kept
    fault_count = 0;
    add_fault("mbist_unit_tb", "u_sram_b3", 10, 63, 1'b0);
    add_fault("mbist_unit_tb", "u_sram_b3", 200, 0, 1'b1);
    add_fault("mbist_unit_tb", "u_table1", 5, 255, 1'b0);
    add_fault("mbist_unit_tb", "u_table1", 60, 0, 1'b1);
    march();
    expect_result(1, 200, 1, 60, "two faults a macro, later address first");
    expect_result_res(0, 0, "two faults a macro, later address first");
    fault_count = 0;
    add_fault("mbist_unit_tb", "u_sram_b3", 30, 40, 1'b1);
    add_fault("mbist_unit_tb", "u_sram_b3", 200, 41, 1'b1);
    add_fault("mbist_unit_tb", "u_table1", 7, 3, 1'b1);
    add_fault("mbist_unit_tb", "u_table1", 50, 4, 1'b1);
    march();
    expect_result(1, 30, 1, 7, "two faults a macro, earlier address first");

    // Faults that appear in a descending element and in the last read
    fault_count = 0;
    fork
      march();
      begin
        cycles(5 * TAB_WORDS + 2);
        add_fault("mbist_unit_tb", "u_table1", 20, 100, 1'b1);
        cycles(4 * CAP_WORDS);
        add_fault("mbist_unit_tb", "u_sram_b3", 255, 31, 1'b1);
      end
    join
    expect_result(1, 255, 1, 20, "late faults, first set");
    fault_count = 0;
    fork
      march();
      begin
        cycles(9 * TAB_WORDS + 2);
        add_fault("mbist_unit_tb", "u_table1", 63, 128, 1'b1);
        cycles(5 * CAP_WORDS - 9 * TAB_WORDS);
        add_fault("mbist_unit_tb", "u_sram_b3", 100, 7, 1'b1);
      end
    join
    expect_result(1, 100, 1, 63, "late faults, second set");

    // Results survive mbist_en falling, and a start without it is ignored
    fault_count = 0;
    cycles(16);
    mbist_en = 1'b0;
    cycles(4);
    mbist_start = 1'b1;
    cycles(1);
    mbist_start = 1'b0;
    cycles(4);
    check(cap_done && tab_done, "start without mbist_en cleared done");
    expect_result(1, 100, 1, 63, "after mbist_en falls");

    // Functional access after a march
    cap_write(8'd128, 64'h8000_0000_0000_0001);
    cap_read(8'd128, 64'h8000_0000_0000_0001);
    tab_write(6'd1, {64{4'h9}});
    tab_read(6'd1, {64{4'h9}});
    res_write(6'd2, 28'h5555555);
    res_read(6'd2, 28'h5555555);
    expect_result(1, 100, 1, 63, "functional access after a march");

    // A clean march clears the old results
    mbist_en = 1'b1;
    cycles(16);
    march();
    expect_result(0, 0, 0, 0, "clean march after faults");

    // Dropping mbist_en aborts a march
    add_fault("mbist_unit_tb", "u_sram_b3", 0, 0, 1'b1);
    mbist_start = 1'b1;
    cycles(1);
    mbist_start = 1'b0;
    cycles(500);
    mbist_en = 1'b0;
    cycles(2);
    check(!cap_ce && !tab_ce, "controller still running after an abort");
    check(!u_sram_b3.u_ram.ce_in && !u_table1.u_ram.ce_in, "macro still enabled after an abort");
    cycles(3 * CAP_MARCH);
    check(!cap_done && !tab_done, "done rose after an aborted march");
    expect_result(1, 0, 0, 0, "aborted march");

    // A read presented in the cycle mbist_en falls is not compared, although a
    // functional read of a faulty word takes its place in the collar.
    fault_count = 0;
    mbist_en = 1'b1;
    cycles(16);
    pulse_start();
    cycles(CAP_WORDS + 80);
    check(cap_ce && !cap_we && cap_addr == 8'd40, "capture march not at the read of word 40");
    check(tab_ce && !tab_we && tab_addr == 6'd55, "table march not at the read of word 55");
    add_fault("mbist_unit_tb", "u_sram_b3", 40, 9, 1'b1);
    add_fault("mbist_unit_tb", "u_table1", 55, 9, 1'b1);
    mbist_en = 1'b0;
    cap_fn_ce = 1'b1;
    cap_fn_addr = 8'd40;
    tab_fn_ce = 1'b1;
    tab_fn_addr = 6'd55;
    cycles(1);
    cap_fn_ce = 1'b0;
    tab_fn_ce = 1'b0;
    cycles(4);
    check(cap_rd_data === 64'h200 && tab_rd_data === 256'h200, "functional read at the abort missed the fault");
    expect_result(0, 0, 0, 0, "read at the abort");

    // Done stays low when mbist_en falls as the last read is presented
    fault_count = 0;
    mbist_en = 1'b1;
    cycles(16);
    pulse_start();
    cycles(10 * TAB_WORDS - 1);
    check(tab_ce && !tab_we && tab_addr == 6'd63 && u_tab_ctrl.element == u_tab_ctrl.UP_R0,
          "table march not at its last read");
    mbist_en = 1'b0;
    cycles(8);
    check(!cap_done && !tab_done, "done rose after the last read was aborted");

    mbist_en = 1'b1;
    cycles(16);
    march();
    expect_result(0, 0, 0, 0, "march after an abort");
    expect_result_res(0, 0, "march after an abort");

    // Reset clears the results
    add_fault("mbist_unit_tb", "u_sram_b3", 1, 1, 1'b1);
    add_fault("mbist_unit_tb", "u_table1", 2, 2, 1'b1);
    add_fault("mbist_unit_tb", "u_result0", 3, 3, 1'b0);
    march();
    expect_result(1, 1, 1, 2, "march before reset");
    expect_result_res(1, 3, "march before reset");
    rst_n = 1'b0;
    cycles(16);
    rst_n = 1'b1;
    cycles(2);
    check(!cap_done && !tab_done, "done high after the second reset");
    expect_result(0, 0, 0, 0, "after the second reset");
    expect_result_res(0, 0, "after the second reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
