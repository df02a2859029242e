# The top's clock round on the routed database, after the swap round
#
# Sign-off holds every clock pin to 60 ps of slew at the typical corner.
# Top-25's sign-off found ten over it: nine u_loader.high_data[0] registers
# (68.7 ps at most) on a gated leaf whose BUFx12f stood 50 um west of them,
# and the capture's clock pin (68.4 ps), which a BUFx8 drives beside a
# CKINVDCx16 dummy load. These slews are bound by the wires and pin loads:
# sign-off read them within 1.5 ps of each other at the fast and the typical
# corner, and a trial session on top-25 at the typical corner gave the
# capture's pin 65.5 ps with the BUFx8 in SLVT and 57.8 ps with a BUFx16f.
# So this session reads them at the fast corner, 5 ps under the limit. A
# driver whose sinks' centre (the tree's dummy loads aside) stands more than
# 15 um away moves next to it, with the dummy loads of its net; a nearer one
# becomes a BUFx16f of its flavor, and their nets are drawn again in the
# round's own routing session (flow/eco_route.tcl).
#
# This is a round of its own, ahead of the flat list and the last hold round,
# since a moved driver changes its sinks' clock arrival by tens of ps: on
# top-26, where the last hold round made these changes and timed them on the
# last ECO's parasitics, the routed round read -14.6 ps of hold at FF on the
# scan path from u_loader.high_data[0][64]_reg, whose clock came about 50 ps
# earlier once its leaf driver stood beside it (setup into that register
# keeps 539 ps at SS). Here the changed nets are extracted before the next
# rounds read them.
#
# With nothing to change, the database passes through.

source flow/setup.tcl
source flow/eco_lock.tcl

if {$level ne "rse_top" || $corners ne "fast"} {
  error "flow/eco_clock.tcl runs at the top with the fast corner alone"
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
set dbu [$block getDbUnitsPerMicron]

set clock_slew_limit 55.0
set clock_far_um 15.0
set clock_drivers [dict create]
set clock_pins_of [dict create]
set clock_buffers 0
# The partitions' clock pins are also among the register clock pins
set clock_pin_names [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet {u_capture/clk u_lane*/clk}]] {
  set pin_name [get_full_name $pin]
  if {[dict exists $clock_pin_names $pin_name]} {
    continue
  }
  dict set clock_pin_names $pin_name 1
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock pin [get_full_name $pin] ([format %.1f $slew] ps) has no single driver"
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $clock_drivers $name] || [dict get $clock_drivers $name] < $slew} {
    dict set clock_drivers $name $slew
  }
  dict lappend clock_pins_of $name $pin
}
puts "ECO clock: [dict size $clock_drivers] clock drivers with a sink over $clock_slew_limit ps of slew at the fast corner"
if {[dict size $clock_drivers] > 0} {
  set clock_locked [lock_placed_cells $block]
  global_route -start_incremental
  set clock_cells {}
  set clock_nets [dict create]
  dict for {name slew} $clock_drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set out_net [[$inst findITerm Y] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    set dummies {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set sink [$iterm getInst]
      if {$sink eq $inst} {
        continue
      }
      if {[string match clkload* [$sink getName]]} {
        lappend dummies $sink
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
    if {$sinks == 0} {
      error "clock driver $name has no sink"
    }
    set box [$inst getBBox]
    set dx [expr {$sum_x / $sinks - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$sum_y / $sinks - ([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {hypot($dx, $dy) / $dbu}]
    # A centre over a partition or a macro leaves the driver where it is
    set target_x [expr {round($sum_x / $sinks)}]
    set target_y [expr {round($sum_y / $sinks)}]
    set over_block 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} {
        set obox [$other getBBox]
        if {$target_x > [$obox xMin] && $target_x < [$obox xMax] && $target_y > [$obox yMin] && $target_y < [$obox yMax]} {
          set over_block 1
        }
      }
    }
    if {$distance > $clock_far_um && !$over_block} {
      foreach cell [concat [list $inst] $dummies] {
        lassign [$cell getLocation] x y
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {round($x + $dx)}] [expr {round($y + $dy)}]
        lappend clock_cells $cell
      }
      puts [format "ECO clock: clock driver %s (sink slew %.1f ps) moved %.1f um to its %d sinks, with %d dummy loads" \
        $name $slew $distance $sinks [llength $dummies]]
    } else {
      set master_name [[$inst getMaster] getName]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
        puts "ECO clock: clock driver $name is a $master_name, not a buffer to size; left"
        continue
      }
      # A partition's clock pin gets a buffer of its own beside it, so that
      # the shared driver keeps its size and the partition's clock comes a
      # buffer later, not earlier: sizing this driver up on top-27 brought
      # the capture's clock earlier, and the flat list grew from 192 to 470
      # pins, 294 of them on lane_bc_word registers that the capture feeds.
      set block_pins {}
      foreach pin [dict get $clock_pins_of $name] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend block_pins $iterm
        }
      }
      if {[llength $block_pins] > 0} {
        set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavor]
        foreach iterm $block_pins {
          set buffer [odb::dbInst_create $block $buffer_master clkpin_$clock_buffers]
          set new_net [odb::dbNet_create $block clkpin_${clock_buffers}_net]
          $new_net setSigType CLOCK
          $iterm disconnect
          $iterm connect $new_net
          [$buffer findITerm A] connect $out_net
          [$buffer findITerm Y] connect $new_net
          lassign [$iterm getAvgXY] found x y
          $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
          $buffer setPlacementStatus PLACED
          lappend clock_cells $buffer
          puts [format "ECO clock: clkpin_%d (%s) drives %s alone, beside it; %s keeps its size" \
            $clock_buffers [$buffer_master getName] [$iterm getName] $name]
          incr clock_buffers
        }
        continue
      }
      set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavor]
      $inst setPlacementStatus PLACED
      $inst swapMaster $master
      lappend clock_cells $inst
      puts [format "ECO clock: clock driver %s (sink slew %.1f ps, %.1f um from its sinks) from %s to %s" \
        $name $slew $distance $master_name [$master getName]]
    }
  }
  foreach cell $clock_cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set clock_nets [$net getName] $net
      }
    }
  }
  detailed_placement
  unlock_cells $block $clock_locked
  foreach {net_name net} $clock_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "ECO clock: [llength [lsort -unique $clock_cells]] clock cells changed, [dict size $clock_nets] nets drawn again"
}
check_placement -verbose
# The placed database goes to its own routing session (flow/eco_route.tcl),
# which writes the round's routed database, parasitics and reports.
write_db $::env(OUTPUT)
