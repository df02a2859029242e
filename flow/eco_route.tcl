# Detailed routing of one of the top's ECO rounds, in a session of its own
#
# The round's session (flow/eco_top.tcl or flow/eco_hold.tcl) writes its
# placed database with the changed nets' wires taken off and their global
# routes drawn; this session routes it. The router can stop on a pin that it
# finds without an access point (DRT-1231), on a net that the round did not
# touch: top-23's last ECO stopped so on u_loader.skid_beat[106]_reg/SE, a
# scan-enable pin whose net still had its wires. A second detailed_route in
# the same session then starts from what the stopped one left: top-23's
# started its first iteration at the stopped run's 438 markers, stood at
# 15,098 after it, and held at 439 from its sixth to its sixteenth
# iteration. The same redraw started in a new session from the placed
# database passed the stopping point (top-23's database, scratch runs).
# So this session ends with exit code 3 and the pin written to the redraw
# list, and the build runs it again from the placed database: each listed
# pin's cell and the cells within 2 um of it (partitions and macros aside)
# lose their signal wires, which are drawn again, before the router starts.
#
# ECO_STAGE names the round (eco_top or eco_hold) for its reports and
# parasitics; REDRAW_FILE holds the pins, one a line; ECO_MARKER_ROUNDS is
# the number of rounds that draw again the nets around the router's markers.

source flow/setup.tcl

set stage $::env(ECO_STAGE)
set redraw_file $::env(REDRAW_FILE)
set marker_rounds $::env(ECO_MARKER_ROUNDS)
if {$level ne "rse_top" || $stage ni {eco_top eco_hold}} {
  error "flow/eco_route.tcl routes the top's eco_top or eco_hold round, not $level $stage"
}
set dbu [$block getDbUnitsPerMicron]
set drc_report $report_dir/${stage}_drc.rpt
file delete -force $drc_report

# Signal nets with two or more connected pins and no wires
proc unwired_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Signal nets of the cells whose boxes come within reach of any box
proc nets_near {block boxes reach_dbu} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area ax0 ay0 ax1 ay1
      if {[$box xMax] >= $ax0 - $reach_dbu && [$box xMin] <= $ax1 + $reach_dbu &&
          [$box yMax] >= $ay0 - $reach_dbu && [$box yMin] <= $ay1 + $reach_dbu} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          # The clock tree's wires stay, so that its latency does not move
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $nets
}

proc redraw {nets} {
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# One detailed route; on DRT-1231 the pin joins the list and the session
# ends for a new one
proc route_once {log_file} {
  global drc_report redraw_file
  utl::teeFileBegin $log_file
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error $message
  }
  set channel [open $redraw_file a]
  puts $channel $pin_name
  close $channel
  puts "ECO route: detailed routing stopped on DRT-1231 at $pin_name; the next session draws its neighbours again"
  exit 3
}

# Pins listed by earlier sessions
set pins {}
if {[file exists $redraw_file]} {
  set channel [open $redraw_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  close $channel
}
if {[llength $pins] > 0} {
  set boxes {}
  foreach pin_name $pins {
    # The database keeps a bus bit's brackets escaped, as the router prints them
    set cell_name [join [lrange [split $pin_name /] 0 end-1] /]
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} {
      set cell [$block findInst [string map {\\ {}} $cell_name]]
    }
    if {$cell eq "NULL"} {
      error "listed pin $pin_name, whose cell is not found"
    }
    set box [$cell getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set nets [nets_near $block $boxes [expr {round(2.0 * $dbu)}]]
  redraw $nets
  puts "ECO route: [dict size $nets] nets around [llength $pins] listed pins drawn again: $pins"
}

set unwired [unwired_nets $block]
puts "ECO route: [llength $unwired] nets to route"
if {[llength $unwired] > 0} {
  route_once $build_dir/logs/${stage}_router.log

  # Markers left by the router
  # Top-14's router kept one M4 spacing marker between slewbuf_6_net and the
  # edge of u_lane1 through its last seven iterations. The nets in each
  # marker and the signal nets of the cells within 2 um of it (partitions
  # aside) lose their wires and are drawn again.
  for {set round 1} {$round <= $marker_rounds} {incr round} {
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set marker_nets [dict create]
    set marker_boxes {}
    set markers 0
    foreach {all sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
      incr markers
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "marker net $name not found"
          }
          if {![$net isSpecial]} {
            dict set marker_nets $name $net
          }
        }
      }
      lappend marker_boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    if {[regexp -all {violation type} $text] != $markers} {
      error "unparsed markers in $drc_report"
    }
    if {$markers == 0} {
      break
    }
    set marker_nets [dict merge $marker_nets [nets_near $block $marker_boxes [expr {round(2.0 * $dbu)}]]]
    redraw $marker_nets
    puts "ECO route: $markers router markers left; [dict size $marker_nets] nets around them drawn again (round $round)"
    route_once $build_dir/logs/${stage}_router_markers_$round.log
  }
}

set channel [open $drc_report a+]
seek $channel 0
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "ECO route: $markers router markers left"
set unwired [unwired_nets $block]
if {[llength $unwired] > 0} {
  error "[llength $unwired] nets without wires after detailed routing: [lrange $unwired 0 9]"
}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

# Timing on parasitics extracted from the written database, at the fast
# corner that the round repaired
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
read_spef -corner fast $build_dir/$stage.spef
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
write_timing_summary $report_dir/${stage}_after.rpt
report_check_types -max_slew -violators -no_line_splits > $report_dir/${stage}_slew.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/${stage}_hold.rpt
