# The top's repair between the global and the detailed route, sourced by
# flow/route.tcl after the first global route with the constraints read

# The AXI clocks' paths are left out of this two-corner session. With both
# corners loaded the timer gives the divided clocks the slow corner's
# latency up to the divider at the fast corner too, and shows setup and
# hold misses that neither corner has alone. Their hold is repaired after
# the tree (flow/hold.tcl) and sign-off reads them one corner at a time.
set axi_clocks [get_clocks {axi_clk s_axi_aclk}]
set_false_path -from $axi_clocks
set_false_path -to $axi_clocks
write_timing_summary $report_dir/route_global_before.rpt

# Slew and capacitance with margin
# The global route's estimate had top-6's long nets into the lanes under
# the 320 ps limit, and sign-off found 272 pins over it, up to 471 ps.
repair_design -slew_margin 30 -cap_margin 20

# Partition clock pins
source flow/clock_pins.tcl
level_partition_clock_pins clkdelay_route ROUTE

# Setup, then hold on the drawn clock wires
# The hold repair stops with an error at its cap (RSZ-0060). Its buffers
# stay, and sign-off reads what is left.
repair_timing {*}$setup_repair_options
if {[catch {repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 10} message]} {
  puts "ROUTE: hold repair stopped: $message"
}

# The incremental global route found no routes after the clock-pin
# buffers, so the top is routed again in full.
detailed_placement
check_placement -verbose
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $report_dir/route_congestion_repair.rpt

# What the full global route leaves
# It moves wires that the hold repair had timed, clock wires among them
# (the router gives up the root net's non-default rule for congestion):
# top-7 went from -27 ps of hold TNS to -2,397 ps, and top-8 and top-10 from
# +10 ps of worst hold to -49.7 ps, the worst at read_data[10]_reg, whose
# leaf clock buffer now took 135 ps. A second hold repair here, with its
# buffers routed globally again, never ended: incrementally on top-8 and
# in full on top-10, the global route was still maze routing after 80 min.
# So the route stage stops here, and what is left is the last ECO's to
# repair on the detailed routes (flow/eco_top.tcl).
estimate_parasitics -global_routing
write_timing_summary $report_dir/route_global_second.rpt
report_checks -path_delay min -group_path_count 40 -format end > $report_dir/route_hold_second.rpt
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report_dir/route_hold_second.rpt
