# Port registers' clock at the top, after the tree's wires are split
#
# Sign-off holds the registers on the top's port paths within 50 ps of their
# mean clock arrival at every corner (ASAP7: 5% of the period). The register
# tree of top-12 clocked the reset and link registers in the west channel
# through clkbuf_5_2_0_clk_core_regs in the channel west of the capture, a
# detour along the north channel and four wire repeaters, and they came up to
# 104 ps after the mean (axi_in_reset_reg, slow corner). Here each leaf buffer
# that clocks a port register more than 20 ps after that mean is fed again
# from an earlier net of the same tree, by a chain of repeaters along the
# channels between the partitions. The earliest net tried is the tree's root;
# of the nets tried, the one that brings the leaf's registers nearest the mean
# stays. Sourced by flow/hold.tcl with both corners loaded: the arrivals read
# are the slow corner's, the latest.

namespace eval port_clock {
  variable late_limit 20.0
  variable repeater_pitch 80.0
  variable index 0
}

# Registers on the paths of the given ports, through combinational cells
# only: forward from inputs, backward from outputs
proc port_clock::registers {bterms} {
  set found [dict create]
  foreach bterm $bterms {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list [$bterm getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[$inst findITerm CLK] ne "NULL"} {
            dict set found [$inst getName] 1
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
  }
  return [dict keys $found]
}

proc port_clock::arrival {inst_name pin_name} {
  return [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
}

# The clock net that an instance's input pin is on, and its driving instance
proc port_clock::driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# Path along the channels between two points: straight where both lie in
# one vertical channel, else through the south or north channel, whichever
# is shorter. The partitions stand the full height of the band between them.
proc port_clock::channel_path {x0 y0 x1 y1} {
  variable partitions
  variable band_low
  variable band_high
  variable south_y
  variable north_y
  set crossing 0
  foreach box $partitions {
    lassign $box px0 py0 px1 py1
    if {min($x0, $x1) < $px1 && max($x0, $x1) > $px0} {
      set crossing 1
    }
  }
  if {!$crossing} {
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  set via_south [expr {($y0 - $south_y) + ($y1 - $south_y)}]
  set via_north [expr {($north_y - $y0) + ($north_y - $y1)}]
  set level_y [expr {$via_south <= $via_north ? $south_y : $north_y}]
  return [list [list $x0 $y0] [list $x0 $level_y] [list $x1 $level_y] [list $x1 $y1]]
}

# Points every pitch along a path, its start included and its end left out
proc port_clock::path_points {path pitch} {
  set points [list [lindex $path 0]]
  set carried 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] xa ya
    lassign [lindex $path $i] xb yb
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    set position [expr {$pitch - $carried}]
    while {$position < $length} {
      set f [expr {$position / $length}]
      lappend points [list [expr {round($xa + ($xb - $xa) * $f)}] [expr {round($ya + ($yb - $ya) * $f)}]]
      set position [expr {$position + $pitch}]
    }
    set carried [expr {$length - ($position - $pitch)}]
  }
  return $points
}

# A chain of repeaters from a net to the given sink pins; returns its cells
proc port_clock::build_chain {source_net sinks x y} {
  variable index
  variable repeater_master
  variable repeater_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$source_net getFirstOutput]
  lassign [$driver getAvgXY] found sx sy
  set path [channel_path $sx $sy $x $y]
  set points [path_points $path [expr {$repeater_pitch * $dbu}]]
  set cells {}
  set input $source_net
  foreach point $points {
    lassign $point px py
    set name clkport_$index
    incr index
    set buffer [odb::dbInst_create $block $repeater_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$px - [$repeater_master getWidth] / 2}] [expr {$py - [$repeater_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    set input $net
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $input
  }
  estimate_parasitics -placement
  return $cells
}

# Undo a chain: the sinks go back to their net and the repeaters go
proc port_clock::remove_chain {cells sinks original} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $original
  }
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
}

proc port_clock::worst_lateness {watched mean} {
  set worst -1e9
  foreach name $watched {
    set worst [expr {max($worst, [arrival $name CLK] - $mean)}]
  }
  return $worst
}

# Buffers of the tree left driving nothing go, and then those above them
proc port_clock::remove_dead {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    puts "Port clock:   [$driver getName] drives nothing now and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# The band of partitions and the horizontal channels' middle lines
proc port_clock::channels {} {
  variable partitions
  variable band_low
  variable band_high
  variable south_y
  variable north_y
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::partition_masters} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set band_low [tcl::mathfunc::min {*}[lmap p $partitions {lindex $p 1}]]
  set band_high [tcl::mathfunc::max {*}[lmap p $partitions {lindex $p 3}]]
  set south_y [expr {([$core yMin] + $band_low) / 2}]
  set north_y [expr {($band_high + [$core yMax]) / 2}]
}

proc port_clock::balance {port_patterns} {
  variable late_limit
  variable repeater_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

  channels

  # Port registers on the core register tree
  set bterms {}
  foreach pattern $port_patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend bterms $bterm
        incr matched
      }
    }
    if {$matched == 0} {
      error "no port matches $pattern"
    }
  }
  # Registers clocked by clk in functional mode, each below a buffer
  set_case_analysis 0 [get_ports test_mode]
  set registers {}
  foreach name [registers $bterms] {
    set clocks [get_full_name [get_property [get_pins $name/CLK] clocks]]
    set driver [driver_inst [[[$block findInst $name] findITerm CLK] getNet]]
    if {$clocks eq "clk" && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend registers $name
    }
  }
  if {[llength $registers] == 0} {
    error "no port register found on the core register tree"
  }
  set total 0.0
  foreach name $registers {
    set total [expr {$total + [arrival $name CLK]}]
  }
  set mean [expr {$total / [llength $registers]}]
  puts [format "Port clock: %d port registers on the register tree, mean arrival %.1f ps" [llength $registers] $mean]

  # Late leaf buffers, by the net that feeds them
  set late [dict create]
  foreach name $registers {
    set lateness [expr {[arrival $name CLK] - $mean}]
    if {$lateness <= $late_limit} {
      continue
    }
    set leaf [driver_inst [[[$block findInst $name] findITerm CLK] getNet]]
    set feed [[$leaf findITerm A] getNet]
    set key [$feed getName]
    if {![dict exists $late $key] || [dict get $late $key lateness] < $lateness} {
      dict set late $key lateness $lateness
    }
    dict set late $key leaves [$leaf getName] 1
  }

  dict for {feed_name entry} $late {
    set feed [$block findNet $feed_name]
    if {$feed eq "NULL"} {
      continue
    }
    set leaves [dict keys [dict get $entry leaves]]
    set sinks [lmap leaf $leaves {[$block findInst $leaf] findITerm A}]
    # The registers below these leaves that are port registers
    set watched {}
    foreach name $registers {
      set leaf [driver_inst [[[$block findInst $name] findITerm CLK] getNet]]
      if {[$leaf getName] in $leaves} {
        lappend watched $name
      }
    }
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set before [worst_lateness $watched $mean]
    puts [format "Port clock: %d leaf buffers on %s, %d port registers up to %.1f ps late" \
      [llength $leaves] $feed_name [llength $watched] $before]

    # Candidates: the nets of the tree above the feed, nearest first. Above
    # a clock gate the gate's clock pin moves instead of the leaf buffers, so
    # that the gate keeps its registers.
    set candidates {}
    set moved $sinks
    set original $feed
    set at [list $x $y]
    set net $feed
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [driver_inst $net]
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gate_clock [$driver findITerm CLK]
        set net [$gate_clock getNet]
        set moved [list $gate_clock]
        set original $net
        lassign [$gate_clock getAvgXY] found gx gy
        set at [list $gx $gy]
        continue
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      lappend candidates [list $net $moved $original {*}$at]
    }
    set best ""
    set best_lateness $before
    foreach candidate $candidates {
      lassign $candidate net moved original cx cy
      set cells [build_chain $net $moved $cx $cy]
      set lateness [worst_lateness $watched $mean]
      puts [format "Port clock:   %s from %s by %d repeaters: %.1f ps late" \
        [[[lindex $moved 0] getInst] getName] [$net getName] [llength $cells] $lateness]
      remove_chain $cells $moved $original
      if {abs($lateness) < abs($best_lateness)} {
        set best $candidate
        set best_lateness $lateness
      }
      if {$lateness < -$late_limit} {
        break
      }
    }
    if {$best eq ""} {
      puts "Port clock:   no earlier net brings them nearer the mean; left on $feed_name"
      continue
    }
    lassign $best net moved original cx cy
    set cells [build_chain $net $moved $cx $cy]
    puts [format "Port clock:   fed from %s by %d repeaters: %.1f ps from the mean" [$net getName] \
      [llength $cells] [worst_lateness $watched $mean]]
    remove_dead $original
    estimate_parasitics -placement
  }
  unset_case_analysis [get_ports test_mode]
}
