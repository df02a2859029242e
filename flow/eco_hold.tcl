# The top's last hold round on the routed database, after the swap round
#
# The last ECO (flow/eco_top.tcl) stops at its cap of 1% hold buffers, and
# the swap round (flow/eco_swap.tcl) mends what a slower flavor can. Top-20's
# sign-off still missed hold at FF on 36 endpoints, by up to 3.9 ps: 30 on
# paths that the capture launches, which the swap round now mends through
# the buffer before the capture's clock pin, and six whose cells the swap
# round had all tried (three scan paths, each a flip-flop's output wired to
# the next one's SI pin; a lock-up latch into axi_in_reset_reg/SI;
# u_lane0's mbist_result[3] into u_ctrl; lane_weight_col[30] into u_lane3).
# Each endpoint still within a small margin of its hold limit at the fast
# corner gets one RVT buffer in front of its pin, where its setup slack
# allows one (below). Only the new nets and the nets they split are drawn
# again.
#
# The fast corner is loaded alone, as sign-off reads it: with both corners
# loaded the timer gives the divided AXI clocks the slow corner's latency up
# to the divider (see flow/eco.tcl), and the swap round, which leaves their
# paths out, kept a lock-up latch's path into axi_in_reset_reg/SI 2.6 ps
# short. Setup at the slow corner is not in this session, so an endpoint
# gets a buffer only with 600 ps of setup slack at the fast corner: where a
# path takes twice as long at the slow corner as at the fast one, as ASAP7's
# cells do, that leaves about 200 ps at the slow corner, and a buffer takes
# about 40. The wires are the last ECO's, so its extracted parasitics serve
# for every net that this round does not touch.
#
# With nothing to mend, the database passes through.

source flow/setup.tcl
source flow/eco_common.tcl

if {$level ne "rse_top" || $corners ne "fast"} {
  error "flow/eco_hold.tcl runs at the top with the fast corner alone"
}
set spef_file $build_dir/eco_top.spef
if {![file exists $spef_file]} {
  error "the last ECO's parasitics $spef_file are missing"
}
read_spef -corner fast $spef_file
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
set fast_corner fast

# The margin stands for the wires that detailed routing moves around the new
# nets; top-20's swap round and sign-off agreed to 0.1 ps on hold.
set hold_margin 0.5
set setup_floor 600.0
set buffer_master_name BUFx2_ASAP7_75t_R

proc worst_slack {corner min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $min_max path at the $corner corner"
  }
  return [get_property $path slack]
}
proc endpoint_slack {pin corner min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    return INF
  }
  return [get_property $path slack]
}
puts [format "ECO hold: worst setup %.1f ps, hold %.1f ps at the fast corner before" [worst_slack fast max] [worst_slack fast min]]
write_timing_summary $report_dir/eco_hold_before.rpt

# Endpoints within the margin at the fast corner, each once with its worst
# slack (top-20's first trial of this round listed each endpoint twice and
# chained two buffers in front of it)
set endpoints [dict create]
foreach path [find_timing_paths -path_delay min -scenes $fast_corner -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
  set name [get_full_name [get_property $path endpoint]]
  if {![dict exists $endpoints $name]} {
    dict set endpoints $name [get_property $path slack]
  }
}
puts "ECO hold: [dict size $endpoints] endpoints under $hold_margin ps of hold slack at the fast corner"

set buffer_master [[ord::get_db] findMaster $buffer_master_name]
set dbu [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# Endpoints that take a buffer
set chosen {}
dict for {name slack} $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "ECO hold: $name is a port; left"
    continue
  }
  set setup_slack [endpoint_slack $pin $fast_corner max]
  if {$setup_slack ne "INF" && $setup_slack < $setup_floor} {
    puts [format "ECO hold: %s (hold %.1f ps) has %.1f ps of setup slack at the fast corner; left" $name $slack $setup_slack]
    continue
  }
  lappend chosen $name $slack $setup_slack
}

set touched [dict create]
set added 0
if {[llength $chosen] > 0} {
  # Only the new buffers move: every other placed cell is locked around the
  # legalization. The incremental global routing starts before the first
  # new net, so that it routes the new nets too: top-21's first run of this
  # round started it after the buffers were in, and sign-off found each of
  # their 35 output nets without a wire.
  set locked_here {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_here [$inst getName]
    }
  }
  global_route -start_incremental
  foreach {name slack setup_slack} $chosen {
    # The database keeps a bus bit's brackets escaped
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "$name is not found in the database"
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master holdeco_$added]
    set new_net [odb::dbNet_create $block holdeco_${added}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    # Beside the driving cell, so that the new net takes the old one's way; a
    # partition's pins line its edge, tw_word on every M4 track (top-14 and
    # top-19 kept router markers there). Beside the load where a partition
    # drives the net.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      lassign [$driver getAvgXY] found x y
    } else {
      lassign [$iterm getAvgXY] found x y
    }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$new_net getName] $new_net
    puts [format "ECO hold: holdeco_%d before %s (hold %.1f ps, setup %s ps at the fast corner)" $added $name $slack \
      [expr {$setup_slack eq "INF" ? "unconstrained" : [format %.1f $setup_slack]}]]
    incr added
  }
  detailed_placement
  foreach name $locked_here {
    [$block findInst $name] setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match holdeco_* $name] || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      error "$name moved in the legalization"
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ECO hold: $added buffers, [dict size $touched] nets drawn again"
  detailed_route_retry $block $report_dir/eco_hold_drc.rpt $build_dir/logs/eco_hold_route
  set channel [open $report_dir/eco_hold_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  puts "ECO hold: $markers router markers left"
  # Every net of this round must have its wires
  foreach {name net} $touched {
    if {[$net getWire] eq "NULL"} {
      error "$name has no wire after detailed routing"
    }
  }
  global_connect
}
check_placement -verbose
write_db $::env(OUTPUT)

# Timing on parasitics extracted from the written database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_hold.spef
read_spef -corner fast $build_dir/eco_hold.spef
puts [format "ECO hold: worst setup %.1f ps, hold %.1f ps at the fast corner after" [worst_slack fast max] [worst_slack fast min]]
write_timing_summary $report_dir/eco_hold_after.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/eco_hold_hold.rpt
