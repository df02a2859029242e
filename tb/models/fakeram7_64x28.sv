// Simulation model of the fakeram7_64x28 macro, with stuck-at faults
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [64];
  string path;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [27:0] read_word(logic [5:0] addr);
    logic [27:0] word;
    word = mem[addr];
    for (int i = 0; i < rse_fault_pkg::fault_count && i < 4; i++) begin
      if (rse_fault_pkg::fault_addr[i] == int'(addr)
          && rse_fault_pkg::fault_bit[i] >= 0
          && rse_fault_pkg::fault_bit[i] < 28
          && rse_fault_pkg::path_contains(path, rse_fault_pkg::fault_part[i])
          && rse_fault_pkg::path_contains(path, rse_fault_pkg::fault_mem[i])) begin
        word[rse_fault_pkg::fault_bit[i]] = rse_fault_pkg::fault_value[i];
      end
    end
    return word;
  endfunction

  // An unknown enable, or an unknown write or address while enabled, spoils
  // the whole array, as the macro's own model does.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= read_word(addr_in);
    end
  end

endmodule
