// March C- controller shared by all collars of a partition. After a start it
// runs up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0) with a
// solid background, one operation a cycle, and pulses mb_clear first. The
// expected value and address of each read are delayed two cycles so that they
// reach the collars with the read data, and mbist_done rises after the last
// compare has been registered.
module rse_mbist_ctrl #(
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mbist_en,
  input  logic          mbist_start,
  output logic          mbist_done,

  output logic          mb_ce,
  output logic          mb_we,
  output logic [AW-1:0] mb_addr,
  output logic          mb_wbit,
  output logic          mb_clear,
  output logic          mb_cmp,
  output logic          mb_exp,
  output logic [AW-1:0] mb_cmp_addr
);

  // March elements in order
  // Odd elements write 1 and expect 0, even ones write 0 and expect 1, so bit 0
  // of the element gives the data of every operation.
  typedef enum logic [2:0] {
    UP_W0,
    UP_R0_W1,
    UP_R1_W0,
    DOWN_R0_W1,
    DOWN_R1_W0,
    UP_R0
  } element_t;

  logic          start;
  element_t      element;
  logic          second;
  logic          single;
  logic          down;
  logic          at_end;
  logic          op_last;
  logic          element_done;
  logic          turn;
  logic          march_end;
  element_t      next_element;
  logic          next_second;
  logic          next_we;
  logic [AW-1:0] step_addr;
  logic [AW-1:0] next_addr;
  logic          read;
  logic          read_d1;
  logic          exp_d1;
  logic [AW-1:0] cmp_addr_d1;
  logic          finish;
  logic          finish_d1;
  logic          finish_d2;
  logic          finish_d3;

  assign start = mbist_start & mbist_en;

  // Current operation
  assign single = (element == UP_W0) | (element == UP_R0);
  assign down = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign at_end = down ? (mb_addr == '0) : (mb_addr == '1);
  assign op_last = single | second;
  assign element_done = op_last & at_end;
  assign march_end = element_done & (element == UP_R0);

  // Next operation
  always_comb begin
    if (element_done) begin
      next_element = element_t'(element + 3'd1);
    end else begin
      next_element = element;
    end
  end

  assign next_second = ~op_last;
  assign next_we = (next_element == UP_W0) | next_second;

  // Next address
  // The address steps after the last operation at each word and wraps into the
  // next element, except where the direction turns and the end word is repeated.
  assign turn = element_done & ((element == UP_R1_W0) | (element == DOWN_R1_W0));
  assign step_addr = down ? mb_addr - AW'(1) : mb_addr + AW'(1);
  assign next_addr = (op_last & ~turn) ? step_addr : mb_addr;

  // Run flag
  // Dropping mbist_en aborts the march, and done stays low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_ce <= 1'b0;
    end else if (start) begin
      mb_ce <= 1'b1;
    end else if (!mbist_en || march_end) begin
      mb_ce <= 1'b0;
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (start) begin
      element <= UP_W0;
      second <= 1'b0;
      mb_addr <= '0;
      mb_we <= 1'b1;
      mb_wbit <= 1'b0;
    end else if (mb_ce) begin
      element <= next_element;
      second <= next_second;
      mb_addr <= next_addr;
      mb_we <= next_we;
      mb_wbit <= next_element[0];
    end
  end

  // Compare alignment
  // A read issued in cycle t is on the macro's output in cycle t+2. The stages
  // have no reset because mb_ce is held low in reset and flushes them.
  assign read = mb_ce & ~mb_we & mbist_en;

  always_ff @(posedge clk) begin
    mb_clear <= start;
    read_d1 <= read;
    mb_cmp <= read_d1;
    exp_d1 <= ~mb_wbit;
    mb_exp <= exp_d1;
    cmp_addr_d1 <= mb_addr;
    mb_cmp_addr <= cmp_addr_d1;
  end

  // Done
  // It rises one cycle after the last fail flag update, so a partition can
  // register its pass flag from the collars on the same edge as done.
  assign finish = mb_ce & mbist_en & march_end;

  always_ff @(posedge clk) begin
    finish_d1 <= finish;
    finish_d2 <= finish_d1;
    finish_d3 <= finish_d2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
    end else if (start) begin
      mbist_done <= 1'b0;
    end else if (finish_d3) begin
      mbist_done <= 1'b1;
    end
  end

endmodule
