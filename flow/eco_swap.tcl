# Second ECO round: threshold-voltage swaps on the routed database
#
# The first round (flow/eco.tcl) repairs on the route stage's parasitics and
# redraws the nets around every changed cell, so that its own wires are timed
# only at sign-off. What it leaves is mended here without moving a cell or a
# wire: an ASAP7 cell has the same outline and pins in each of its three
# threshold-voltage flavors (R, L and SL), so a swap needs no new routing.
#
# - Slew and capacitance: the driver of each net over its limit at the slow
#   corner becomes its SLVT flavor. The capture's c5 ended its first round with
#   5 pins up to 336 ps against the 320 ps limit; four of them were on one
#   net that a BUFx2 in LVT drove to 9 loads, the fifth behind an INVx2 in
#   RVT.
# - Setup: the cells of each path under 5 ps of setup slack at the slow corner
#   go to SLVT, one at a time, while no hold check gets worse.
# - Hold: the cells of each path that misses hold go to RVT, one at a time,
#   while setup stays where the setup part left it.
# - Port skew: a port register (a flip-flop or memory that an input reaches or
#   an output comes from) whose clock comes more than 40 ps ahead of the port
#   registers' mean arrival gets its clock buffer in RVT, the slowest flavor,
#   and, if that is RVT already or not enough, the buffer before it (up to
#   three levels). c5's u_input.head_last_reg read 44.5 ps ahead in this
#   session's timer and 51.9 ps at sign-off, against a limit of 50 ps, so
#   40 ps here stands for about 47 there.
#
#   At the top the port registers are the flip-flops clocked by clk on the
#   ports' paths, found through combinational cells from the ports
#   (flow/port_clock.tcl), as sign-off counts them; the tree and
#   flow/port_clock.tcl level them on the placement estimate. Top-14's
#   sign-off found 18 of 573 ahead of the mean by up to 61 ps at SS
#   (u_readout.read_pointer[0]_reg), below a leaf that port_clock.tcl had
#   fed from an earlier net, 25 ps ahead on the estimate. At the top the
#   arrivals are read as sign-off's SDC helper reads them (see
#   port_arrivals below), with the same 40 ps limit.
#
# A swap that leaves a hold miss at either corner that was not there before,
# or a setup miss at the slow corner, is taken back. With nothing to change,
# the database passes through.

source flow/setup.tcl

# At the top the input is the last ECO's database (flow/eco_top.tcl), which
# always writes eco_top.spef; top-13p's swap round read route.spef instead.
# At a partition, the first round writes eco.spef only when it changed the
# design (the Makefile deletes an older one before that round); otherwise
# its output is the routed database, whose parasitics are the route stage's.
if {$level eq "rse_top"} {
  set spef_file $build_dir/eco_top.spef
  if {![file exists $spef_file]} {
    error "the last ECO's parasitics $spef_file are missing"
  }
} else {
  set spef_file $build_dir/eco.spef
  if {![file exists $spef_file]} {
    set spef_file $build_dir/route.spef
  }
}
puts "SWAP: parasitics from $spef_file"
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
if {$level eq "rse_top"} {
  # The divided AXI clocks' paths are left out with both corners loaded (see
  # flow/eco.tcl); sign-off reads them one corner at a time.
  set axi_clocks [get_clocks {axi_clk s_axi_aclk}]
  set_false_path -from $axi_clocks
  set_false_path -to $axi_clocks
}

# Worst slack of a check at a corner, in ps
proc worst_slack {corner min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $min_max path at the $corner corner"
  }
  return [get_property $path slack]
}

# Slew and capacitance misses, as pins
proc electrical_pins {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line of the slew and capacitance report: $line"
    }
  }
  return [lsort -unique $pins]
}

# A master's outline and pin shapes, for the footprint comparison
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The same cell in another flavor (R, L or SL); "" where it has no such
# flavor, or where that flavor's outline or pins differ
proc flavor_of {master_name flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem]} {
    return ""
  }
  set other_name $stem$flavor
  set other [[ord::get_db] findMaster $other_name]
  if {$other eq "NULL" || [get_lib_cells -quiet */$other_name] eq ""} {
    return ""
  }
  if {[footprint [[ord::get_db] findMaster $master_name]] ne [footprint $other]} {
    error "$master_name and $other_name differ in outline or pins"
  }
  return $other_name
}

proc swap {cell master_name} {
  replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
}

# The driving pin of a net; "" where a port drives it
proc driver_of_net {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# The buffer or inverter that drives a pin's net; "" where another cell or a
# port drives it, or, with alone set, where the net has other loads
proc buffer_driving {pin {alone 0}} {
  set net [get_nets -of_objects $pin]
  set driver [driver_of_net $net]
  if {$driver eq "" || ($alone && [llength [get_pins -of_objects $net]] != 2)} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
    return ""
  }
  return $cell
}

set hold_before {}
foreach corner $corners {
  dict set hold_before $corner [worst_slack $corner min]
}
puts "SWAP: worst hold before [join [lmap {c s} $hold_before {format "%s %.1f ps" $c $s}] {, }]"

set hold_tns_before [sta::total_negative_slack_cmd min]

# A swap may stay if no corner's worst hold falls below zero and below
# where it stood, and the total negative hold slack grows by less than 1 ps
# over the whole round
proc hold_kept {} {
  foreach {corner before} $::hold_before {
    set now [worst_slack $corner min]
    if {$now < 0 && $now < $before - 0.05} {
      return 0
    }
  }
  if {[sta::total_negative_slack_cmd min] < $::hold_tns_before - 1e-12} {
    return 0
  }
  return 1
}

set swaps 0
set changes {}

# Slew and capacitance
# At the top the slew limit is read 10 ps tighter: top-25's swap round read
# u_lane1/tw_thru_in[107] and tw_word[107] under the 320 ps limit on the
# last ECO's parasitics, and sign-off's own extraction put them at 322.5 and
# 321.5 ps at SS.
if {$level eq "rse_top"} {
  set_max_transition 310 [current_design]
}
set misses_before [electrical_pins]
puts "SWAP: [llength $misses_before] slew or capacitance misses: $misses_before"
set drivers {}
foreach pin $misses_before {
  set driver [driver_of_net [get_nets -of_objects [get_pins $pin]]]
  if {$driver eq ""} {
    puts "SWAP: the net at $pin has no driving cell"
    continue
  }
  dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
}
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set master_name [get_property $cell ref_name]
  set fast [flavor_of $master_name SL]
  if {$fast eq "" || $fast eq $master_name} {
    puts "SWAP: $name ($master_name) has no faster flavor"
    continue
  }
  swap $cell $fast
  if {[hold_kept]} {
    puts "SWAP: $name $master_name -> $fast"
    lappend changes $name $master_name $fast
    incr swaps
  } else {
    swap $cell $master_name
    puts "SWAP: $name $master_name -> $fast taken back (hold)"
  }
}
set misses_after [electrical_pins]
puts "SWAP: [llength $misses_after] slew or capacitance misses after: $misses_after"

# Setup
# The cells of each failing path at the slow corner, the launching register
# among them, go to SLVT one at a time, from the largest stage delay down,
# until the path meets its check with 5 ps to spare (the margin of the
# flow's setup repair); clock gates and the clock network are left
# alone. Top-11 ended with 16 endpoints up to 50 ps short at the slow corner,
# all into the enable of one clock gate, whose path a repair's VT swaps had
# brought to +5.9 ps in a trial ECO.
set slow_corner [lindex $corners 0]
set setup_target 5.0
proc endpoint_slack {endpoint corner} {
  set path [lindex [find_timing_paths -path_delay max -scenes $corner -to [get_pins $endpoint] -group_path_count 1] 0]
  if {$path eq ""} {
    error "no setup path to $endpoint"
  }
  return [get_property $path slack]
}
proc failing_paths {corner} {
  return [find_timing_paths -path_delay max -scenes $corner -group_path_count 400 -endpoint_path_count 1 -slack_max $::setup_target -sort_by_slack]
}
# The clock pin of a register or memory; "" where it has none
proc clock_pin_of {name} {
  foreach pin_name {CLK clk} {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# Path objects do not outlive a change of the netlist, so every failing
# path's stages (cell and stage delay along the data path) are read before
# the first swap. A path's points begin at the launching register's output,
# so that register's stage is its clock-to-output delay, from the arrival at
# its clock pin (earliest or latest over the loaded corners, as min_max
# says; it only orders the stages). Until top-16 the register was left out,
# and top-14's swap round changed 2 cells for hold where sign-off found 149
# endpoints short at FF by up to 4.1 ps, each behind an LVT flip-flop and
# RVT hold buffers (SDFHx1 in RVT gave lane_tw_word[472]_reg's path 7.7 ps).
proc path_stages {paths {min_max max}} {
  set work {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin} owner] && $owner ne ""} {
        if {$previous ne ""} {
          lappend stages [list [get_full_name $owner] [expr {$arrival - $previous}]]
        } else {
          set clock_pin [clock_pin_of [get_full_name $owner]]
          if {$clock_pin ne ""} {
            set clock_arrival [get_property $clock_pin arrival_${min_max}_rise]
            if {![string is double -strict $clock_arrival]} {
              set clock_arrival 0.0
            }
            lappend stages [list [get_full_name $owner] [expr {$arrival - $clock_arrival}]]
          }
        }
      }
      set previous $arrival
    }
    lappend work $endpoint $stages
  }
  return $work
}
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set setup_swaps 0
set tried [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [failing_paths $slow_corner]
  if {[llength $paths] == 0} {
    break
  }
  puts [format "SWAP: setup pass %d, %d endpoints short, worst %.1f ps" $pass [llength $paths] [get_property [lindex $paths 0] slack]]
  set work [path_stages $paths]
  unset paths
  set changed 0
  foreach {endpoint stages} $work {
    if {[endpoint_slack $endpoint $slow_corner] >= $setup_target} {
      continue
    }
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      set name [lindex $stage 0]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set cell [get_cells $name]
      set master_name [get_property $cell ref_name]
      if {[string match ICG* $master_name] || [clock_driver [sta::sta_to_db_inst $cell]]} {
        continue
      }
      set fast [flavor_of $master_name SL]
      if {$fast eq "" || $fast eq $master_name} {
        continue
      }
      swap $cell $fast
      if {![hold_kept]} {
        swap $cell $master_name
        continue
      }
      lappend changes $name $master_name $fast
      incr swaps
      incr setup_swaps
      incr changed
      if {[endpoint_slack $endpoint $slow_corner] >= $setup_target} {
        break
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
puts [format "SWAP: %d cells swapped for setup, %d endpoints still under %.0f ps" $setup_swaps [llength [failing_paths $slow_corner]] $setup_target]

# Hold
# The cells of each path that misses hold at a corner, the launching register
# among them, go to RVT one at a time, from the largest stage delay down,
# while the worst setup at the slow corner stays at or above where the setup
# part left it or 5 ps, and its total negative slack does not grow. A slower
# cell only delays the paths through it, so no hold check gets worse.
proc endpoint_hold_slack {endpoint corner} {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_pins $endpoint] -group_path_count 1] 0]
  if {$path eq ""} {
    error "no hold path to $endpoint"
  }
  return [get_property $path slack]
}
set setup_floor [expr {min([worst_slack $slow_corner max], $setup_target)}]
set setup_tns_floor [sta::total_negative_slack_cmd max]
proc setup_kept {} {
  return [expr {[worst_slack $::slow_corner max] >= $::setup_floor - 0.05 &&
    [sta::total_negative_slack_cmd max] >= $::setup_tns_floor - 1e-12}]
}
set hold_swaps 0
foreach corner [lreverse $corners] {
  set tried [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    puts [format "SWAP: hold pass %d at the %s corner, %d endpoints short, worst %.1f ps" $pass $corner [llength $paths] [get_property [lindex $paths 0] slack]]
    set work [path_stages $paths min]
    unset paths
    set changed 0
    foreach {endpoint stages} $work {
      if {[endpoint_hold_slack $endpoint $corner] >= 0} {
        continue
      }
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        set name [lindex $stage 0]
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set cell [get_cells $name]
        set master_name [get_property $cell ref_name]
        if {[string match ICG* $master_name] || [clock_driver [sta::sta_to_db_inst $cell]]} {
          continue
        }
        set slow [flavor_of $master_name R]
        if {$slow eq "" || $slow eq $master_name} {
          continue
        }
        swap $cell $slow
        if {![setup_kept]} {
          swap $cell $master_name
          continue
        }
        lappend changes $name $master_name $slow
        incr swaps
        incr hold_swaps
        incr changed
        if {[endpoint_hold_slack $endpoint $corner] >= 0} {
          break
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
}
puts [format "SWAP: %d cells swapped for hold" $hold_swaps]

# Port registers' clock arrival at the slow corner
# At the top the test clock reaches the same clock pins, and a pin's arrival
# is the latest of every clock's, so test_mode is held at 0 while they are
# read, as in functional mode (top-14's registers read 2.7 ns without it).
# At the top an arrival is clk's latency midway between its early and late
# arrival at the slow corner, read by the procedures of the sign-off SDC
# helper (/opt/signoff/sdc.tcl, which the SDC sources for its port budgets).
# The latest arrival alone carries the late derate: top-14's mean read
# 1,137.9 ps so against sign-off's 1,084.9, and res_last_reg 45.1 ps ahead
# of it against 60.5 there. The partitions keep the latest arrival, which
# their sign-off runs pass with.
proc port_arrivals {registers} {
  if {$::level eq "rse_top"} {
    set_case_analysis 0 [get_ports test_mode]
    sta::worst_slack_cmd max
  }
  set arrivals {}
  foreach name $registers {
    set pin [clock_pin_of $name]
    if {$::level eq "rse_top"} {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} {
        error "no active clock edge at $name"
      }
      set times [::clock_arrival::at_vertex $vertex $edge]
      if {![dict exists $times clk $::slow_corner]} {
        error "no clk arrival at $name at the $::slow_corner corner"
      }
      set arrival [sta::time_sta_ui [dict get $times clk $::slow_corner]]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no clock arrival at $name"
    }
    dict set arrivals $name $arrival
  }
  # The mean that a register is held to, under the key <mean>. Sign-off's
  # is clk's mean arrival over all its registers, the one the port budgets
  # count from (top-14: 1,084.9 ps at SS, where the 575 port registers'
  # own mean is about 20 ps earlier). The partitions keep the port
  # registers' own mean.
  if {$::level eq "rse_top"} {
    dict set arrivals <mean> [mean_clock_arrival clk $::slow_corner]
    unset_case_analysis [get_ports test_mode]
  } else {
    dict set arrivals <mean> [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  }
  return $arrivals
}
proc mean_of {arrivals} {
  return [dict get $arrivals <mean>]
}
set ahead_limit 40.0
set setup_before [worst_slack slow max]
# The latest register's lateness against the mean
proc worst_late {arrivals} {
  set mean [mean_of $arrivals]
  return [expr {max(0.0, [tcl::mathfunc::max {*}[dict values [dict remove $arrivals <mean>]]] - $mean)}]
}
if {$level eq "rse_top"} {
  source flow/port_clock.tcl
  set bterms {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [string match scan_* $name] ||
        $name in {clk scan_clk test_mode s_axi_aclk}} {
      continue
    }
    lappend bterms $bterm
  }
  set registers {}
  foreach name [port_clock::registers $bterms] {
    set ref [get_property [get_cells $name] ref_name]
    set pin [clock_pin_of $name]
    if {![string match SDF* $ref] && ![string match DFF* $ref] || $pin eq ""} {
      continue
    }
    if {"clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      lappend registers $name
    }
  }
} else {
  set data_inputs {}
  foreach port [get_ports -filter "direction==input"] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in {clk test_mode rst_n}} {
      continue
    }
    lappend data_inputs $port
  }
  set candidates {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set candidates [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 64] {
    dict set candidates [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  # Flip-flops and memories; clock gates and lock-up latches are no port
  # registers (the lane's clock gates, whose enables come from its inputs,
  # sit 85 to 170 ps ahead of its registers)
  set registers {}
  foreach name [dict keys $candidates] {
    set ref [get_property [get_cells $name] ref_name]
    if {([string match SDF* $ref] || [string match DFF* $ref] || [string match fakeram* $ref]) && [clock_pin_of $name] ne ""} {
      lappend registers $name
    }
  }
}
if {[llength $registers] == 0} {
  error "no port registers found"
}
set arrivals [port_arrivals $registers]
set mean [mean_of $arrivals]
puts [format "SWAP: %d port registers, mean clock arrival %.1f ps" [llength $registers] $mean]
# Arrivals as they stand after the swaps made so far, so that a register
# below a buffer already swapped for another is not swapped for again
set current $arrivals
foreach name [dict keys [dict remove $arrivals <mean>]] {
  set arrival [dict get $current $name]
  set mean [mean_of $current]
  if {$arrival >= $mean - $ahead_limit} {
    continue
  }
  puts [format "SWAP: %s clock %.1f ps ahead of the mean" $name [expr {$mean - $arrival}]]
  set pin [clock_pin_of $name]
  for {set level_up 0} {$level_up < 3} {incr level_up} {
    set cell [buffer_driving $pin]
    if {$cell eq ""} {
      break
    }
    set master_name [get_property $cell ref_name]
    set slow [flavor_of $master_name R]
    if {$slow ne "" && $slow ne $master_name} {
      swap $cell $slow
      # No register may come later after the swap than the limit, or than
      # the latest one before it where that was later already
      set now [port_arrivals $registers]
      set now_mean [mean_of $now]
      set spread_ok [expr {[worst_late $now] <= max($ahead_limit, [worst_late $current]) + 1e-3}]
      set setup_now [worst_slack slow max]
      if {![hold_kept] || !$spread_ok || ($setup_now < 0 && $setup_now < $setup_before)} {
        swap $cell $master_name
        puts "SWAP: [get_full_name $cell] $master_name -> $slow taken back (hold, setup or a late port register)"
        break
      }
      puts "SWAP: [get_full_name $cell] $master_name -> $slow"
      lappend changes [get_full_name $cell] $master_name $slow
      incr swaps
      if {[dict get $now $name] >= $now_mean - $ahead_limit} {
        break
      }
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  set current [port_arrivals $registers]
  puts [format "SWAP: %s now %.1f ps ahead" $name [expr {[mean_of $current] - [dict get $current $name]}]]
}

# Partition clocks
# At the top a path that a partition launches starts at the partition's clock
# pin and runs through its timing view, so its hold miss has no top-level
# cell on its data side for the hold part to slow: top-20's sign-off missed
# hold at FF by up to 3.9 ps on 30 paths from the capture's bcw_word outputs
# into lane_bc_word registers, while the paths into the capture kept 16.8 ps.
# A buffer that drives nothing but one partition's clock pin delays every
# path that the partition launches and receives alike. For each partition
# that launches a hold miss at a corner, such buffers go to RVT, from the
# clock pin up, while no corner's worst hold gets worse, the total negative
# hold slack falls, and setup stays where it was.
proc partition_hold_launchers {corner} {
  set launchers {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    # A path from an input port has no launching cell
    if {[catch {get_cells -of_objects [get_property $path startpoint]} cell] || $cell eq ""} {
      continue
    }
    if {[get_property $cell ref_name] in $::partitions} {
      dict incr launchers [get_full_name $cell]
    }
  }
  return $launchers
}
if {$level eq "rse_top"} {
  set partitions {rse_lane rse_capture}
  set partition_swaps 0
  foreach corner [lreverse $corners] {
    dict for {name misses} [partition_hold_launchers $corner] {
      puts "SWAP: $name launches $misses hold misses at the $corner corner"
      set pin [get_pins $name/clk]
      for {set level_up 0} {$level_up < 3} {incr level_up} {
        set cell [buffer_driving $pin 1]
        if {$cell eq ""} {
          break
        }
        set master_name [get_property $cell ref_name]
        set slow [flavor_of $master_name R]
        if {$slow ne "" && $slow ne $master_name} {
          set before {}
          foreach c $corners {
            dict set before $c [worst_slack $c min]
          }
          set tns_before [sta::total_negative_slack_cmd min]
          swap $cell $slow
          set kept [setup_kept]
          foreach c $corners {
            set now [worst_slack $c min]
            if {$now < 0 && $now < [dict get $before $c] - 1e-3} {
              set kept 0
            }
          }
          set tns_now [sta::total_negative_slack_cmd min]
          if {$tns_now <= $tns_before} {
            set kept 0
          }
          if {!$kept} {
            swap $cell $master_name
            puts "SWAP: [get_full_name $cell] $master_name -> $slow taken back (hold or setup)"
            break
          }
          puts [format "SWAP: %s %s -> %s, total negative hold slack %.1f -> %.1f ps" \
            [get_full_name $cell] $master_name $slow [expr {1e12 * $tns_before}] [expr {1e12 * $tns_now}]]
          lappend changes [get_full_name $cell] $master_name $slow
          incr swaps
          incr partition_swaps
        }
        set pin [get_pins [get_full_name $cell]/A]
      }
    }
  }
  puts "SWAP: $partition_swaps clock buffers of partitions swapped"
}

# The database keeps its placement and wires; only masters change
foreach {name from to} $changes {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {[[$inst getMaster] getName] ne $to} {
    error "$name is [[$inst getMaster] getName] in the database, not $to"
  }
}
puts "SWAP: $swaps cells swapped"
foreach corner $corners {
  puts [format "SWAP: %s worst setup %.1f ps, hold %.1f ps after" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
write_timing_summary $report_dir/eco_swap_after.rpt
write_db $::env(OUTPUT)
