# Engine top constraints (ps, fF) for the mode named in rse_mode

set mode $::rse_mode
if {$mode ni {func mbist shift flow}} {
  error "rse_mode is $mode, not one of func, mbist, shift, flow"
}

# Clock wrapper pins
set divider_out [get_pins u_clock.u_div_buf/Y]
set axi_mux_out [get_pins u_clock.u_axi_mux/Y]

# Core clock
if {$mode ne "shift"} {
  create_clock -name clk -period 1000 [get_ports clk]
}

# AXI clock
# The divider flop toggles on every core edge, and its clock is defined on the
# buffer after it because the tree builder fails on a clock rooted at a flop's
# output.
# The fabric runs on the forwarded copy, so its data counts from that port.
if {$mode ne "shift"} {
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $divider_out
  create_generated_clock -name s_axi_aclk -source $axi_mux_out -master_clock axi_clk -divide_by 1 [get_ports s_axi_aclk]
}

# Test clock
# In shift both muxes pass scan_clk, and the AXI side sees it undivided.
if {$mode in {shift flow}} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
if {$mode eq "shift"} {
  create_generated_clock -name s_axi_aclk -source $axi_mux_out -master_clock scan_clk -divide_by 1 [get_ports s_axi_aclk]
}

# The flow leaves test_mode free, so both clocks reach every register through
# the wrapper's muxes. Only one of them runs at a time.
if {$mode eq "flow"} {
  set_clock_groups -physically_exclusive -group {clk axi_clk s_axi_aclk} -group scan_clk
}

# After the tree is built, the AXI mux's test input is fed from the core tree,
# which carries scan_clk in test mode (see the clock tree stage). Where
# test_mode is not held at 1, that input would also carry clk into the AXI
# registers, a path that no mode has: with test_mode at 0 the mux passes only
# the divided clock, and with test_mode at 1 the core tree carries only
# scan_clk. clk stops at that input.
if {$mode ne "shift"} {
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] [get_pins u_clock.u_axi_mux/B1]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test and MBIST modes
# Functional and MBIST timing run on clk with the scan enables off.
if {$mode in {func mbist}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift clocks every register from scan_clk and bypasses the divider.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# At this level mbist_en is a register, copied at the west end and mid-strip on
# its way to the partitions. Each copy is held through its QN pin, which carries
# the inverse, because constants do not pass through a register.
set mbist_en_pins [get_pins {mbist_en_reg/QN u_ctrl.west_mbist_en_reg/QN part_mbist_en_reg/QN}]

# Functional timing has MBIST off.
if {$mode eq "func"} {
  set_case_analysis 1 $mbist_en_pins
}

# MBIST timing has the collars in charge and the datapath held.
if {$mode eq "mbist"} {
  set_case_analysis 0 $mbist_en_pins
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports s_axi_*]

# The partitions' timing views carry no transition limit on their pins, so a
# net into a partition is not buffered however long it is. We apply the cell
# library's own limit to the whole design (320 ps).
set_max_transition 320 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
  set core_clock scan_clk
} else {
  set core_clock clk
}
set core_outside [at_mean_arrival $core_clock]
set axi_outside [at_mean_arrival s_axi_aclk]

proc budget_inputs {outside ports delay} {
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {outside ports delay} {
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0 $ports
}

set link_inputs [get_ports {fail_valid fail_last fail_data* cand_valid cand_last cand_data*}]
set link_outputs [get_ports {fail_ready cand_ready}]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data*}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  # Every pin at 40% of the shift period
  budget_inputs $core_outside [get_ports test_mode] 4000
  budget_inputs $core_outside $link_inputs 4000
  budget_inputs $core_outside $result_inputs 4000
  budget_inputs $core_outside $test_inputs 4000
  budget_outputs $core_outside $link_outputs 4000
  budget_outputs $core_outside $result_outputs 4000
  budget_outputs $core_outside $test_outputs 4000
  budget_inputs $axi_outside $axi_inputs 4000
  budget_outputs $axi_outside $axi_outputs 4000
} else {
  # Fail and candidate links
  budget_inputs $core_outside $link_inputs 400
  budget_outputs $core_outside $link_outputs 400

  # Result link
  budget_inputs $core_outside $result_inputs 450
  budget_outputs $core_outside $result_outputs 450

  # AXI4-Lite, against the forwarded clock
  budget_inputs $axi_outside $axi_inputs 1000
  budget_outputs $axi_outside $axi_outputs 1000
}

# Test pins outside shift
# Outside shift the chains only hold their last flop's value, which nothing
# samples, and a chain of lane 0 runs 700 um from the east edge. We bound these
# pins by what shift leaves them (10 ns less the 4 ns outside and the
# uncertainty, rounded down), so they stay timed at the rate they run.
if {$mode ne "shift"} {
  set_input_delay -clock $core_clock 0 $test_inputs
  set_output_delay -clock $core_clock 0 $test_outputs
  set_max_delay 5900 -ignore_clock_latency -from $test_inputs
  set_max_delay 5900 -ignore_clock_latency -to $test_outputs

  # Their input delay counts from the clock's edge, a full tree insertion
  # ahead of the registers, so a hold check would ask for about 1 ns of
  # buffers on every scan_en and scan_in load. Hold on these pins matters
  # only in shift, which times it from the registers' mean arrival.
  if {$mode eq "flow"} {
    set_false_path -hold -from $test_inputs -to [get_clocks {clk axi_clk s_axi_aclk}]
  } else {
    set_false_path -hold -from $test_inputs
  }
}

# The flow also times the test inputs' hold against scan_clk's mean arrival,
# as shift does, so that their hold into the first flop of each chain is
# repaired (top-7 missed it by up to 68 ps in shift, where no repair session
# had seen it). Only the earliest arrival is given: a latest one would fall
# under the 5.9 ns bound above, which counts the 4 ns outside and the
# reference register's latency too, and every scan enable would then miss
# setup by about 350 ps.
if {$mode eq "flow"} {
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay $test_inputs
}

# test_mode only steers the clock muxes and is static in every mode. The flow
# leaves it free, and its delay is the same zero as the other test pins'.
if {$mode ne "shift"} {
  budget_inputs $core_outside [get_ports test_mode] 0
}

# Resets
# rst_n and s_axi_aresetn are asynchronous and enter two-flop synchronizers at
# the west end. The bound keeps each within one core period of its first stage,
# and no hold check applies to an asynchronous edge.
# The bound runs from the port, so its delay counts from the clock's edge and
# not from the registers' mean arrival, which the path never passes.
set_input_delay -clock $core_clock 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# AXI handshake gate
# axi_in_reset rises only with the AXI reset and falls only after the AXI
# registers have been reset on four edges, when every output that it gates is
# already low (an assertion in rse_top checks this). Its paths to the ports
# carry no data.
set_false_path -from [get_cells axi_in_reset_reg] -to $axi_outputs
