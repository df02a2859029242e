# Capture partition constraints (ps, fF) for the mode named in rse_mode

set mode $::rse_mode
if {$mode ni {func mbist shift flow views}} {
  error "rse_mode is $mode, not one of func, mbist, shift, flow, views"
}

# Clock
# In shift the top sends scan_clk through the same port.
if {$mode eq "shift"} {
  set clock_name scan_clk
  set period 10000
} else {
  set clock_name clk
  set period 1000
}
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view is typical only, so its delays get 10% either way.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test and MBIST modes
# Functional and MBIST timing hold the scan inputs inactive, as the top does
# outside test mode.
if {$mode in {func mbist views}} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# The datapath and the functional SRAM paths are timed with MBIST off.
if {$mode in {func views}} {
  set_case_analysis 0 [get_ports mbist_en]
}

# The collars drive the SRAMs and the datapath is held.
if {$mode eq "mbist"} {
  set_case_analysis 1 [get_ports mbist_en]
}

# Shift clocks every register from scan_clk, so test_mode is high.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# The abstract views are written without input drivers, because the timing model
# would count the clock driver into every arc.
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

proc budget_inputs {ports delay {earliest 0}} {
  set_input_delay {*}$::outside -max $delay $ports
  set_input_delay {*}$::outside -min $earliest $ports
}

proc budget_outputs {ports delay} {
  set_output_delay {*}$::outside -max $delay $ports
  set_output_delay {*}$::outside -min 0 $ports
}

set fail_inputs [get_ports {fail_valid fail_last fail_data*}]
set fail_outputs [get_ports fail_ready]
set far_inputs [get_ports {rst_n mbist_en mbist_start mbist_sel* link_hold sched_start}]
set far_outputs [get_ports {mbist_done mbist_pass mbist_result* cap_ready cap_mask* cap_err*}]
set broadcast_outputs [get_ports {bcw_word* bce_word*}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

# Inputs that come from the top's registers change no earlier than the
# fastest clock-to-output of a flop (about 35 ps at the fast corner) after
# the top's clock, which is balanced to our mean arrival, in shift as in the
# functional modes. We take 20 of it, leaving 15 for skew, so that hold is
# not repaired twice on every such input. The lane's constraints hold the
# same rule in both.
set registered_min 20

if {$mode eq "shift"} {
  # Every pin at 40% of the shift period
  budget_inputs $fail_inputs 4000
  budget_inputs $far_inputs 4000 $registered_min
  budget_inputs $test_inputs 4000
  budget_outputs $fail_outputs 4000
  budget_outputs $far_outputs 4000
  budget_outputs $broadcast_outputs 4000
  budget_outputs $test_outputs 4000
} else {
  # Fail link
  # The engine's pins stand in the south edge right below ours. Their own budget
  # of 400 and up to 50 um across the south channel give 450.
  budget_inputs $fail_inputs 450
  budget_outputs $fail_outputs 450

  # West-end and north-channel signals
  # Reset, MBIST and link_hold come from the top's last register mid-strip, and
  # the scheduler and the MBIST sequencer's return path sit in the north channel.
  # The lanes' rule (clock-to-output 70, wire up to 350 um, skew 30, rounded up
  # to 500) is kept here, although the capture stands nearer.
  budget_inputs $far_inputs 500 $registered_min
  budget_outputs $far_outputs 500

  # Broadcast words
  # Each end's word feeds the inner station across one channel and the outer
  # station through the inner lane. That path takes 250 inside the lane, about
  # 40 for two 12 um channels, 40 of station setup and 30 of skew, so 400 is
  # left outside.
  budget_outputs $broadcast_outputs 400

  # Test pins at 40% of the period
  budget_inputs $test_inputs 400
  budget_outputs $test_outputs 400
}

# The flow leaves scan_en free so that shift paths get hold repair. It only
# switches at the shift rate, so its setup is bounded by what shift leaves it
# (10 ns less 4 ns outside and the uncertainty, rounded down), not by clk.
if {$mode eq "flow"} {
  set_max_delay 5900 -ignore_clock_latency -from [get_ports scan_en]
}
