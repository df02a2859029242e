# Timing ECO on the routed database

source flow/setup.tcl
source flow/eco_common.tcl

# Timing on the routed stage's extracted parasitics
# The constraints follow the parasitics, so that the port budgets' reference
# register is chosen on the routed clock wires.
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
write_timing_summary $report_dir/eco_before.rpt
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps before" [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]

# Slew and capacitance on the extracted parasitics
with_output_to_variable report {
  report_check_types -max_slew -max_capacitance -violators
}
set electrical_misses [regexp -all -line {VIOLATED} $report]
puts "ECO: $electrical_misses slew or capacitance misses before"

# Pins that crowd a supply strap
# The pin plan once placed the partitions' M5 bands half a strap too low, and
# the sign-off deck found a pin 7 nm beyond a strap's end (M5.S.2). A pin
# nearer a strap of its layer than the clearance moves along its edge, a whole
# number of tracks, to the nearest place clear of every strap and macro and
# one free track from every other pin. The clearance is that of a wire beside
# a strap: the capture's router found one 0.06 um from a strap too close.
set pin_clearance [expr {round(0.100 * [$block getDbUnitsPerMicron])}]
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  return [expr {hypot($dx, $dy)}]
}
proc crowded_pins {block clearance} {
  set straps [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict lappend straps [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  # A macro is in the way on every layer that a pin may use
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach layer {M4 M5 M6 M7} {
        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $straps $layer]} {
          continue
        }
        foreach strap [dict get $straps $layer] {
          if {[box_gap $rect $strap] < $clearance} {
            lappend found [list $bterm $bpin $box]
            break
          }
        }
      }
    }
  }
  return [list $straps $found]
}
lassign [crowded_pins $block $pin_clearance] strap_boxes crowded
puts "ECO: [llength $crowded] pins crowd a supply strap or a macro"

# The top loads both corners, so that hold is repaired without breaking
# setup. With both loaded the timer gives the divided AXI clocks the slow
# corner's latency up to the divider at the fast corner too, and shows hold
# misses on AXI paths that neither corner has alone, and setup misses of up
# to 230 ps, so the AXI clocks' paths are left out of this session, as their
# hold is in the first hold session after the tree (flow/hold.tcl). Sign-off
# reads them one corner at a time (top-5: setup
# +0.48 ns, hold +8.8 ps at the worst).
if {$level eq "rse_top"} {
  set axi_clocks [get_clocks {axi_clk s_axi_aclk}]
  set_false_path -from $axi_clocks
  set_false_path -to $axi_clocks
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps without the AXI clocks" \
    [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}]]
}

# The top's repair runs only with TOP_ECO=1. On top-6 it delayed the
# capture's clock pin by 88 ps, which made the 512 fail_data inputs' hold
# 88 ps worse, reached its cap of 1,215 hold buffers with most of 1,603
# endpoints still short, and marked 12,514 nets for rerouting; detailed
# routing stood at 61 markers after seven iterations and 1 h 30 min and was
# stopped. With the clock wires split after the tree and no neighbour reach
# (below), top-12's ECO put in 1,383 hold buffers (its cap, RSZ-0060) and
# routed clean: hold went from -26.8 to +2.5 ps at the fast corner with no
# negative slack left, setup to +5.6 ps. TOP_ECO=markers only draws the route
# stage's markers again, and otherwise the top passes through.
set top_eco [expr {[info exists ::env(TOP_ECO)] ? $::env(TOP_ECO) : "0"}]
if {$level eq "rse_top" && $top_eco ni {1 markers}} {
  puts "ECO: the top passes through unchanged (TOP_ECO is $top_eco)"
  write_db $::env(OUTPUT)
  exit
}
set markers_only [expr {$level eq "rse_top" && $top_eco eq "markers"}]
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
if {$markers_only} {
  # Router markers
  # The nets in each marker of the route stage and those of the cells within
  # 2 um of it are drawn again. Top-7 ended detailed routing with 57 shorts,
  # most of them M3 wires across the supply vias under the M7 straps in the
  # channel east of the capture. There this redrew 3,726 nets and came down
  # only to 64 markers in 14 iterations (1 h 35 min), and was stopped.
  set channel [open $report_dir/route_drc.rpt]
  set text [read $channel]
  close $channel
  set touched {}
  set changed_boxes {}
  set marker_reach [expr {2 * $reach}]
  set dbu [$block getDbUnitsPerMicron]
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
          dict set touched [$net getName] $net
        }
      }
    }
    lappend changed_boxes [list [expr {round($x0 * $dbu) - $marker_reach}] [expr {round($y0 * $dbu) - $marker_reach}] \
      [expr {round($x1 * $dbu) + $marker_reach}] [expr {round($y1 * $dbu) + $marker_reach}]]
  }
  if {[regexp -all {violation type} $text] != $markers} {
    error "unparsed markers in $report_dir/route_drc.rpt"
  }
  puts "ECO: $markers router markers on [dict size $touched] nets"
  if {$markers == 0} {
    write_db $::env(OUTPUT)
    exit
  }
  global_route -start_incremental
} else {
  # Partition clock pins, levelled on the routed wires (flow/clock_pins.tcl)
  set partition_delays 0
  if {$level eq "rse_top"} {
    source flow/clock_pins.tcl
    set partition_delays [level_partition_clock_pins clkdelay_eco ECO]
  }

  if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical_misses == 0 && [llength $crowded] == 0 && $partition_delays == 0} {
    puts "ECO: nothing to repair"
    write_db $::env(OUTPUT)
    exit
  }

  # Cells as they stand before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Repair, with the other cells held in place
  # Only the cells locked here are released afterwards: the macros keep the
  # fixed status of the floorplan (an earlier version released them, which left
  # the capture's full-3 SRAMs unfixed).
  set locked_here {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkdelay_eco_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked_here [$inst getName]
    }
  }
  global_route -start_incremental
  # The capture's full-3 ECO left 7 pins at 323 ps against the 320 ps limit,
  # since sign-off reads the new wires' parasitics after detailed routing.
  repair_design -slew_margin 5 -cap_margin 5
  if {$level ne "rse_top"} {
    repair_timing {*}$setup_repair_options
    repair_timing -hold -hold_margin 10 -repair_tns 100
  } else {
    # Setup first, as at the partitions, without the AXI paths (see above).
    # Hold buffers are capped at 3% of the cells, since the
    # top's wires are redrawn around every new cell: top-5's 5,128 buffers
    # would have redrawn 32,807 of its 38,842 nets.
    repair_timing {*}$setup_repair_options
    # The repair stops with an error at the cap (RSZ-0060); the buffers that it
    # has put in stay, and sign-off reads what is left.
    if {[catch {repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 3} message]} {
      puts "ECO: hold repair stopped: $message"
    }
  }
  release_resized_overlaps $block $before $locked_here
  detailed_placement
  foreach name $locked_here {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Wires of every net whose pins changed are redrawn
  set touched {}

  # Crowded pins move
  set die [$block getDieArea]
  set pin_rects [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_rects [[$box getTechLayer] getName] \
          [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach entry $crowded {
    lassign $entry bterm bpin box
    set layer [$box getTechLayer]
    set name [$layer getName]
    set pitch [$layer getPitch]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    # Pins on the north and south edges move in x, the others in y
    set along_x [expr {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]}]
    set moved ""
    for {set step 1} {$step <= 60 && $moved eq ""} {incr step} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $step * $pitch}]
        lassign $rect x0 y0 x1 y1
        if {$along_x} {
          set candidate [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        } else {
          set candidate [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
        lassign $candidate cx0 cy0 cx1 cy1
        if {$cx0 < [$die xMin] || $cy0 < [$die yMin] || $cx1 > [$die xMax] || $cy1 > [$die yMax]} {
          continue
        }
        set clear 1
        foreach strap [dict get $strap_boxes $name] {
          if {[box_gap $candidate $strap] < $pin_clearance} {
            set clear 0
            break
          }
        }
        if {$clear} {
          foreach other [dict get $pin_rects $name] {
            if {[lindex $other 0] ne [$bterm getName] && [box_gap $candidate [lrange $other 1 4]] < $pitch} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          set moved $candidate
          break
        }
      }
    }
    if {$moved eq ""} {
      error "no free place for pin [$bterm getName] clear of the straps and macros"
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$moved
    $bpin setPlacementStatus $status
    dict lappend pin_rects $name [list [$bterm getName] {*}$moved]
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
    puts [format "ECO: pin %s moved from (%.3f, %.3f) to (%.3f, %.3f)" [$bterm getName] \
      [expr {[lindex $rect 0] / 1000.0}] [expr {[lindex $rect 1] / 1000.0}] \
      [expr {[lindex $moved 0] / 1000.0}] [expr {[lindex $moved 1] / 1000.0}]]
  }
  if {[llength [lindex [crowded_pins $block $pin_clearance] 1]] > 0} {
    error "pins still crowd a supply strap or a macro after the moves"
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Neighbours of the changed cells are redrawn too. Left as they were, a pin
  # beside a new cell lost its access point in the capture's first ECO, and the
  # router stopped (DRT-1231 on bcw_word[210]_reg/SI, a net the repair had not
  # touched). Within 1 um that left bce_word[300]_reg/D without one in the
  # capture's fifth ECO, so the reach is 3 um. At the top that reach took in
  # 27,802 of the nets around top-11's 1,327 hold buffers, and the
  # incremental global route was still maze routing 72 min later; with the
  # changed cells' own nets alone (2,796 around top-12's 1,383 buffers) it
  # ended within minutes and detailed routing in 35 min with no marker, so
  # the top has no reach.
  set neighbour_reach [expr {$level eq "rse_top" ? 0 : 3 * $reach}]
  set changed_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      set box [$inst getBBox]
      lappend changed_boxes [list [expr {[$box xMin] - $neighbour_reach}] [expr {[$box yMin] - $neighbour_reach}] \
        [expr {[$box xMax] + $neighbour_reach}] [expr {[$box yMax] + $neighbour_reach}]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      break
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

# Detailed routing, with the local fallback on a pin without an access point
# (flow/eco_common.tcl)
detailed_route_retry $block $report_dir/eco_drc.rpt $build_dir/logs/eco_route
check_placement -verbose
write_db $::env(OUTPUT)

# Timing on parasitics extracted after the database is written, because the
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}
write_timing_summary $report_dir/eco_after.rpt
