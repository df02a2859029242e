// Stuck-at faults for the SRAM models, set by a testbench
package rse_fault_pkg;

  // Fault list
  // Fault i hits every model whose path contains both fault_part[i] and
  // fault_mem[i]. A read of fault_addr[i] then returns fault_value[i] on bit
  // fault_bit[i].
  int fault_count = 0;
  string fault_part[4] = '{"", "", "", ""};
  string fault_mem[4] = '{"", "", "", ""};
  int fault_addr[4] = '{0, 0, 0, 0};
  int fault_bit[4] = '{0, 0, 0, 0};
  bit fault_value[4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
