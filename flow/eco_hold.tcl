# The top's last hold round on the routed database, after the swap and clock
# rounds
#
# The last ECO (flow/eco_top.tcl) stops at its cap of 1% hold buffers, and
# the swap round (flow/eco_swap.tcl) mends what a slower flavor can. Top-20's
# sign-off still missed hold at FF on 36 endpoints, by up to 3.9 ps: 30 on
# paths that the capture launches, which the swap round now mends through
# the buffer before the capture's clock pin, and six whose cells the swap
# round had all tried (three scan paths, each a flip-flop's output wired to
# the next one's SI pin; a lock-up latch into axi_in_reset_reg/SI;
# u_lane0's mbist_result[3] into u_ctrl; lane_weight_col[30] into u_lane3).
# Each endpoint still within a small margin of its hold limit at the fast
# corner gets one RVT buffer in front of its pin, where its setup slack
# allows one (below). Only the new nets and the nets they split are drawn
# again.
#
# The fast corner is loaded alone, as sign-off reads it: with both corners
# loaded the timer gives the divided AXI clocks the slow corner's latency up
# to the divider (see flow/eco.tcl), and the swap round, which leaves their
# paths out, kept a lock-up latch's path into axi_in_reset_reg/SI 2.6 ps
# short. Setup at the slow corner is not in this session, so an endpoint
# gets a buffer only with 600 ps of setup slack at the fast corner: where a
# path takes twice as long at the slow corner as at the fast one, as ASAP7's
# cells do, that leaves about 200 ps at the slow corner, and a buffer takes
# about 40. The wires are the last ECO's, so its extracted parasitics serve
# for every net that this round does not touch.
#
# The sign-off reads each partition through its timing view, but flat
# timing across both levels, on the partitions' final netlists and their
# own parasitics, is what the engine must meet. On top-21 the two differed
# by up to 13 ps at FF on the capture's outputs (views +1.0 ps, flat
# -12.0 ps). So this round also takes the flat sessions' list of top-side
# pins under the flat target (scripts/flat_timing.py --hold-pins): the
# nearest load on the top's side of each missing endpoint, which is the
# endpoint itself or the input pin of the partition that captures. Each
# such pin gets as many buffers as its flat miss needs, at the smallest
# delay that one buffer gives there, where its flat setup slack at SS
# leaves room for them.
#
# With nothing to mend, the database passes through.

source flow/setup.tcl
source flow/eco_common.tcl
source flow/eco_lock.tcl

if {$level ne "rse_top" || $corners ne "fast"} {
  error "flow/eco_hold.tcl runs at the top with the fast corner alone"
}
set spef_file $build_dir/eco_clock.spef
if {![file exists $spef_file]} {
  error "the clock round's parasitics $spef_file are missing"
}
read_spef -corner fast $spef_file
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
set fast_corner fast

# The margin stands for the wires that detailed routing moves around the new
# nets; top-20's swap round and sign-off agreed to 0.1 ps on hold.
set hold_margin 0.5
set setup_floor 600.0
set buffer_master_name BUFx2_ASAP7_75t_R

proc worst_slack {corner min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $min_max path at the $corner corner"
  }
  return [get_property $path slack]
}
proc endpoint_slack {pin corner min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    return INF
  }
  return [get_property $path slack]
}
puts [format "ECO hold: worst setup %.1f ps, hold %.1f ps at the fast corner before" [worst_slack fast max] [worst_slack fast min]]
write_timing_summary $report_dir/eco_hold_before.rpt

# Endpoints within the margin at the fast corner, each once with its worst
# slack (top-20's first trial of this round listed each endpoint twice and
# chained two buffers in front of it)
set endpoints [dict create]
foreach path [find_timing_paths -path_delay min -scenes $fast_corner -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
  set name [get_full_name [get_property $path endpoint]]
  if {![dict exists $endpoints $name]} {
    dict set endpoints $name [get_property $path slack]
  }
}
puts "ECO hold: [dict size $endpoints] endpoints under $hold_margin ps of hold slack at the fast corner"

set buffer_master [[ord::get_db] findMaster $buffer_master_name]
set dbu [$block getDbUnitsPerMicron]
set before [cell_states $block]

# Endpoints that take a buffer
set chosen [dict create]
dict for {name slack} $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "ECO hold: $name is a port; left"
    continue
  }
  set setup_slack [endpoint_slack $pin $fast_corner max]
  if {$setup_slack ne "INF" && $setup_slack < $setup_floor} {
    puts [format "ECO hold: %s (hold %.1f ps) has %.1f ps of setup slack at the fast corner; left" $name $slack $setup_slack]
    continue
  }
  dict set chosen $name [list 1 [format "hold %.1f ps, setup %s ps at the fast corner" $slack \
    [expr {$setup_slack eq "INF" ? "unconstrained" : [format %.1f $setup_slack]}]]]
}

# Flat misses
# One BUFx2 at FF gives 10.4 ps into a flip-flop's D pin with an ideal input
# slew, so we count 8 ps a buffer, which errs towards one buffer too many.
# At SS a buffer and its wire take about 40 ps of setup slack, and we keep
# 30 ps beyond that, since sign-off reads setup through the partitions'
# views, which can differ from flat timing by more than a few ps. The flat target is the list's own (2 ps): the routes of
# the new nets and of their neighbours move the flat slack by about 1 ps.
set flat_list $build_dir/flat_hold_pins.tsv
set channel [open $flat_list]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
if {[lindex $lines end] ne "# end" || ![regexp {target ([0-9.]+) ps at FF} [lindex $lines 0] -> flat_target]} {
  error "$flat_list is incomplete"
}
set flat_delay 8.0
set flat_setup_cost 40.0
set flat_setup_reserve 30.0
set flat_pins 0
set flat_buffers 0
set flat_left 0
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name hold setup endpoint
  if {![string is double -strict $hold] || ![string is double -strict $setup] && $setup ne "inf"} {
    error "unread line in $flat_list: $line"
  }
  if {[get_pins -quiet $name] eq ""} {
    error "flat hold pin $name is not in the database"
  }
  set count [expr {int(ceil(($flat_target - $hold) / $flat_delay))}]
  if {$setup ne "inf"} {
    set room [expr {int(floor(($setup - $flat_setup_reserve) / $flat_setup_cost))}]
    if {$room < $count} {
      puts [format "ECO hold: %s (flat hold %.1f ps) has room at SS for %d of %d buffers" $name $hold [expr {max($room, 0)}] $count]
      set count [expr {max($room, 0)}]
    }
  }
  if {$count == 0} {
    incr flat_left
    continue
  }
  if {[dict exists $chosen $name] && [lindex [dict get $chosen $name] 0] >= $count} {
    continue
  }
  dict set chosen $name [list $count [format "flat hold %.1f ps, setup %s ps at SS, worst at %s" $hold $setup $endpoint]]
  incr flat_pins
}
puts "ECO hold: $flat_pins pins from the flat list, $flat_left left without setup room"

set touched [dict create]
set added 0
if {[dict size $chosen] > 0} {
  # Only the new buffers move: every other placed cell is locked around the
  # legalization. The incremental global routing starts before the first
  # new net, so that it routes the new nets too: top-21's first run of this
  # round started it after the buffers were in, and sign-off found each of
  # their 35 output nets without a wire.
  set locked_here [lock_placed_cells $block]
  global_route -start_incremental
  dict for {name entry} $chosen {
    lassign $entry count reason
    for {set step 0} {$step < $count} {incr step} {
      # The database keeps a bus bit's brackets escaped
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "$name is not found in the database"
      }
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block $buffer_master holdeco_$added]
      set new_net [odb::dbNet_create $block holdeco_${added}_net]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      # Beside the driving cell, so that the new net takes the old one's way; a
      # partition's pins line its edge, tw_word on every M4 track (top-14 and
      # top-19 kept router markers there). Beside the load where a partition
      # drives the net.
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        lassign [$driver getAvgXY] found x y
      } else {
        lassign [$iterm getAvgXY] found x y
      }
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      dict set touched [$net getName] $net
      dict set touched [$new_net getName] $new_net
      puts "ECO hold: holdeco_$added before $name ([expr {$step + 1}] of $count; $reason)"
      incr added
    }
  }
  detailed_placement
  unlock_cells $block $locked_here
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match holdeco_* $name] || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      error "$name moved in the legalization"
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ECO hold: $added buffers, [dict size $touched] nets drawn again"
  global_connect
}
check_placement -verbose
# The placed database goes to its own routing session (flow/eco_route.tcl),
# which writes the round's routed database, parasitics and reports; with
# nothing to route it passes the database through.
write_db $::env(OUTPUT)
