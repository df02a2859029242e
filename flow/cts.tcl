# Clock tree and timing repair after it

source flow/setup.tcl

set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. Their clock pins come off the clock net
# before the tree is built and are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

# Clock tree
# Wires are estimated on M5, and the buffers are LVT like the flops.
if {$level eq "rse_top"} {
  # The wrapper's cells stay side by side in the north channel, where the
  # clock balancing below looks for tree nets within reach of them
  foreach inst [$block getInsts] {
    if {[string match u_clock.* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
} else {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets
}

# Clock wires around the partitions
# At the top the partitions stand the full height of the core, and above them
# only M7 is free for signals, which runs north to south. A clock net whose
# driver and sinks lie in different channels between partitions is routed
# down its channel, along the south or north channel and up again, while the
# tree builder estimates the straight line across the partition. In top-5 a
# level-5 net of the register tree so ran 263 um for a 138 um bounding box
# (69 fF): its leaf buffers saw a 470 ps edge at the slow corner and came
# 200 ps late at the fast one, which caused the worst hold misses. Each such
# group of sinks gets its own chain of repeaters along the channels' path, at
# most 120 um apart, so that the estimate is the route and every wire is short.
if {$level eq "rse_top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set die [$block getCoreArea]
  set band_low [tcl::mathfunc::min {*}[lmap p $partitions {lindex $p 1}]]
  set band_high [tcl::mathfunc::max {*}[lmap p $partitions {lindex $p 3}]]
  set south_y [expr {([$die yMin] + $band_low) / 2}]
  set north_y [expr {($band_high + [$die yMax]) / 2}]
  # Vertical channels: from the core's west edge to the first partition,
  # between neighbours, and from the last partition to the east edge
  set channel_edges [list [$die xMin]]
  foreach p $partitions {
    lappend channel_edges [lindex $p 0] [lindex $p 2]
  }
  lappend channel_edges [$die xMax]
  set tolerance [expr {round(0.5 * $dbu)}]

  # The channel of a point: S or N for the horizontal channels, the index of
  # the vertical channel, or P over a partition (a partition's own pin)
  proc channel_of {x y} {
    if {$y <= $::band_low + $::tolerance} {
      return S
    }
    if {$y >= $::band_high - $::tolerance} {
      return N
    }
    foreach {west east} $::channel_edges {
      if {$x >= $west - $::tolerance && $x <= $east + $::tolerance} {
        return [expr {[lsearch $::channel_edges $west] / 2}]
      }
    }
    return P
  }
  proc channel_centre {index} {
    return [expr {([lindex $::channel_edges [expr {2 * $index}]] + [lindex $::channel_edges [expr {2 * $index + 1}]]) / 2}]
  }

  set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set repeater_reach [expr {round(120.0 * $dbu)}]
  set detour_limit [expr {round(25.0 * $dbu)}]
  set repeaters 0
  proc add_repeater {input x y} {
    set block [ord::get_db_block]
    set name clkrep_$::repeaters
    incr ::repeaters
    set buffer [odb::dbInst_create $block $::repeater_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set master $::repeater_master
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $net
  }

  # Nets of the tree, breadth first from the clock wrapper's outputs, so that
  # a repeater's own net is looked at after the net that feeds it
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      lappend queue $net
    }
  }
  set rerouted 0
  foreach net $queue {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set from [channel_of $driver_x $driver_y]
    if {!$found || $from in {S N P}} {
      continue
    }
    # Sinks in another vertical channel, by channel and by the horizontal
    # channel that gives the shorter path
    set groups [dict create]
    set worst 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      set to [channel_of $x $y]
      if {!$found || $to in [list S N P $from]} {
        continue
      }
      set south [expr {$driver_y + $y - 2 * $south_y}]
      set north [expr {2 * $north_y - $driver_y - $y}]
      set detour [expr {min($south, $north) - abs($driver_y - $y)}]
      if {$detour <= $detour_limit} {
        continue
      }
      set worst [expr {max($worst, $detour)}]
      dict lappend groups [list $to [expr {$south <= $north ? $south_y : $north_y}]] $sink
    }
    dict for {key sinks} $groups {
      lassign $key to level_y
      set input $net
      set input [add_repeater $input $driver_x $level_y]
      set target_x [channel_centre $to]
      set steps [expr {int(ceil(abs($target_x - $driver_x) / double($repeater_reach)))}]
      for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {round($driver_x + ($target_x - $driver_x) * double($step) / $steps)}]
        set input [add_repeater $input $x $level_y]
      }
      foreach sink $sinks {
        $sink disconnect
        $sink connect $input
      }
      incr rerouted
      puts [format "CTS: %d sinks of %s in channel %s reached along y %.1f um by %d repeaters (detour %.1f um)" \
        [llength $sinks] [$net getName] $to [expr {double($level_y) / $dbu}] [expr {$steps + 1}] \
        [expr {double($worst) / $dbu}]]
    }
  }
  puts "CTS: $rerouted sink groups rerouted around the partitions with $repeaters repeaters"
}

# Leaf buffers of the tree below a net: the tree's buffers whose output drives
# a flop's clock pin. Clock gates are not leaves, and the ungated flops hang
# below a chain of delay buffers that balances them against the gates.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf_net 0
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[regexp {^(clkbuf|delaybuf)} [$inst getName]] && [$sink isInputSignal]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      } elseif {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
        set leaf_net 1
      }
    }
    if {$leaf_net} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
  }
  return $leaves
}

# Each SRAM takes its clock from the nearest leaf buffer of its own tree, like
# the registers around it. Taken one level higher, the clock reached the pin
# through up to 80 um of wire and arrived later than the registers' clock, with
# a slow edge. Hold at the SRAM inputs is repaired with delay cells instead.
# Where the nearest leaf is farther than 20 um (the lane's result SRAMs, 29 and
# 35 um away, broke the 60 ps clock slew limit at the typical corner), the
# SRAMs get a leaf buffer of their own beside their clock pins, driven from the
# same net as that leaf.
set far_leaf_distance 20.0
set far_srams [dict create]
foreach {name original} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $original] {
    set net ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) \
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect $original
    puts "CTS: $name clocked from [$original getName], no leaf buffer found"
  } elseif {$best_distance > $far_leaf_distance * $dbu} {
    dict lappend far_srams [$best getName] $name
    puts [format "CTS: %s is %.1f um from its nearest leaf buffer, on %s" $name \
      [expr {double($best_distance) / $dbu}] [$best getName]]
  } else {
    $pin connect $best
    puts [format "CTS: %s clocked from %s, %.1f um from its leaf buffer" $name [$best getName] \
      [expr {double($best_distance) / $dbu}]]
  }
}

# Own leaf buffers, placed west of the pins clear of the SRAMs' keep-out and
# legalized with the tree
set sram_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
dict for {leaf_net names} $far_srams {
  set leaf_input [[[[$block findNet $leaf_net] getFirstOutput] getInst] findITerm A]
  set buffer [odb::dbInst_create $block $sram_leaf_master clkbuf_sram_[llength [$block getInsts]]]
  set net [odb::dbNet_create $block [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$leaf_input getNet]
  [$buffer findITerm Y] connect $net
  set x_min ""
  set y_total 0
  foreach name $names {
    set pin [[$block findInst $name] findITerm clk]
    $pin connect $net
    set box [$pin getBBox]
    if {$x_min eq "" || [$box xMin] < $x_min} {
      set x_min [$box xMin]
    }
    set y_total [expr {$y_total + ([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$x_min - round(5.0 * $dbu)}] [expr {$y_total / [llength $names]}]
  $buffer setPlacementStatus PLACED
  puts "CTS: [$buffer getName] clocks $names from the input of the leaf buffer on $leaf_net"
}

# Port budgets now count from the clock's mean arrival at the registers, so
# the constraints are read again with the tree in place.
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# Clock balancing at the top
# The tree builder balances each clock net on its own. At the top that leaves
# the AXI registers, the divider's output and the partitions' clock pins apart
# from the core registers, so each group is brought to the core registers'
# mean arrival by where its clock is taken from and by delay buffers.
if {$level eq "rse_top"} {
  proc boundary_registers {net forward} {
    set found {}
    set seen [dict create]
    set front [list $net]
    for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach current $front {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
            continue
          }
          if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend found "[$inst getName]/CLK"
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
              continue
            }
            if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
              lappend next $other_net
            }
          }
        }
      }
      set front $next
    }
    return $found
  }

  proc view_insertion {master} {
    set channel [open $::build_root/$master/views/${master}_slow.lib]
    set text [read $channel]
    close $channel
    set start [string first "max_clock_tree_path" $text]
    set values [regexp -all -inline {values\("([0-9.]+)"\)} [string range $text $start [expr {$start + 400}]]]
    if {$start < 0 || [llength $values] < 4} {
      error "the slow view of $master has no max_clock_tree_path"
    }
    return [expr {max([lindex $values 1], [lindex $values 3])}]
  }

  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  }

  proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
  }

  # One delay buffer in front of a clock pin, at the pin
  proc delay_pin {iterm prefix} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $::delay_master ${prefix}_$index]
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${prefix}_${index}_net]
    $delayed setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $iterm connect $delayed
    estimate_parasitics -placement
  }

  # Delay buffers until the pin is within 15 ps of its target
  proc delay_to_target {iterm target prefix} {
    set added 0
    while {[arrival $iterm] < $target - 15 && $added < 40} {
      delay_pin $iterm $prefix
      incr added
    }
    return $added
  }

  # Nets of a clock tree below its root, through buffers only
  proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach sink [[lindex $nets $index] getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    return $nets
  }

  # Move a clock pin onto the latest net of a tree that is still ahead of the
  # target and whose driver is within 40 um of the pin
  proc tap_tree {iterm root target} {
    set box [$iterm getBBox]
    set best ""
    set best_arrival 0
    foreach net [tree_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {(abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])) \
        / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set time [arrival $driver]
      if {$distance > 40 || $time > $target - 10} {
        continue
      }
      if {$best eq "" || $time > $best_arrival} {
        set best $net
        set best_arrival $time
      }
    }
    if {$best eq ""} {
      error "no net of [$root getName] reaches [pin_name $iterm] ahead of [format %.1f $target] ps"
    }
    $iterm disconnect
    $iterm connect $best
    estimate_parasitics -placement
    return [$best getName]
  }

  # Registers by the wrapper mux that clocks them, with or without a gate
  proc clock_groups {} {
    set groups [dict create core {} core_gated {} axi {} axi_gated {}]
    foreach inst [[ord::get_db_block] getInsts] {
      set pin [$inst findITerm CLK]
      set master [[$inst getMaster] getName]
      if {$pin eq "NULL" || !([string match DFF* $master] || [string match SDF* $master])} {
        continue
      }
      set gated 0
      set net [$pin getNet]
      for {set depth 0} {$depth < 100 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        switch -glob -- "[$driver getName] [[$driver getMaster] getName]" {
          "u_clock.u_core_mux *" { dict lappend groups [expr {$gated ? "core_gated" : "core"}] [$inst getName]/CLK; break }
          "u_clock.u_axi_mux *" { dict lappend groups [expr {$gated ? "axi_gated" : "axi"}] [$inst getName]/CLK; break }
          "* ICG*" { set gated 1; set net [[$driver findITerm CLK] getNet] }
          "* BUF*" { set net [[$driver findITerm A] getNet] }
          default { break }
        }
      }
    }
    return $groups
  }

  proc report_groups {groups label} {
    foreach mode {func shift} value {0 1} {
      set_case_analysis $value [get_ports test_mode]
      foreach group [dict keys $groups] {
        set pins [dict get $groups $group]
        if {[llength $pins] > 0} {
          puts [format "CTS: %s %s %s registers %d mean %.1f ps" $label $mode $group [llength $pins] [mean_arrival $pins]]
        }
      }
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::partition_masters} {
          puts [format "CTS: %s %s %s clock pin %.1f ps" $label $mode [$inst getName] \
            [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
        }
      }
      set port_driver [[[[ord::get_db_block] findBTerm s_axi_aclk] getNet] getFirstOutput]
      puts [format "CTS: %s %s s_axi_aclk driver %.1f ps" $label $mode [arrival $port_driver]]
    }
    unset_case_analysis [get_ports test_mode]
  }

  estimate_parasitics -placement
  set groups [clock_groups]
  report_groups $groups tree
  set core_pins [concat [dict get $groups core] [dict get $groups core_gated]]
  set axi_pins [concat [dict get $groups axi] [dict get $groups axi_gated]]
  set clock_core [[[$block findInst u_clock.u_core_mux] findITerm Y] getNet]

  # Divider
  # The divider flop is a sink of the core tree, and the AXI registers hang
  # one divider, one mux and a tree of their own after it, about half a period
  # behind the core registers. Its clock pin is taken from the core tree as
  # far ahead of the core registers as that chain takes.
  set_case_analysis 0 [get_ports test_mode]
  set divider_clock [[$block findInst u_clock.u_div_flop] findITerm CLK]
  set target [expr {[mean_arrival $core_pins] - ([mean_arrival $axi_pins] - [arrival $divider_clock])}]
  set tap [tap_tree $divider_clock $clock_core $target]
  set added [delay_to_target $divider_clock $target clkdelay_divider]
  puts [format "CTS: divider clock from %s at %.1f ps, target %.1f ps, %d delay buffers" $tap \
    [arrival $divider_clock] $target $added]

  # Test clock into the AXI mux
  # In shift the AXI registers see scan_clk through their mux and their own
  # short tree, and the core registers see it through the whole core tree.
  # The mux takes scan_clk from the core tree instead, which in test mode
  # carries only scan_clk, at the point that puts both groups level.
  set_case_analysis 1 [get_ports test_mode]
  set test_clock [[$block findInst u_clock.u_axi_mux] findITerm B1]
  set target [expr {[mean_arrival $core_pins] - ([mean_arrival $axi_pins] - [arrival $test_clock])}]
  set tap [tap_tree $test_clock $clock_core $target]
  set added [delay_to_target $test_clock $target clkdelay_axi_test]
  puts [format "CTS: AXI test clock from %s at %.1f ps, target %.1f ps, %d delay buffers" $tap \
    [arrival $test_clock] $target $added]
  unset_case_analysis [get_ports test_mode]

  # Partition clock pins
  # Each partition's clock pin goes to the mean arrival of the top registers
  # on its data pins less the largest insertion in the partition's view. Pins
  # more than 30 ps ahead of that get delay buffers.
  #
  # Flat timing at FF reads hold on the crossings 7 to 14 ps worse than the
  # views do: out of the capture (11.7 ps on the worst ten pins of top-21)
  # and into u_lane2 and u_lane3 (8.3 and 7.2 ps). A flat session on top-21
  # with the capture's clock 12 ps later and those two lanes' 8 ps earlier
  # left 17 endpoints under 0 ps of hold where there were 405, with setup at
  # SS unchanged. Those three pins are therefore placed at their target less
  # 15 ps plus these offsets (ps at FF), where the others come 15 to 30 ps
  # ahead of the target. This session reads the slow corner, at which a
  # buffer takes 1.7 to 2.0 times its delay at FF in the kit's tables, so
  # the offsets are taken at 1.8 times.
  set pin_offsets [dict create u_capture 12 u_lane2 -8 u_lane3 -8]
  set offset_scale 1.8
  set shift_masters {}
  foreach size {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f} {
    foreach flavor {R L SL} {
      set candidate [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$flavor]
      if {$candidate ne "NULL"} {
        lappend shift_masters $candidate
      }
    }
  }

  # Bring a clock pin to a wanted arrival. Where it comes late, its own
  # delay buffers are taken out and it moves up the buffer chain that feeds
  # it, as long as the net it leaves keeps other sinks. Delay buffers then
  # bring it up to the wanted arrival, and the last one takes the buffer
  # master that comes nearest.
  proc place_pin {iterm wanted prefix} {
    set start [arrival $iterm]
    for {set step 0} {$step < 20 && [arrival $iterm] > $wanted} {incr step} {
      set net [$iterm getNet]
      if {[$net getFirstOutput] eq "NULL"} {
        break
      }
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      if {[string match ${prefix}_* [$driver getName]]} {
        $iterm disconnect
        $iterm connect $input
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      } elseif {[llength [$net getITerms]] > 2} {
        $iterm disconnect
        $iterm connect $input
      } else {
        break
      }
      estimate_parasitics -placement
    }
    set without_last inf
    for {set added 0} {[arrival $iterm] < $wanted && $added < 40} {incr added} {
      set without_last [expr {abs([arrival $iterm] - $wanted)}]
      delay_pin $iterm $prefix
    }
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {$added > 0} {
      set best [$buffer getMaster]
      set best_error inf
      foreach candidate $::shift_masters {
        $buffer swapMaster $candidate
        estimate_parasitics -placement
        set error [expr {abs([arrival $iterm] - $wanted)}]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      $buffer swapMaster $best
      # A last buffer that overshoots by more than the pin missed without it
      # is taken out again
      if {$without_last < $best_error} {
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
      }
      estimate_parasitics -placement
    }
    puts [format "CTS: %s moved from %.1f to %.1f ps (wanted %.1f ps), driven by %s %s" [pin_name $iterm] $start \
      [arrival $iterm] $wanted [$buffer getName] [[$buffer getMaster] getName]]
  }

  set_case_analysis 0 [get_ports test_mode]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $partition_masters} {
      continue
    }
    set name [$inst getName]
    set registers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [[$iterm getMTerm] getName]]} {
        continue
      }
      lappend registers {*}[boundary_registers $net [$iterm isOutputSignal]]
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
      error "no top register found on the data pins of $name"
    }
    set target [expr {[mean_arrival $registers] - [view_insertion $master]}]
    set clock_pin [$inst findITerm clk]
    set added [delay_to_target $clock_pin [expr {$target - 15}] clkdelay_$name]
    puts [format "CTS: %s clock pin at %.1f ps, target %.1f ps from %d registers, %d delay buffers" $name \
      [arrival $clock_pin] $target [llength $registers] $added]
    if {[dict exists $pin_offsets $name]} {
      place_pin $clock_pin [expr {$target - 15 + $offset_scale * [dict get $pin_offsets $name]}] clkdelay_$name
    }
  }
  unset_case_analysis [get_ports test_mode]
  report_groups $groups balanced
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Setup and hold repair
# Hold is repaired with 10 ps to spare, because a partition's hold read flat
# across the levels has come out a few ps worse than alone.
repair_timing -setup -repair_tns 100 -setup_margin 5
# At the top, with both corners loaded, the timer gives the divided clocks
# the slow corner's latency up to the divider at the fast corner too, and
# shows hold misses of up to 440 ps on the AXI paths that neither corner has
# alone. The top's hold is repaired in a session of its own with the fast
# corner alone (flow/hold.tcl).
if {$level ne "rse_top"} {
  repair_timing -hold -hold_margin 10 -repair_tns 100
}
detailed_placement
# At the top, optimize_mirroring set four delay buffers' orientation
# differently from run to run (three runs, three databases); two runs
# without it wrote the same database.
if {$level ne "rse_top"} {
  optimize_mirroring
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUTPUT)

# Timing and the tree at both corners
estimate_parasitics -placement
write_timing_summary $report_dir/cts_timing.rpt
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
puts "CTS: $buffers clock buffers"
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_latency -include_internal_latency > $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_hold.rpt
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} [file normalize $report_dir/cts.png]
