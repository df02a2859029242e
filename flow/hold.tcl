# Hold repair of the top, in two sessions after the tree
#
# With both corners loaded the timer gives the divided AXI clocks the slow
# corner's latency up to the divider at the fast corner too, and shows hold
# misses of up to 440 ps on the AXI paths that neither corner has alone. A
# repair with the fast corner alone, on the other hand, cannot see the slow
# corner's setup, and broke it by 200 ps on paths that it padded. So:
#   CORNERS="slow fast": every hold check except those of the AXI clocks;
#   CORNERS="fast": the AXI clocks' hold checks alone, whose paths keep
#   150 ps of setup slack or more at the slow corner;
#   CORNERS="slow": setup, with every buffer kept, because the first session
#   padded paths that were tight at the slow corner (a result-link input went
#   from -11 to -112 ps) and removing a buffer here would reopen hold.
# The exceptions below are read in these sessions only; no hand-off or
# sign-off constraint holds them.

source flow/setup.tcl

set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
set axi_clocks [get_clocks {axi_clk s_axi_aclk}]
set other_clocks [get_clocks {clk scan_clk}]
if {$corners eq "slow fast"} {
  set_false_path -hold -from $axi_clocks
  set_false_path -hold -to $axi_clocks
  set label all
} elseif {$corners eq "fast"} {
  set_false_path -hold -from $other_clocks -to $other_clocks
  set label axi
} elseif {$corners eq "slow"} {
  set label setup
} else {
  error "hold.tcl runs with the corners slow and fast, fast or slow, not $corners"
}
estimate_parasitics -placement

# Long clock wires, before the first hold session
# The register tree's level-5 nets each drive 10 to 20 leaf buffers, and on
# the strip some spread over 100 to 185 um (60 clock nets of the 6_cts tree
# of top-11 spanned more than 60 um). Routed, their edges were slow: on
# top-11 clkbuf_5_2_0_clk_core_regs at x = 222 um drove wire3945 at x = 120 um
# with a 222 ps edge, and wire3945 its 18 leaf buffers down to x = 6 um with
# a 240 ps edge. Those leaves came up to 168 ps behind the link port
# registers' mean (axi_in_reset_reg; limit 50 ps), which also made the worst
# hold miss, and the clock slew limit of 60 ps at the typical corner was
# broken on 32 pins. The tree's own repair splits only wires longer than its
# estimate allows (151 um on M5); here every clock wire is split at 60 um,
# which on the top-11 tree put in 86 buffers on 62 nets and left 2 nets over
# 80 um. Hold and setup are then repaired on the split tree.
if {$label eq "all"} {
  repair_clock_nets -max_wire_length 60
  estimate_parasitics -placement

  # Port registers brought to their mean clock arrival (flow/port_clock.tcl).
  # Sign-off also counts the registers on the AXI ports' paths that clk
  # clocks: top-13p kept axi_in_reset_reg, which gates the AXI handshake
  # outputs, 104 ps after the mean at the slow corner when only the link,
  # result and reset ports were listed. The AXI clock output s_axi_aclk is
  # left out, since its register divides the clock.
  source flow/port_clock.tcl
  port_clock::balance {fail_valid fail_last fail_data* cand_valid cand_last cand_data* fail_ready cand_ready
    res_ready res_valid res_last res_data* rst_n s_axi_aresetn
    s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
}
write_timing_summary $report_dir/hold_${label}_before.rpt
if {$label eq "setup"} {
  repair_timing {*}$setup_repair_options
} else {
  repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 60
}
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUTPUT)

estimate_parasitics -placement
write_timing_summary $report_dir/hold_${label}_after.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/hold_${label}_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/hold_${label}_setup.rpt
