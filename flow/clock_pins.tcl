# Partition clock pins of the top, levelled on the timer's setup slacks
#
# The tree places each partition's clock pin against the placement's wire
# estimate. With the clock wires drawn, the capture's pin in top-5 came about
# 85 ps earlier than estimated against the registers around it, so the fail
# link into it missed setup while its outputs kept slack. A pin whose worst
# setup slack on its inputs is negative and below that on its outputs gets
# delay buffers in front of it, one at a time, while that levels the two.
# Used after global routing (flow/route.tcl) and in the ECO (flow/eco.tcl).

# Worst setup slack on a partition's data inputs and on its data outputs
proc partition_pin_slacks {inst} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* $pin] || $pin eq "test_mode"} {
      continue
    }
    set slack [get_property [get_pins $name/$pin] slack_max]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $slack
    } else {
      lappend outputs $slack
    }
  }
  if {$inputs eq {} || $outputs eq {}} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::min {*}$outputs]]
}

# Delay buffers in front of the partitions' clock pins; returns how many
proc level_partition_clock_pins {prefix label} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partition_masters} {
      continue
    }
    set name [$inst getName]
    lassign [partition_pin_slacks $inst] into out_of
    if {$into eq ""} {
      continue
    }
    puts [format "%s: %s worst setup slack %.1f ps into, %.1f ps out of" $label $name $into $out_of]
    for {set added 0} {$into < 0 && $added < 12} {incr added} {
      set clock_pin [$inst findITerm clk]
      set before_arrival [get_property [get_pins $name/clk] arrival_max_rise]
      set net [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $delay_master ${prefix}_${name}_$added]
      set box [$clock_pin getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block [$buffer getName]_net]
      $delayed setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $clock_pin connect $delayed
      set step [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $before_arrival}]
      lassign [partition_pin_slacks $inst] new_into new_out_of
      # The buffer stays only while the outputs keep more slack than the inputs
      if {$new_out_of < $new_into} {
        $clock_pin disconnect
        $clock_pin connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delayed
        break
      }
      set into $new_into
      set out_of $new_out_of
      incr count
      puts [format "%s: %s clock pin %.1f ps later, setup slack %.1f ps into, %.1f ps out of" $label $name $step $into $out_of]
    }
  }
  return $count
}
