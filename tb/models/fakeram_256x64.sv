// Simulation model of the fakeram_256x64 macro, with stuck-at faults
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  string path;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [63:0] read_word(logic [7:0] addr);
    logic [63:0] word;
    word = mem[addr];
    for (int i = 0; i < rse_fault_pkg::fault_count && i < 4; i++) begin
      if (rse_fault_pkg::fault_addr[i] == int'(addr)
          && rse_fault_pkg::fault_bit[i] >= 0
          && rse_fault_pkg::fault_bit[i] < 64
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
      for (int i = 0; i < 256; i++) begin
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
