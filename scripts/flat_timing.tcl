# Timing of the whole engine across both levels, or of one partition alone, in one mode and corner

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set sram_margin 25.0
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures {}

proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

# Path ends give seconds, the other queries the Liberty unit (ps).
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc stop {text} {
  note "FAIL $text"
  note "flat_timing $::design $::mode $::corner: FAIL"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "missing file $path"
  }
  return $path
}

# Levels, instances and macro count of the design
if {$design eq "rse_top"} {
  set levels {rse_top rse_lane rse_capture}
  set instances {u_lane0 rse_lane u_lane1 rse_lane u_lane2 rse_lane u_lane3 rse_lane u_capture rse_capture}
  set sdc_file constraints/rse_top/rse_top.sdc
  set expected_srams 32
} elseif {$design in {rse_lane rse_capture}} {
  set levels [list $design]
  set instances {}
  set sdc_file constraints/$design/$design.sdc
  set expected_srams [dict get {rse_lane 4 rse_capture 16} $design]
} else {
  error "FLAT_DESIGN is $design, not rse_top, rse_lane or rse_capture"
}
if {$corner ni {slow fast}} {
  error "FLAT_CORNER is $corner, not slow or fast"
}

# Netlist and parasitics of each level
# A sign-off run folder holds layout/final.v and one SPEF a corner, named
# after the kit's Liberty corner. We accept the usual names of the corner's
# role and fail unless exactly one is there.
set spef_names [dict get {slow {SS WC slow} fast {FF BC fast}} $corner]
foreach level $levels {
  if {$estimate} {
    dict set netlist $level [need_file $::env(FLAT_NETLIST_$level)]
    continue
  }
  set out build/signoff/$level
  if {[info exists ::env(FLAT_OUT_$level)]} {
    set out $::env(FLAT_OUT_$level)
  }
  dict set netlist $level [need_file $out/layout/final.v]
  set found {}
  foreach name $spef_names {
    if {[file readable $out/parasitics/$name.spef]} {
      lappend found $out/parasitics/$name.spef
    }
  }
  if {[llength $found] != 1} {
    stop "$out/parasitics holds [llength $found] SPEF files named for the $corner corner ($spef_names)"
  }
  dict set spef $level [lindex $found 0]
}

note "Flat timing of $design, mode $mode, corner $corner"
if {$estimate} {
  note "ESTIMATE: netlists without parasitics and with ideal clocks, not a sign-off figure"
}
foreach level $levels {
  note "  netlist $level [dict get $netlist $level]"
  if {!$estimate} {
    note "  spef    $level [dict get $spef $level]"
  }
}

# Liberty, as the flow reads it
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}
set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
foreach master $sram_masters {
  read_liberty [need_file $lib_dir/$master.lib]
}

# Netlists
# The partitions' netlists are read after the top's, so their modules replace
# any stub that the top's netlist carries. The lane netlist serves all four lanes.
foreach level $levels {
  read_verilog [dict get $netlist $level]
}
link_design -no_black_boxes $design

# Every partition copy must hold its cells, and every SRAM must be there.
foreach {instance module} $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module} {
    fail "no instance $instance of $module"
    continue
  }
  set leaves [llength [get_cells -quiet $instance/*]]
  note "  $instance ($module): $leaves instances"
  if {$leaves == 0} {
    fail "$instance is empty"
  }
}
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
note "  SRAM macros: [llength $srams]"
if {[llength $srams] != $expected_srams} {
  fail "[llength $srams] SRAM macros, not $expected_srams"
}

# Constraints
# The SDC counts its port budgets from the tree's mean arrival once the tree
# is built. The estimate has no tree, so its clocks stay ideal.
#
# At the top the port budgets count from the mean as the top's own sign-off
# reads it: there the partitions are timing views, and the mean and the
# reference register are taken over the top's own registers. Flattened, the
# SDC helper (/opt/signoff/sdc.tcl) would take them over every register, the
# partitions' among them: on top-14 it chose u_lane3/table_wdata[102]_reg,
# clocked about 100 ps after the top's own registers at FF, and every output
# then read a hold miss of up to 44 ps that the top's sign-off does not have.
# The SDC is read from a copy in which at_mean_arrival names the procedure
# below, which does what the helper's does over the top-level registers
# (the instances without a hierarchy separator), with the helper's own
# procedures for each register's latency.
proc flat_at_mean_arrival {clock} {
  # Before the tree, and for a clock that reaches no register (s_axi_aclk,
  # forwarded on its port), the helper's words stand
  set words [at_mean_arrival $clock]
  if {!$::clock_tree_built || "-reference_pin" ni $words} {
    return $words
  }
  # As the helper's own procedure does, the clocks are propagated first
  foreach other [sta::all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      sta::set_propagated_clock $other
    }
  }
  sta::worst_slack_cmd max
  set name [get_full_name [get_clocks $clock]]
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if {[string first / [get_full_name [$pin instance]]] >= 0} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $times $name]} {
      lappend latencies $pin [lindex [dict get $times $name] 1]
    }
  }
  if {[llength $latencies] == 0} {
    stop "no top-level register is clocked by $name, which reaches registers in the partitions"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set ranked {}
  foreach {pin time} $latencies {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    lappend ranked [list [expr {abs([lindex [dict get $rising $name] 1] - $mean)}] [get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    stop "every top-level register sees $name inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  note [format "  port budgets of %s from %s, %.1f ps from the top-level mean of %.1f ps over %d registers" \
    $name $label [expr {$off * 1e12}] [expr {$mean * 1e12}] [dict size $latencies]]
  return [list -clock $name -reference_pin $pin]
}
set ::rse_mode $mode
set ::clock_tree_built [expr {!$estimate}]
# The mean is read on the extracted wires, as at sign-off, so at the top the
# parasitics are read before the SDC too, and again after it below, since a
# load that the SDC sets is timed wrongly until they are read again
if {$design eq "rse_top" && !$estimate} {
  read_spef [dict get $spef $design]
  foreach {instance module} $instances {
    read_spef -path $instance [dict get $spef $module]
  }
}
if {$design eq "rse_top"} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set calls [regsub -all {\[at_mean_arrival } $text {[flat_at_mean_arrival } text]
  if {$calls == 0} {
    stop "$sdc_file calls at_mean_arrival nowhere"
  }
  note "  $calls port budget references in $sdc_file counted from the top-level registers"
  set flat_sdc [file rootname $report_file].sdc
  set channel [open $flat_sdc w]
  puts -nonewline $channel $text
  close $channel
  read_sdc $flat_sdc
} else {
  read_sdc $sdc_file
}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# The SRAM views are typical only. Each partition's constraints derate them by
# 10% either way, and the top's carry no SRAM, so we add the same derate here.
if {$design eq "rse_top"} {
  set sram_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Parasitics
# Each partition's SPEF is read once for every copy, under that copy's path.
if {!$estimate} {
  read_spef [dict get $spef $design]
  foreach {instance module} $instances {
    read_spef -path $instance [dict get $spef $module]
  }
  set annotation_file [file rootname $report_file].unannotated
  report_parasitic_annotation -report_unannotated > $annotation_file
  set annotation [split [read [open $annotation_file]] "\n"]
  set section {}
  set listed {unannotated {} partial {}}
  set counts {}
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      dict lappend listed $section $name
    } elseif {[string trim $line] ne ""} {
      fail "unread line in the annotation report: $line"
    }
  }
  if {[dict size $counts] != 2} {
    fail "report_parasitic_annotation gave no count (see $annotation_file)"
  }

  # A port or pin that drives nothing has no parasitics to annotate, so it is
  # counted apart. Every other listed driver fails.
  foreach section {unannotated partial} {
    set loaded 0
    foreach name [dict get $listed $section] {
      if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      set loads 0
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads > 0} {
        incr loaded
      }
    }
    set listed_count [llength [dict get $listed $section]]
    if {[dict exists $counts $section] && [dict get $counts $section] != $listed_count} {
      fail "the annotation report counts [dict get $counts $section] $section drivers and lists $listed_count"
    }
    note "  $section drivers: $loaded with loads, [expr {$listed_count - $loaded}] without"
    if {$loaded > 0} {
      fail "$loaded $section drivers with loads (see $annotation_file)"
    }
  }
}

# Registers and SRAMs without a clock
# In every mode one clock reaches every register, so a clock pin without one
# means a clock that stopped at a boundary.
set unclocked 0
set sram_clock_pins [get_pins -of_objects $srams -filter "is_register_clock"]
if {[llength $sram_clock_pins] != [llength $srams]} {
  fail "[llength $sram_clock_pins] SRAM clock pins for [llength $srams] SRAMs"
}
foreach pin [concat [all_registers -clock_pins] $sram_clock_pins] {
  if {[get_property $pin clocks] eq ""} {
    incr unclocked
    if {$unclocked <= 5} {
      note "  no clock at [get_full_name $pin]"
    }
  }
}
note "  register and SRAM clock pins without a clock: $unclocked"
if {$unclocked > 0} {
  fail "$unclocked register and SRAM clock pins have no clock"
}

# Worst slack
note ""
note "Slack (ps)"
set setup_wns [format %.1f [sta::worst_slack -max]]
set setup_tns [format %.1f [sta::total_negative_slack -max]]
set hold_wns [format %.1f [sta::worst_slack -min]]
set hold_tns [format %.1f [sta::total_negative_slack -min]]
note [format "  %-6s WNS %9s  TNS %11s" setup $setup_wns $setup_tns]
note [format "  %-6s WNS %9s  TNS %11s" hold $hold_wns $hold_tns]
puts $report "FIGURE setup_wns_ps $setup_wns"
puts $report "FIGURE setup_tns_ps $setup_tns"
puts $report "FIGURE hold_wns_ps $hold_wns"
puts $report "FIGURE hold_tns_ps $hold_tns"
if {$setup_wns < 0} {
  fail "setup slack $setup_wns ps"
}
if {$hold_wns < 0} {
  fail "hold slack $hold_wns ps"
}
close $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded >> $report_file
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $report_file
set report [open $report_file a]

# Paths across a partition boundary
# A search through every partition port takes hours once slack is badly
# negative, so we read pin slacks instead. Every path through a load beyond a
# port comes from the net's one driver on the near side, so it crosses there.
if {$design eq "rse_top"} {
  note ""
  note "Worst paths across a partition boundary (ps)"
  set crossing {max {} min {}}
  foreach {instance module} $instances {
    # Worst slack by check and by the port's direction (into the partition,
    # or out of it)
    set worst {max,input {} min,input {} max,output {} min,output {}}
    foreach port_pin [get_pins $instance/*] {
      set direction [get_property $port_pin direction]
      foreach pin [sta::net_connected_pins_sorted [get_nets -of_objects $port_pin]] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        set inside [string match $instance/* [get_full_name $pin]]
        set far [expr {$direction eq "input" ? $inside : !$inside}]
        set load [expr {[get_property $pin direction] eq "input"
                        || ([get_property $pin is_port] && [get_property $pin direction] eq "output")}]
        if {!$far || !$load || [get_property $pin clocks] ne ""} {
          continue
        }
        foreach delay {max min} {
          set slack [get_property $pin slack_$delay]
          if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict lappend crossing $delay [list $slack $pin]
            if {[dict get $worst $delay,$direction] eq "" || $slack < [dict get $worst $delay,$direction]} {
              dict set worst $delay,$direction $slack
            }
          }
        }
      }
    }
    foreach direction {input output} {
      set figures [lmap delay {max min} {
        expr {[dict get $worst $delay,$direction] eq "" ? "none" : [format %.1f [dict get $worst $delay,$direction]]}
      }]
      note [format "  %-10s %-7s setup %9s  hold %9s" $instance [dict get {input in output out} $direction] {*}$figures]
    }
  }

  foreach delay {max min} {
    set label [dict get {max setup min hold} $delay]
    set ranked [lsort -real -index 0 [dict get $crossing $delay]]
    if {[llength $ranked] == 0} {
      fail "no $label path crosses a partition boundary"
      continue
    }
    puts $report "FIGURE crossing_${label}_wns_ps [format %.1f [lindex $ranked 0 0]]"
    note "  $label"
    set shown {}
    foreach entry [lrange $ranked 0 199] {
      set pin [lindex $entry 1]
      set path_end [lindex [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path_end eq ""} {
        continue
      }
      set start [get_full_name [[[$path_end path] start_path] pin]]
      set end [get_full_name [[$path_end vertex] pin]]
      if {"$start $end" in $shown} {
        continue
      }
      lappend shown "$start $end"
      note [format "    %9s  %s -> %s (via %s)" [ps [$path_end slack]] $start $end [get_full_name $pin]]
      if {[llength $shown] == 10} {
        break
      }
    }
    set worst_pin($label) [lindex $ranked 0 1]
  }
  close $report
  foreach {label delay} {setup max hold min} {
    if {[info exists worst_pin($label)]} {
      report_checks -through $worst_pin($label) -path_delay $delay -format full_clock_expanded >> $report_file
    }
  }
  set report [open $report_file a]
}

# SRAM margin in functional mode at the slow corner
# Every path into an SRAM pin and out of an SRAM output keeps the margin on
# top of the setup uncertainty that the SDC already takes off.
if {$mode eq "func" && $corner eq "slow"} {
  note ""
  note "SRAM setup slack, margin $sram_margin ps beyond uncertainty (ps)"
  note [format "  %-52s %-16s %9s %9s" macro master input output]
  set sram_worst {}
  foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
    set worst [dict create input {} output {}]
    set constant 0
    foreach pin [get_pins -of_objects [get_cells $sram]] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set direction [get_property $pin direction]
      # An untimed pin reads as an empty or infinite slack. Only a tied pin
      # may be untimed.
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr constant
        } else {
          fail "[get_full_name $pin] is not timed"
        }
        continue
      }
      set slack [format %.1f $slack]
      set side [expr {$direction eq "output" ? "output" : "input"}]
      if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
    set master [get_property [get_cells $sram] ref_name]
    note [format "  %-52s %-16s %9s %9s" $sram $master [dict get $worst input] [dict get $worst output]]
    foreach side {input output} {
      set slack [dict get $worst $side]
      if {$slack eq ""} {
        fail "$sram has no timed $side pin"
      } elseif {$slack < $sram_margin} {
        fail "$sram $side slack $slack ps, under $sram_margin"
      }
      if {$slack ne "" && ($sram_worst eq "" || $slack < $sram_worst)} {
        set sram_worst $slack
      }
    }
    if {$constant > 0} {
      note "    $constant tied pins"
    }
  }
  puts $report "FIGURE sram_slack_ps $sram_worst"
} else {
  note ""
  note "SRAM margin: judged in func mode at the slow corner only"
}

# Partition port budgets
source scripts/flat_budgets.tcl

# Pins for the top's last hold round
if {[info exists ::env(FLAT_HOLD_PINS)]} {
  source scripts/flat_hold_pins.tcl
}

# Verdict
note ""
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {$estimate} {
  set verdict "$verdict (ESTIMATE)"
}
note "flat_timing $design $mode $corner: $verdict"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
