// Ownership of the two capture sets
module rse_capture_sets (
  input  logic       clk,
  input  logic       clear,

  input  logic       claim,
  input  logic       claim_parity,
  input  logic       filled,
  input  logic       filled_parity,
  input  logic       take,
  input  logic       take_parity,
  input  logic       release_set,
  input  logic       release_parity,

  output logic [1:0] free,
  output logic [1:0] full
);

  typedef enum logic [1:0] {
    SET_FREE,
    SET_FILL,
    SET_FULL,
    SET_READ
  } set_state_t;

  set_state_t state [2];

  // Each set passes through fill, full and read in turn, and every event
  // names the set it applies to.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (clear) begin
        state[p] <= SET_FREE;
      end else if (claim && (claim_parity == 1'(p))) begin
        state[p] <= SET_FILL;
      end else if (filled && (filled_parity == 1'(p))) begin
        state[p] <= SET_FULL;
      end else if (take && (take_parity == 1'(p))) begin
        state[p] <= SET_READ;
      end else if (release_set && (release_parity == 1'(p))) begin
        state[p] <= SET_FREE;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      free[p] = state[p] == SET_FREE;
      full[p] = state[p] == SET_FULL;
    end
  end

endmodule
