# Port budgets of each partition copy against the flat arrivals at its pins

# Only the engine has partition pins. A session that lists pins for the top's
# hold round gives no verdict, so it is spared the report.
if {$design ne "rse_top" || [info exists ::env(FLAT_HOLD_PINS)]} {
  return
}

# A missed budget is a figure of its own, apart from the session's slack
# verdict: flat timing can pass while the top leaves a partition less than
# its constraints assumed.
set budget_misses {}
proc budget_miss {text} {
  lappend ::budget_misses $text
  note "MISS $text"
}

# Sourced by scripts/flat_timing.tcl in a flat session of the engine, after
# the slack. A partition's SDC is evaluated in a safe interpreter of its own,
# in the session's mode, where the design commands only record their words and
# get_ports gives back its patterns. A port group is then a variable of that
# SDC which holds a port query named in an input or output delay, so the
# groups and their budgets are exactly those that the partition's sign-off
# read. Any other command in the SDC stops the report.
set budget_stubs {
  set record {}
  proc get_ports {args} { list get_ports [lindex $args end] }
  proc all_inputs {} { list get_ports all_inputs }
  proc all_outputs {} { list get_ports all_outputs }
  proc get_clocks {args} { lindex $args end }
  proc get_lib_cells {args} { list get_lib_cells [lindex $args end] }
  proc at_mean_arrival {clock} { list -clock $clock -reference_pin mean }
  proc source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "sources $file"
    }
  }
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                   set_driving_cell set_load set_input_delay set_output_delay set_max_delay} {
    proc $command {args} "lappend ::record \[list $command {*}\$args\]"
  }
}

# Options of a recorded command: a dict of the options with values, the
# flags, and the words left in order
proc sdc_words {words valued} {
  set options {}
  set flags {}
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $valued} {
      incr index
      dict set options $word [lindex $words $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend rest $word
    }
  }
  return [list $options $flags $rest]
}

proc read_budgets {sdc_file mode} {
  set child [interp create -safe]
  $child eval $::budget_stubs
  $child eval [list set ::rse_mode $mode]
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {[catch {$child eval $text} message]} {
    interp delete $child
    stop "$sdc_file in $mode mode: $message"
  }

  # Port queries held in variables
  set names {}
  foreach name [$child eval {info globals}] {
    if {[$child eval [list array exists ::$name]]} {
      continue
    }
    set value [$child eval [list set ::$name]]
    if {[string is list $value] && [llength $value] == 2 && [lindex $value 0] eq "get_ports"} {
      dict lappend names $value $name
    }
  }
  set record [$child eval {set ::record}]
  interp delete $child

  set budget [dict create file $sdc_file groups {} bounds {} constants {} clock {} \
                uncertainty {setup 0 hold 0} driver {} load {}]
  foreach call $record {
    set words [lassign $call command]
    switch -- $command {
      create_clock {
        lassign [sdc_words $words {-name -period -waveform}] options flags rest
        dict set budget clock [dict create name [dict get $options -name] \
          period [dict get $options -period] ports [lindex $rest end 1]]
      }
      set_clock_uncertainty {
        lassign [sdc_words $words {-setup -hold}] options flags rest
        foreach side {setup hold} {
          if {[dict exists $options -$side]} {
            dict set budget uncertainty $side [dict get $options -$side]
          }
        }
      }
      set_input_delay -
      set_output_delay {
        lassign [sdc_words $words {-clock -reference_pin}] options flags rest
        lassign $rest value ports
        set query [list get_ports [lindex $ports 1]]
        set group [expr {[dict exists $names $query] ? [join [dict get $names $query] ,] : [lindex $ports 1]}]
        set direction [dict get {set_input_delay input set_output_delay output} $command]
        set reference [expr {[dict exists $options -reference_pin] ? "mean" : "edge"}]
        set sides [lmap side {max min} {expr {"-$side" in $flags ? $side : [continue]}}]
        if {$sides eq ""} {
          set sides {max min}
        }
        dict set budget groups $group patterns [lindex $ports 1]
        dict set budget groups $group direction $direction
        dict set budget groups $group reference $reference
        foreach side $sides {
          dict set budget groups $group $side $value
        }
      }
      set_max_delay {
        lassign [sdc_words $words {-from -to -through}] options flags rest
        if {![dict exists $options -from] || ![dict exists $options -to] || [dict exists $options -through]} {
          stop "$sdc_file in $mode mode: set_max_delay $words is not port to port"
        }
        dict lappend budget bounds [dict create value [lindex $rest 0] \
          from [lindex [dict get $options -from] 1] to [lindex [dict get $options -to] 1]]
      }
      set_case_analysis {
        lassign $words value ports
        dict lappend budget constants [list $value [lindex $ports 1]]
      }
      set_driving_cell {
        lassign [sdc_words $words {-lib_cell -pin}] options flags rest
        dict set budget driver [dict get $options -lib_cell]
      }
      set_load {
        dict set budget load [lindex $words 0]
      }
    }
  }
  return $budget
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# The rise and fall figures of a pin's property that are timed
proc timed {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[finite $value]} {
      dict set values $edge $value
    }
  }
  return $values
}

# Latest of the maximum arrivals, earliest of the minimum ones
proc latest {pins} {
  set values [concat {*}[lmap pin $pins {dict values [timed $pin arrival_max]}]]
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

proc earliest {pins} {
  set values [concat {*}[lmap pin $pins {dict values [timed $pin arrival_min]}]]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

# Required time at pins: the latest that setup allows (max), or the earliest
# that hold allows (min)
proc required {pins side} {
  set sign [dict get {max 1 min -1} $side]
  set values {}
  foreach pin $pins {
    set arrivals [timed $pin arrival_$side]
    dict for {edge slack} [timed $pin slack_$side] {
      if {[dict exists $arrivals $edge]} {
        lappend values [expr {[dict get $arrivals $edge] + $sign * $slack}]
      }
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::[dict get {max min min max} $side] {*}$values]
}

# Leaf pins on the net through a partition pin: the drivers and loads on
# each side of it
proc crossing {port_pin instance} {
  set sides {inside,driver {} inside,load {} outside,driver {} outside,load {}}
  foreach pin [sta::net_connected_pins_sorted [get_nets -of_objects $port_pin]] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set side [expr {[string match $instance/* [get_full_name $pin]] ? "inside" : "outside"}]
    set direction [get_property $pin direction]
    if {[get_property $pin is_port]} {
      set role [expr {$direction eq "input" ? "driver" : "load"}]
    } else {
      set role [expr {$direction eq "output" ? "driver" : "load"}]
    }
    dict lappend sides $side,$role $pin
  }
  return $sides
}

proc constant {pins} {
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      return 0
    }
  }
  return [expr {[llength $pins] > 0}]
}

proc ps_or_dash {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Pins left out of a row, by reason, with the first few named
proc note_counts {counts} {
  dict for {kind names} $counts {
    set shown [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} {
      append shown ", ..."
    }
    note "[string repeat { } 32][llength $names] $kind ($shown)"
  }
}

# Mean clock arrival over each copy's registers, early, midway and late
# As at the partition's own sign-off, the SRAMs are no sinks of the tree and
# are left out. Each figure is then compared with the mean on its own side of
# the derates (a latest arrival with the late mean), so that the derate on the
# tree that both share cancels, as reconvergence removal would have it.
proc partition_means {clock} {
  sta::worst_slack_cmd max
  set copies [dict keys $::instances]
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set copy [lindex [split $name /] 0]
    if {$copy eq $name || $copy ni $copies || [get_property $cell ref_name] in $::sram_masters} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set sides {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {[lindex $key 0] eq $clock} {
          dict lappend sides $side [expr {$time * 1e12}]
        }
      }
    }
    if {[dict size $sides] == 2} {
      dict lappend latencies $copy [list [tcl::mathfunc::min {*}[dict get $sides min]] \
                                      [tcl::mathfunc::max {*}[dict get $sides max]]]
    }
  }
  set means {}
  dict for {copy pairs} $latencies {
    set count [llength $pairs]
    set early [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / $count}]
    set late [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / $count}]
    dict set means $copy [list $early [expr {($early + $late) / 2}] $late $count]
  }
  return $means
}

# The report keeps its variables to itself, apart from the session's.
proc report_budgets {} {
  global instances mode report
  # Budgets of each partition in this mode
  set budgets {}
  foreach module [lsort -unique [dict values $instances]] {
    dict set budgets $module [read_budgets constraints/$module/$module.sdc $mode]
  }

  note ""
  note "Port budgets at the partition pins (ps), against each copy's own mean clock arrival"
  note "  A latest figure counts from the late mean and an earliest one from the early mean. An input's late"
  note "  arrival is read at the loads beyond the pin and its early one at the driver before it, so that the"
  note "  pin's own time, which the timer does not keep, lies within. For an output, late and early are its"
  note "  arrival at the partition's driver, and max and min are what the top needs beyond the pin, as an output"
  note "  delay: the period less the setup uncertainty and the latest required time at that driver (early"
  note "  mean), and the hold uncertainty less the earliest required time at the top's loads (late mean), with"
  note "  reconvergence removal off. Slew is the worst on the partition's side of the pin."

  # Required times are read without reconvergence removal, which would credit
  # the top's own tree to paths that leave a partition. It is restored after.
  set crpr [sta::crpr_enabled]
  sta::set_crpr_enabled 0

  set late_margins {}
  set early_margins {}
  set bound_margins {}
  foreach {instance module} $instances {
    set budget [dict get $budgets $module]
    set clock [dict get $budget clock name]
    set period [dict get $budget clock period]
    set setup_uncertainty [dict get $budget uncertainty setup]
    set hold_uncertainty [dict get $budget uncertainty hold]
    if {![info exists means($clock)]} {
      set means($clock) [partition_means $clock]
    }
    if {![dict exists $means($clock) $instance]} {
      fail "$instance: no register of its own is clocked by $clock"
      continue
    }
    lassign [dict get $means($clock) $instance] mean_early mean mean_late registers
    note ""
    note [format "  %s (%s, %s): mean arrival of %s %.1f ps (early %.1f, late %.1f) over %d registers; driver %s, load %s fF" \
      $instance $module [dict get $budget file] $clock $mean $mean_early $mean_late $registers \
      [dict get $budget driver] [dict get $budget load]]

    # Group of each pin
    set member {}
    set group_patterns [dict map {group settings} [dict get $budget groups] {dict get $settings patterns}]
    dict set group_patterns clock [dict get $budget clock ports]
    dict for {group patterns} $group_patterns {
      foreach pattern $patterns {
        set found [get_pins -quiet $instance/$pattern]
        if {$found eq ""} {
          fail "$instance: $group pattern $pattern matches no pin"
        }
        foreach pin $found {
          dict lappend member [get_full_name $pin] $group
        }
      }
    }
    set pins_of {}
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set groups [expr {[dict exists $member $name] ? [lsort -unique [dict get $member $name]] : ""}]
      if {[llength $groups] == 0} {
        fail "$instance: pin $name is in no port group of [dict get $budget file]"
      } elseif {[llength $groups] > 1} {
        fail "$instance: pin $name is in the groups [join $groups {, }]"
      } else {
        dict lappend pins_of [lindex $groups 0] $pin
      }
    }

    # Constants that the partition's timing assumes
    foreach entry [dict get $budget constants] {
      lassign $entry value patterns
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          set loads [dict get [crossing $pin $instance] inside,load]
          set values [lsort -unique [lmap load $loads {sta::pin_sim_logic_value $load}]]
          if {$loads ne "" && $values ne $value} {
            fail "[get_full_name $pin] is $value in the partition's $mode timing, [join $values /] here"
          }
        }
      }
    }

    note [format "  %-10s %-18s %-3s %5s %7s %7s  %7s %7s %7s  %7s %7s %7s  %6s" \
      copy group dir pins late early max budget margin min budget margin slew]
    foreach group [lsort [dict keys [dict get $budget groups]]] {
      set settings [dict get $budget groups $group]
      set direction [dict get $settings direction]
      set pins [expr {[dict exists $pins_of $group] ? [dict get $pins_of $group] : ""}]
      set counts {}
      set figures {late {} early {} max {} min {} slew {}}
      set worst {max {} min {}}
      set measured {max 0 min 0}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne $direction} {
          fail "$name is an [get_property $pin direction], with an $direction delay in $group"
          continue
        }
        set sides [crossing $pin $instance]
        if {$direction eq "input"} {
          set near [dict get $sides outside,driver]
          set far [dict get $sides inside,load]
        } else {
          set near [dict get $sides inside,driver]
          set far [dict get $sides outside,load]
        }
        if {[llength $near] == 0 || [llength $far] == 0} {
          dict lappend counts "unconnected on one side" $name
          continue
        }
        if {[constant $near]} {
          dict lappend counts constant $name
          continue
        }
        if {$direction eq "input"} {
          set late [latest $far]
          set early [earliest $near]
          set slews [lmap load $far {get_property $load slew_max}]
          set need [dict create max [expr {$late eq "" ? "" : $late - $mean_late}] \
                                min [expr {$early eq "" ? "" : $early - $mean_early}]]
          set missing {max "no latest arrival" min "no earliest arrival"}
        } else {
          set late [latest $near]
          set early [earliest $near]
          set slews [lmap driver $near {get_property $driver slew_max}]
          set setup [required $near max]
          set hold [required $far min]
          set need [dict create max [expr {$setup eq "" ? "" : $mean_early + $period - $setup_uncertainty - $setup}] \
                                min [expr {$hold eq "" ? "" : $mean_late + $hold_uncertainty - $hold}]]
          set missing {max "untimed for setup beyond the pin" min "untimed for hold beyond the pin"}
        }
        if {$late eq "" && $early eq ""} {
          fail "$name in $group has no arrival"
          continue
        }
        set values [dict create slew [tcl::mathfunc::max {*}$slews]]
        if {$late ne ""} {
          dict set values late [expr {$late - $mean_late}]
        }
        if {$early ne ""} {
          dict set values early [expr {$early - $mean_early}]
        }
        foreach side {max min} {
          if {[dict get $settings reference] ne "mean"} {
            continue
          }
          if {[dict get $need $side] eq ""} {
            dict lappend counts [dict get $missing $side] $name
          } else {
            dict set values $side [dict get $need $side]
            dict incr measured $side
          }
        }
        dict for {key value} $values {
          set old [dict get $figures $key]
          set pick [expr {$key in {early min} ? "min" : "max"}]
          if {$old eq "" || [expr {$pick eq "max" ? $value > $old : $value < $old}]} {
            dict set figures $key $value
            if {$key in {max min}} {
              dict set worst $key $name
            }
          }
        }
      }

      # Margins, against the mean only where the delay counts from it
      set line_margins {max - min -}
      set mean_based [expr {[dict get $settings reference] eq "mean"}]
      foreach side {max min} {
        if {!$mean_based || [dict get $measured $side] == 0} {
          continue
        }
        if {$side eq "max"} {
          set margin [expr {[dict get $settings max] - [dict get $figures max]}]
          lappend late_margins $margin
        } else {
          set margin [expr {[dict get $figures min] - [dict get $settings min]}]
          lappend early_margins $margin
        }
        dict set line_margins $side [format %.1f $margin]
        if {$margin < 0} {
          budget_miss [format "%s %s misses its %s budget by %.1f ps (%s)" $instance $group \
            [dict get {max late min early} $side] [expr {-$margin}] [dict get $worst $side]]
        }
      }
      set budget_words [expr {$mean_based ? [list [dict get $settings max] [dict get $settings min]] : {edge edge}}]
      note [format "  %-10s %-18s %-3s %5d %7s %7s  %7s %7s %7s  %7s %7s %7s  %6s" \
        $instance $group [dict get {input in output out} $direction] [llength $pins] \
        [ps_or_dash [dict get $figures late]] [ps_or_dash [dict get $figures early]] \
        [ps_or_dash [dict get $figures max]] [lindex $budget_words 0] [dict get $line_margins max] \
        [ps_or_dash [dict get $figures min]] [lindex $budget_words 1] [dict get $line_margins min] \
        [ps_or_dash [dict get $figures slew]]]
      set indent [string repeat " " 32]
      note_counts $counts
      if {$mean_based} {
        set named [lmap {side label} {max late min early} {
          expr {[dict get $worst $side] eq "" ? [continue] : "$label [dict get $worst $side]"}
        }]
        if {$named ne ""} {
          note "${indent}worst [join $named {, }]"
        }
      }
    }

    # Feedthroughs
    # Each output is traced back through single-input cells to the input whose
    # net it starts from. Its delay runs from the driver before that input to
    # the loads beyond the output, so it holds both pins' wires on the top's
    # side too, as the bound is taken pin to pin.
    foreach bound [dict get $budget bounds] {
      set from_pins {}
      foreach pattern [dict get $bound from] {
        foreach pin [get_pins -quiet $instance/$pattern] {
          dict set from_pins [get_full_name $pin] 1
        }
      }
      set delays {max {} min {}}
      set counts {}
      set worst_pin ""
      set outputs 0
      foreach pattern [dict get $bound to] {
        foreach out_pin [get_pins -quiet $instance/$pattern] {
          incr outputs
          set sides [crossing $out_pin $instance]
          set pin [lindex [dict get $sides inside,driver] 0]
          set in_pin ""
          for {set step 0} {$pin ne "" && $step < 64} {incr step} {
            set inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
            if {[llength $inputs] != 1} {
              fail "[get_full_name $out_pin] is driven through [get_full_name [$pin instance]], not a plain feedthrough"
              break
            }
            set net_pins [sta::net_connected_pins_sorted [get_nets -of_objects [lindex $inputs 0]]]
            set entry [lmap net_pin $net_pins {
              expr {[dict exists $from_pins [get_full_name $net_pin]] ? $net_pin : [continue]}
            }]
            if {$entry ne ""} {
              set in_pin [lindex $entry 0]
              break
            }
            set pin [lindex [lmap net_pin $net_pins {
              expr {![get_property $net_pin is_hierarchical] && [get_property $net_pin direction] eq "output" ? $net_pin : [continue]}
            }] 0]
          }
          if {$in_pin eq ""} {
            fail "[get_full_name $out_pin] reaches no pin of [dict get $bound from]"
            continue
          }
          set start [dict get [crossing $in_pin $instance] outside,driver]
          set end [dict get $sides outside,load]
          if {[llength $start] == 0 || [llength $end] == 0} {
            dict lappend counts "unconnected on one side" [get_full_name $out_pin]
            continue
          }
          if {[constant $start]} {
            dict lappend counts constant [get_full_name $out_pin]
            continue
          }
          # The value passes unchanged, so each edge is matched with itself
          foreach {side property} {max arrival_max min arrival_min} {
            foreach edge {rise fall} {
              set starts [lmap pin $start {
                set times [timed $pin $property]
                expr {[dict exists $times $edge] ? [dict get $times $edge] : [continue]}
              }]
              set ends [lmap pin $end {
                set times [timed $pin $property]
                expr {[dict exists $times $edge] ? [dict get $times $edge] : [continue]}
              }]
              if {$starts eq "" || $ends eq ""} {
                continue
              }
              if {$side eq "max"} {
                set delay [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$starts]}]
                if {[dict get $delays max] eq "" || $delay > [dict get $delays max]} {
                  dict set delays max $delay
                  set worst_pin [get_full_name $out_pin]
                }
              } else {
                set delay [expr {[tcl::mathfunc::min {*}$ends] - [tcl::mathfunc::max {*}$starts]}]
                if {[dict get $delays min] eq "" || $delay < [dict get $delays min]} {
                  dict set delays min $delay
                }
              }
            }
          }
        }
      }
      if {$outputs == 0} {
        fail "$instance: the bound to [dict get $bound to] matches no pin"
        continue
      }
      set margin -
      if {[dict get $delays max] ne ""} {
        set margin [format %.1f [expr {[dict get $bound value] - [dict get $delays max]}]]
        lappend bound_margins $margin
        if {$margin < 0} {
          budget_miss "$instance feedthrough to [dict get $bound to] misses its bound by [expr {-$margin}] ps ($worst_pin)"
        }
      }
      note [format "  %-10s %-18s %-3s %5d %7s %7s  %7s %7s %7s  %7s" \
        $instance "[dict get $bound from]" thru $outputs - - \
        [ps_or_dash [dict get $delays max]] [dict get $bound value] $margin [ps_or_dash [dict get $delays min]]]
      note_counts $counts
      if {$worst_pin ne ""} {
        note "[string repeat { } 32]longest to $worst_pin"
      }
    }

    # Edge-referenced groups must be bounded
    dict for {group settings} [dict get $budget groups] {
      if {[dict get $settings reference] ne "edge"} {
        continue
      }
      set key [expr {[dict get $settings direction] eq "input" ? "from" : "to"}]
      set bounded {}
      foreach bound [dict get $budget bounds] {
        foreach pattern [dict get $bound $key] {
          foreach pin [get_pins -quiet $instance/$pattern] {
            dict set bounded [get_full_name $pin] 1
          }
        }
      }
      foreach pin [expr {[dict exists $pins_of $group] ? [dict get $pins_of $group] : ""}] {
        if {![dict exists $bounded [get_full_name $pin]]} {
          fail "[get_full_name $pin] in $group counts from the clock's edge and has no bound"
        }
      }
    }
  }

  # The timing is brought up to date at once, because a path search right
  # after the switch takes minutes a pin otherwise.
  sta::set_crpr_enabled $crpr
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Figures
  foreach {figure values} [list budget_late_margin_ps $late_margins budget_early_margin_ps $early_margins \
                             thru_margin_ps $bound_margins] {
    if {[llength $values] == 0} {
      fail "no figure for $figure"
      continue
    }
    puts $report "FIGURE $figure [format %.1f [tcl::mathfunc::min {*}$values]]"
  }
  puts $report "FIGURE budget_misses [llength $::budget_misses]"
}

report_budgets
