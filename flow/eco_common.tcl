# Procedures shared by the ECO rounds on a routed database (flow/eco.tcl,
# flow/eco_top.tcl)

# Locked cells that a repair resized onto a neighbour
# The rounds lock every placed cell around the repair, so that only new
# cells move in detailed placement. repair_design resizes locked cells too:
# top-13's timing ECO widened four inverters that stood flush against hold
# buffers, the legalizer could not move them, and check_placement found 3
# overlaps. A locked cell whose master changed and which now overlaps
# another cell in its row, or runs past the row's end, is placed again; the
# rest stay where they are.
proc release_resized_overlaps {block before locked_here} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set resized {}
  foreach name $locked_here {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $before $name]} {
      continue
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      lappend resized $inst
    }
  }
  if {[llength $resized] == 0} {
    return 0
  }
  # Cells by the bottom edge of their row
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set released 0
  foreach inst $resized {
    set box [$inst getBBox]
    set clash 0
    foreach span [dict get $spans [$box yMin]] {
      lassign $span x0 x1 name
      if {$name ne [$inst getName] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      set inside 0
      if {[dict exists $rows [$box yMin]]} {
        foreach row_span [dict get $rows [$box yMin]] {
          if {[$box xMin] >= [lindex $row_span 0] && [$box xMax] <= [lindex $row_span 1]} {
            set inside 1
          }
        }
      }
      set clash [expr {!$inside}]
    }
    if {$clash} {
      $inst setPlacementStatus PLACED
      puts "ECO: [$inst getName], resized to [[$inst getMaster] getName], overlaps a neighbour and is placed again"
      incr released
    }
  }
  return $released
}

# Detailed routing that survives a pin without an access point
# The router can stop on a pin that it finds without an access point
# (DRT-1231), on a net that the repair did not touch: top-13's timing ECO
# stopped so on lane_tw_thru_in[330]_reg/SI. Each time, every net of that
# pin's cell and of the cells within 2 um of it (partitions and macros aside)
# loses its wires, which are drawn again, and the router runs once more, at
# most five times. An earlier fallback took the wires off every net and
# routed the whole design again; on top-13 it ended at 619 markers.
# Returns the number of runs after the first.
proc detailed_route_retry {block drc_report log_stem} {
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round(2.0 * $dbu)}]
  for {set attempt 1} {1} {incr attempt} {
    # The error's message is its number alone, so the router's output is
    # kept to find the pin
    set router_log ${log_stem}_$attempt.log
    utl::teeFileBegin $router_log
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      return [expr {$attempt - 1}]
    }
    set channel [open $router_log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name] || $attempt >= 5} {
      error $message
    }
    # The database keeps a bus bit's brackets escaped, as the router prints them
    set cell_name [join [lrange [split $pin_name /] 0 end-1] /]
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} {
      set cell [$block findInst [string map {\\ {}} $cell_name]]
    }
    if {$cell eq "NULL"} {
      error "DRT-1231 on $pin_name, whose cell is not found"
    }
    set area [$cell getBBox]
    set redrawn [dict create]
    global_route -start_incremental
    foreach inst [$block getInsts] {
      # A partition or macro is not a neighbour: on top-13p u_lane2 stood
      # within 2 um of the pin, and its nets took the count from 157 to 2,262
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] < [$area xMin] - $reach_dbu || [$box xMin] > [$area xMax] + $reach_dbu ||
          [$box yMax] < [$area yMin] - $reach_dbu || [$box yMin] > [$area yMax] + $reach_dbu} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set redrawn [$net getName] $net
        }
      }
    }
    foreach {name net} $redrawn {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    puts "ECO: detailed routing stopped on DRT-1231 at $pin_name; [dict size $redrawn] nets around it drawn again"
  }
}
