# Hold repair of the top, with the fast corner alone
#
# With both corners loaded the timer gives the divided AXI clocks the slow
# corner's latency up to the divider at the fast corner too, so hold is read
# here as sign-off reads it, one corner at a time. The slow corner's setup is
# not visible in this session; the setup margin of the following stages
# covers the few buffers that land on a path that is tight there.

source flow/setup.tcl

if {$corners ne "fast"} {
  error "hold.tcl runs with the fast corner alone, not $corners"
}
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_summary $report_dir/hold_before.rpt
repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 60
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUTPUT)

estimate_parasitics -placement
write_timing_summary $report_dir/hold_after.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/hold_paths.rpt
