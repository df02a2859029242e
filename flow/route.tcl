# Global and detailed routing

source flow/setup.tcl

# Global routing
# A quarter of every layer's tracks is held back for the detailed router's
# pin access and vias, as the kit's own setting does. The top's horizontal
# wires have only its 12 um channels, where that reserve on M4 to M7 sent
# 173 nets, two clock trunk nets among them, on detours of up to 1 mm around
# the capture (setup -2.9 ns on the global route's parasitics). With a tenth
# held back there, 88 nets detour by 5.7 mm in all and setup stands at
# -135 ps before repair (top-4 tree, global route alone).
if {$level eq "rse_top"} {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10
} else {
  set_global_routing_layer_adjustment M2-M6 0.25
}
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on global-route parasitics
# The constraints are read after the global route. The port budgets take as
# reference the register nearest the mean clock arrival, chosen when they are
# read, and it should be chosen on the drawn clock wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
if {$level ne "rse_top"} {
  repair_design
  repair_timing {*}$setup_repair_options
  repair_timing -hold -hold_margin 10 -repair_tns 100
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental -guide_file $build_dir/route.guide \
    -congestion_report_file $report_dir/route_congestion_repair.rpt
} else {
  source flow/route_top.tcl
}
estimate_parasitics -global_routing
write_timing_summary $report_dir/route_global_timing.rpt

# The kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $report_dir/route_antennas.rpt

# Detailed routing
# The lane reaches no violation by the fourth iteration. The capture stood at
# 14 from the eighth to the seventeenth, at up to four minutes an iteration,
# so the router stops after sixteen and the rest is left to the ECO or listed.
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 16 -verbose 1
if {![grt::have_routes]} {
  error "global routes are missing"
}
write_db $::env(OUTPUT)

# Timing on extracted parasitics, after the database is written because the
# extraction drops the router's patches. Both corners read the one rule set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
write_timing_summary $report_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/route_hold.rpt
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} [file normalize $report_dir/route.png]
