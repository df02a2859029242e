# The top's last repair on the routed database, with the fast corner alone
#
# The timing ECO before it (flow/eco.tcl) loads both corners, where the timer
# gives the divided AXI clocks the slow corner's latency up to the divider at
# the fast corner too, so it leaves the AXI clocks' paths out. After it,
# top-12e still missed hold at the fast corner on 27 endpoints of those
# paths, by up to 31.3 ps (a lock-up latch on axi_clk into
# axi_in_reset_reg/SI). Sign-off reads each corner alone, as this session
# does. The AXI paths keep 150 ps of setup slack or more at the slow corner
# (flow/hold.tcl), which the hold buffers here do not use up.
#
# It also repairs what the timing ECO left of hold on clk's paths. Top-14's
# timing ECO reached its cap of 1,383 hold buffers with endpoints still short
# by up to 30.6 ps at the fast corner as it read it (both corners loaded).
# Here those checks are read as sign-off reads them. This session cannot see
# setup at the slow corner, where a hold buffer takes about twice its fast
# delay, so every endpoint within 80 ps of its slow-corner setup limit, as
# the slow session lists them, is left out of the repair. scan_clk's checks
# stay with the timing ECO.
#
# It also mends slew on the extracted wires. Top-12 and top-12e kept two
# output buffers' inputs over the 320 ps limit (scan_out[37]: 404 ps): the
# driver stands in the channel west of lane 3 and the port on the east edge,
# so the net runs round the lane along a horizontal channel, which the route
# stage's estimate did not see. A buffer goes halfway along that path.

source flow/setup.tcl
source flow/port_clock.tcl
source flow/eco_common.tcl
source flow/eco_lock.tcl

# Two sessions: CORNERS="slow" lists the load pins over their slew limit,
# where slews are longest; CORNERS="fast" mends them and repairs hold.
if {$level ne "rse_top" || $corners ni {slow fast}} {
  error "flow/eco_top.tcl runs at the top with the slow or the fast corner alone"
}
set slew_list $build_dir/eco_top_slew_pins.txt
set tight_list $build_dir/eco_top_setup_tight.txt
define_process_corner -ext_model_index 0 X
if {$corners eq "slow"} {
  # Parasitics extracted from the input database, for both sessions
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_top_before.spef
}
read_spef -corner $corners $build_dir/eco_top_before.spef
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
write_timing_summary $report_dir/eco_top_before_$corners.rpt

# Pins over their slew limit: the report gives a pin, its limit, its slew
# and its slack on each line
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators -no_line_splits
  }
  set pins {}
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    } elseif {[regexp {^\s*\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line]} {
      error "unparsed slew line: $line"
    }
  }
  return [lsort -unique $pins]
}

if {$corners eq "slow"} {
  # Slew misses on the extracted wires
  set slew_pins [slew_violators]
  puts "ECO top: [llength $slew_pins] pins over their slew limit at the slow corner: $slew_pins"

  # The driver of each such net first goes to its SLVT flavor, which has
  # the same outline and pins, so that its wires stay. Top-14's and top-17's
  # slew misses were mostly on four nets that an INVx1 in RVT drove 60 to
  # 70 um down the channel east of u_lane1 to two of its pins each (up to
  # 347 ps against 320); in SLVT they read 232 to 247 ps. The buffers that
  # top-14 and top-17 put on those nets left one router marker each at
  # u_lane1's edge next to those pins. A pin still over its limit after the
  # swaps gets a buffer in the fast session.
  set swapped {}
  foreach name $slew_pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1 || [catch {get_cells -of_objects $driver} cell] || $cell eq ""} {
      puts "ECO top: the net at $name has no driving cell to swap"
      continue
    }
    set cell_name [get_full_name $cell]
    set master_name [get_property $cell ref_name]
    if {[dict exists $swapped $cell_name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
      continue
    }
    set fast ${stem}SL
    set from [[ord::get_db] findMaster $master_name]
    set to [[ord::get_db] findMaster $fast]
    if {$to eq "NULL" || [get_lib_cells -quiet */$fast] eq "" ||
        [$to getWidth] != [$from getWidth] || [$to getHeight] != [$from getHeight]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$fast] 0]
    dict set swapped $cell_name [list $master_name $fast]
    puts "ECO top: $cell_name $master_name -> $fast for the slew at $name"
  }
  if {[dict size $swapped] > 0} {
    set slew_pins [slew_violators]
    puts "ECO top: [llength $slew_pins] pins over their slew limit after the swaps: $slew_pins"
  }

  # Endpoints within 80 ps of their setup limit, kept out of hold repair in
  # the fast session
  set tight_ends [find_timing_paths -path_delay max -slack_max 80 -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set tight_names [lsort -unique [lmap path_end $tight_ends {get_full_name [$path_end pin]}]]
  puts "ECO top: [llength $tight_names] endpoints within 80 ps of their setup limit at the slow corner"
  set channel [open $tight_list.new w]
  puts $channel [join $tight_names \n]
  close $channel
  file rename -force $tight_list.new $tight_list
  if {$::env(OUTPUT) ne $slew_list} {
    error "the slow session writes $slew_list"
  }
  # One line a swap (swap CELL FROM TO), then one a pin (pin NAME)
  set channel [open $slew_list.new w]
  dict for {cell_name masters} $swapped {
    puts $channel [list swap $cell_name {*}$masters]
  }
  foreach name $slew_pins {
    puts $channel [list pin $name]
  }
  close $channel
  file rename -force $slew_list.new $slew_list
  exit
}
set channel [open $slew_list]
set slew_lines [split [string trim [read $channel]] \n]
close $channel
set slew_pins {}
set slew_swaps {}
foreach line $slew_lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[lindex $line 0] eq "pin" && [llength $line] == 2} {
    lappend slew_pins [lindex $line 1]
  } elseif {[lindex $line 0] eq "swap" && [llength $line] == 4} {
    lappend slew_swaps [lrange $line 1 end]
  } else {
    error "unparsed line of $slew_list: $line"
  }
}
# The slow session's swaps, before hold is repaired on the faster drivers
foreach swap $slew_swaps {
  lassign $swap cell_name from to
  set cell [get_cells $cell_name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $from} {
    error "$cell_name is not one $from cell"
  }
  replace_cell $cell [lindex [get_lib_cells */$to] 0]
  puts "ECO top: $cell_name $from -> $to for slew"
}

# Hold checks repaired here: every clock's but scan_clk's, and none at an
# endpoint near its setup limit at the slow corner (see the head of this file)
set channel [open $tight_list]
set tight_names [split [string trim [read $channel]]]
close $channel
set hold_slack [sta::worst_slack_cmd min]
puts [format "ECO top: worst hold %.1f ps before" [expr {1e12 * $hold_slack}]]
set scan_clock [get_clocks scan_clk]
set_false_path -hold -from $scan_clock
set_false_path -hold -to $scan_clock
set tight_ports {}
set tight_pins {}
foreach name $tight_names {
  if {[string first / $name] < 0} {
    lappend tight_ports $name
  } else {
    lappend tight_pins $name
  }
}
set tight_objects [concat [get_ports -quiet $tight_ports] [get_pins -quiet $tight_pins]]
if {[llength $tight_objects] != [llength $tight_names]} {
  error "[llength $tight_names] endpoints listed near their setup limit, [llength $tight_objects] found"
}
if {[llength $tight_objects] > 0} {
  set_false_path -hold -to $tight_objects
}
set hold_slack [sta::worst_slack_cmd min]
puts [format "ECO top: worst hold %.1f ps on the paths repaired here before" [expr {1e12 * $hold_slack}]]


set before [cell_states $block]
set locked_here [lock_placed_cells $block]
global_route -start_incremental

# A buffer halfway along the channel path from the driver to each load pin
# that misses, carrying that load and the others within 20 um of it
port_clock::channels
set slew_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
set new_nets [dict create]
set mended 0
foreach name $slew_pins {
  # The timer's name is looked up through the timer: the database keeps a
  # bus bit's brackets escaped, so that findITerm missed top-23's and
  # top-25's u_reduce.level3[0][18]_reg/D and [23]_reg/D (371 and 363 ps at
  # SS, each a 168 um net along the north channel)
  set pin [get_pins -quiet $name]
  set iterm [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} {
    puts "ECO top: $name is not a load pin; left"
    continue
  }
  set net [$iterm getNet]
  # A pin that an earlier buffer of this loop took over is left to it: the
  # slow session lists every load that misses, and top-14 put a second
  # buffer on each of three such nets (slewbuf_4 to slewbuf_6), placed
  # midway along a channel path that ran 30 um south of the loads and back;
  # slewbuf_6's net then kept the one router marker at u_lane1's edge
  if {[dict exists $new_nets [$net getName]]} {
    puts "ECO top: $name is carried by [[[$net getFirstOutput] getInst] getName] already; left"
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "ECO top: $name has no driving cell; left"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found lx ly
  set path [port_clock::channel_path $dx $dy $lx $ly]
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] xa ya
    lassign [lindex $path $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  if {$length < 40 * $dbu} {
    puts [format "ECO top: %s is %.1f um from its driver, not a long wire; left" $name [expr {$length / double($dbu)}]]
    continue
  }
  lassign [lindex [port_clock::path_points $path [expr {$length / 2.0}]] 1] mx my
  set buffer [odb::dbInst_create $block $slew_master slewbuf_$mended]
  set new_net [odb::dbNet_create $block slewbuf_${mended}_net]
  incr mended
  set moved {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    if {abs($x - $lx) + abs($y - $ly) <= 20 * $dbu} {
      lappend moved $load
    }
  }
  foreach load $moved {
    $load disconnect
    $load connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {$mx - [$slew_master getWidth] / 2}] [expr {$my - [$slew_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$new_net getName] $new_net
  dict set new_nets [$new_net getName] 1
  puts [format "ECO top: %s at (%.1f, %.1f) on %s, %.1f um along its path, carries %d loads" [$buffer getName] \
    [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}] [$net getName] [expr {$length / 2.0 / $dbu}] [llength $moved]]
}

# Hold on those paths. The buffers are capped at 1% of the cells. At that
# cap top-14's repair stopped (461 buffers, RSZ-0060), its detailed routing
# ended at one marker, and sign-off found 149 endpoints short at FF by up to
# 4.1 ps; this session's figures after the reroute equalled sign-off's
# (-4.1 ps, TNS -264.8 ps against -264.3 ps). At 3% (top-15, on the same
# routed database) the repair met hold with 954 buffers, but detailed
# routing of the 1,895 nets it touched stood at 1,107, 1,067 and 1,045
# markers after its fourth to sixth iterations and was stopped.
#
# Top-19 put the flip-flops that launch a miss in RVT first (279 of them),
# repaired at a 3 ps margin and buffered what was left. The buffers then
# went to the capture's broadcast nets (bcw_word to the lanes' bc_thru_in
# and the top's lane_bc_word registers), long nets that this session reads
# at the fast corner only: after routing, 54 pins over the slew limit at
# SS, setup -348 ps (-202 ps after the swap round) and hold -12.8 ps. This
# session is back at top-17's settings, and the swap round puts the
# launching flip-flops in RVT where setup allows (flow/eco_swap.tcl).
if {[catch {repair_timing -hold -hold_margin 5 -repair_tns 100 -max_buffer_percent 1} message]} {
  puts "ECO top: hold repair stopped: $message"
}
release_resized_overlaps $block $before $locked_here
detailed_placement
unlock_cells $block $locked_here

# Wires of every net whose pins changed are redrawn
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
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO top: [dict size $touched] nets rerouted"
global_route -end_incremental

# Taps in the south channel's keep-out under the capture
# The floorplan takes them out with the keep-out, since the legalizer counts
# a cell under a blockage as off its row, and no cell is placed there. With
# every placement done, each row under the keep-out gets taps at the pitch of
# the rows around it (49.9 um, 462 tap widths), counted on from the last tap west
# of the keep-out so that no gap in the row is longer. A tap has no metal but
# its M1 rails, which the rows' rails already draw.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set tap_pitch [expr {462 * $tap_width}]
# The keep-out is the one placement blockage that covers no partition
set blockages {}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  set over_partition 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set part [$inst getBBox]
      if {[$area xMin] < [$part xMax] && [$area xMax] > [$part xMin] && [$area yMin] < [$part yMax] && [$area yMax] > [$part yMin]} {
        set over_partition 1
      }
    }
  }
  if {!$over_partition} {
    lappend blockages $blockage
  }
}
if {[llength $blockages] != 1} {
  error "the top has [llength $blockages] placement blockages clear of the partitions, not the south channel's one"
}
set keep_out [[lindex $blockages 0] getBBox]
set taps_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$keep_out yMin] || [$box yMax] > [$keep_out yMax] ||
      [$box xMax] <= [$keep_out xMin] || [$box xMin] >= [$keep_out xMax]} {
    continue
  }
  # Cells already in the row, and the last tap west of the keep-out
  set occupied {}
  set west_tap ""
  set east_tap ""
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] != [$box yMin] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend occupied [list [$cell xMin] [$cell xMax]]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      if {[$cell xMin] < [$keep_out xMin] && ($west_tap eq "" || [$cell xMin] > $west_tap)} {
        set west_tap [$cell xMin]
      }
      if {[$cell xMin] >= [$keep_out xMax] && ($east_tap eq "" || [$cell xMin] < $east_tap)} {
        set east_tap [$cell xMin]
      }
    }
  }
  if {$west_tap eq ""} {
    set west_tap [expr {[$box xMin] - $tap_pitch}]
  }
  set row_end [expr {$east_tap eq "" ? [$box xMax] : $east_tap}]
  set x [expr {$west_tap + $tap_pitch}]
  while {$x < $row_end} {
    # The first free site at or before x, so that no gap grows
    set placed 0
    for {set try $x} {$try > $x - 40 * $tap_width && !$placed} {set try [expr {$try - $tap_width}]} {
      set clear [expr {$try >= [$box xMin] && $try + $tap_width <= [$box xMax]}]
      foreach span $occupied {
        if {$try < [lindex $span 1] && $try + $tap_width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set tap [odb::dbInst_create $block $tap_master TAP_keepout_$taps_added]
        $tap setOrient [$row getOrient]
        $tap setLocation $try [$box yMin]
        $tap setPlacementStatus FIRM
        lappend occupied [list $try [expr {$try + $tap_width}]]
        incr taps_added
        set placed 1
        set x $try
      }
    }
    if {!$placed} {
      error "no free site for a tap near x = [expr {$x / double($dbu)}] um in row [$row getName]"
    }
    set x [expr {$x + $tap_pitch}]
  }
}
puts "ECO top: $taps_added taps in the keep-out under the capture"
# Placement is over, and the keep-out goes with it, so that the legality
# check reads the taps as on their rows and the fill covers these rows too
odb::dbBlockage_destroy [lindex $blockages 0]
global_connect
check_placement -verbose
# The placed database goes to its own routing session (flow/eco_route.tcl),
# which writes the round's routed database, parasitics and reports.
write_db $::env(OUTPUT)
