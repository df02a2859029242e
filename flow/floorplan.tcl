# Outline, macros, pins, rows and taps

source flow/setup.tcl

set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Track positions of a layer between two coordinates along an edge, every
# step-th track, leaving out those inside the grid's own straps.
proc edge_tracks {layer_name from to step {blocked {}}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set tracks {}
  set count 0
  foreach coord $coords {
    set value [expr {double($coord) / $dbu}]
    if {$value < $from || $value > $to} {
      continue
    }
    set free 1
    foreach interval $blocked {
      if {$value >= [lindex $interval 0] && $value <= [lindex $interval 1]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    if {$count % $step == 0} {
      lappend tracks $value
    }
    incr count
  }
  return $tracks
}

# Positions for a number of pins, taken from the middle of a track list,
# or spread evenly over it with spread set.
proc pick_tracks {tracks count {spread 0}} {
  set available [llength $tracks]
  if {$count > $available} {
    error "$count pins do not fit on $available tracks"
  }
  if {$spread} {
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
      lappend picked [lindex $tracks [expr {int(($i + 0.5) * $available / $count)}]]
    }
    return $picked
  }
  set first [expr {($available - $count) / 2}]
  return [lrange $tracks $first [expr {$first + $count - 1}]]
}

# Pins in the order given, one on each position, at the named edge
proc place_edge_pins {names edge layer_name positions} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
  set width [expr {double($width) / $dbu}]
  set length 0.240
  foreach name $names position $positions {
    switch $edge {
      west  {set location [list 0 $position]}
      east  {set location [list [expr {[$die xMax] / double($dbu)}] $position]}
      south {set location [list $position 0]}
      north {set location [list $position [expr {[$die yMax] / double($dbu)}]]}
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

# Bits of the named ports, in port order and bit order. A netlist with split
# ports names them with escaped brackets, which are matched as plain ones.
proc port_bits {args} {
  set names {}
  foreach pattern $args {
    set expression [format {^%s(?:\[(\d+)\])?$} $pattern]
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regexp $expression [string map {\\ {}} $name] -> bit]} {
        if {$bit eq ""} {
          set bit 0
        }
        lappend matched [list $bit $name]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Macros of one master whose instance name matches a pattern
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Area as synthesized, with the scan flops that replace every plain flop
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN} $name SDFH scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]

# Every partition is as tall as the strip's row, 445 rows. Its width follows
# from the cell area, the growth through repair and the utilization target.
set partition_height [expr {445 * $row_height}]
set repair_growth 1.08
# The core stands one row and ten sites inside the outline, so that the outer
# rails and their vias stay inside it.
set core_inset_x [expr {10 * $site_width}]
set core_inset_y $row_height
set macro_halo_x 3.0
set macro_halo_y 1.0

if {$level eq "rse_lane"} {
  set utilization 0.54
  set table_width 33.250
  set table_height 46.800
  set result_width 14.630
  set result_height 6.000

  # The lane is used both as placed and mirrored about its vertical axis, so
  # its width is a whole number of sites that also keeps the M5 tracks
  # symmetric: 4 sites more than a multiple of 8.
  set area [expr {($cell_area * $repair_growth + $macro_area) / $utilization}]
  set sites [expr {int(ceil($area / ($partition_height - 2 * $core_inset_y) / $site_width)) + 20}]
  set sites [expr {$sites + (4 - $sites % 8 + 8) % 8}]
  set width [expr {$sites * $site_width}]
  set height $partition_height
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$width - $core_inset_x}] [expr {$height - $core_inset_y}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Table SRAMs stacked on the far edge, result SRAMs above them, all with
  # their pins towards the logic in the west.
  set x_table [snap_down [expr {$width - $core_inset_x - $table_width}] $site_width]
  set x_result [snap_down [expr {$width - $core_inset_x - $result_width}] $site_width]
  # Stacked SRAMs stand ten M4 tracks apart. Abutted, the wire from each
  # macro's lowest pin broke M4 spacing to the obstruction of the macro below.
  set stack_gap 0.480
  set y [snap_up $core_inset_y 0.048]
  foreach pattern {u_table0 u_table1} {
    place_sram [find_macros fakeram7_64x256 $pattern] $x_table $y R0
    set y [expr {$y + $table_height + $stack_gap}]
  }
  foreach pattern {u_result0 u_result1} {
    place_sram [find_macros fakeram7_64x28 $pattern] $x_result $y R0
    set y [expr {$y + $result_height + $stack_gap}]
  }
  set logic_east [expr {$x_table - $macro_halo_x}]

  # Capture-facing edge: the lane's own words on M4, the words for the outer
  # lane on M6 at the same heights as their outputs on the far edge.
  set own [port_bits tw_word bc_word]
  set thru_in [port_bits tw_thru_in bc_thru_in]
  set thru_out [port_bits tw_thru_out bc_thru_out]
  place_edge_pins $own west M4 [pick_tracks [edge_tracks M4 1 [expr {$height - 1}] 2] [llength $own]]
  set thru_tracks [pick_tracks [edge_tracks M6 1 [expr {$height - 1}] 2 [strap_bands $grid_m6 $height $core_inset_y]] [llength $thru_in]]
  place_edge_pins $thru_in west M6 $thru_tracks
  place_edge_pins $thru_out east M6 $thru_tracks

  # North: final costs, result reads and the clock. South: test, MBIST,
  # weights and reset.
  set north [port_bits clk lr_valid lr_parity lr_cost lr_resid rr_valid rr_parity rr_addr rr_data]
  set south [port_bits rst_n test_mode scan_en scan_in scan_out mbist_en mbist_start mbist_done mbist_pass mbist_sel mbist_result cfg_weight_row cfg_weight_col]
  set tracks [edge_tracks M5 1 [expr {$logic_east - 1}] 1 [strap_bands $grid_m5 $width $core_inset_x]]
  place_edge_pins $north north M5 [pick_tracks $tracks [llength $north] 1]
  place_edge_pins $south south M5 [pick_tracks $tracks [llength $south] 1]
}

if {$level eq "rse_capture"} {
  set utilization 0.52
  set sram_width 16.720
  set sram_height 42.000
  set end_gap 3.0

  # Eight columns of two SRAMs (set A south, set B north). Pairs of columns
  # face each other across a logic column, and the middle band between the
  # rows holds the input registers, run tables and sequencer.
  set area [expr {($cell_area * $repair_growth + $macro_area) / $utilization}]
  set width [snap_up [expr {$area / ($partition_height - 2 * $core_inset_y) + 2 * $core_inset_x}] $site_width]
  set height $partition_height
  set column [expr {($width - 2 * $core_inset_x - 2 * $end_gap - 8 * $sram_width) / 4}]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$width - $core_inset_x}] [expr {$height - $core_inset_y}]]
  source $platform_dir/openRoad/make_tracks.tcl
  puts [format "Floorplan: capture logic columns %.2f um" $column]

  set y_south [snap_up $core_inset_y 0.048]
  # The north row is mirrored in y, which moves its M4 pins half a track
  # (24 nm) off the M4 grid that the south row's pins sit on. The row stands
  # 24 nm off the 48 nm grid to put them back on track, since off-track pins
  # left the router without a way out of some of them (DRT-0255).
  set y_north [expr {[snap_down [expr {$height - $core_inset_y - $sram_height - 0.024}] 0.048] + 0.024}]
  set logic_columns {}
  set x [expr {$core_inset_x + $end_gap}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set x_west [snap_up $x $site_width]
    set x_east [snap_up [expr {$x_west + $sram_width + $column}] $site_width]
    set x [expr {$x_east + $sram_width}]
    set slot_west [expr {2 * $pair}]
    set slot_east [expr {2 * $pair + 1}]
    place_sram [find_macros fakeram_256x64 "u_sram_a${slot_west}\\M"] $x_west $y_south MY
    place_sram [find_macros fakeram_256x64 "u_sram_b${slot_west}\\M"] $x_west $y_north R180
    place_sram [find_macros fakeram_256x64 "u_sram_a${slot_east}\\M"] $x_east $y_south R0
    place_sram [find_macros fakeram_256x64 "u_sram_b${slot_east}\\M"] $x_east $y_north MX
    lappend logic_columns [list [expr {$x_west + $sram_width}] $x_east]
  }
  set band_low [expr {$y_south + $sram_height}]
  set band_high $y_north

  # Broadcast words leave at both ends of the band, on M4 and M6 in turn
  set band_tracks_m4 [edge_tracks M4 $band_low $band_high 2]
  set band_tracks_m6 [edge_tracks M6 $band_low $band_high 2 [strap_bands $grid_m6 $height $core_inset_y]]
  # Bits go to the two layers in proportion to their free tracks, keeping
  # neighbouring bits together.
  set share [expr {double([llength $band_tracks_m4]) / ([llength $band_tracks_m4] + [llength $band_tracks_m6])}]
  foreach {edge port} {west bcw_word east bce_word} {
    set on_m4 {}
    set on_m6 {}
    set index 0
    foreach bit [port_bits $port] {
      if {int(($index + 1) * $share) > int($index * $share)} {
        lappend on_m4 $bit
      } else {
        lappend on_m6 $bit
      }
      incr index
    }
    place_edge_pins $on_m4 $edge M4 [pick_tracks $band_tracks_m4 [llength $on_m4]]
    place_edge_pins $on_m6 $edge M6 [pick_tracks $band_tracks_m6 [llength $on_m6]]
  }

  # Fail link, test and MBIST on the south edge, the scheduler handshake and
  # the clock on the north edge, all over the logic columns.
  set column_tracks {}
  foreach interval $logic_columns {
    lappend column_tracks {*}[edge_tracks M5 [lindex $interval 0] [lindex $interval 1] 1 [strap_bands $grid_m5 $width $core_inset_x]]
  }
  set south [port_bits fail_valid fail_ready fail_last fail_data rst_n test_mode scan_en scan_in scan_out mbist_en mbist_start mbist_done mbist_pass mbist_sel mbist_result]
  set north [port_bits clk sched_start cap_ready cap_mask cap_err link_hold]
  place_edge_pins $south south M5 [pick_tracks $column_tracks [llength $south] 1]
  set middle_tracks {}
  foreach interval [lrange $logic_columns 1 2] {
    lappend middle_tracks {*}[edge_tracks M5 [lindex $interval 0] [lindex $interval 1] 1 [strap_bands $grid_m5 $width $core_inset_x]]
  }
  place_edge_pins $north north M5 [pick_tracks $middle_tracks [llength $north] 1]
}

if {$level eq "rse_top"} {
  set utilization 0.0
  set macro_halo_x 1.0
  set macro_halo_y 1.0

  # Partitions in one row, west to east: lane 0, lane 1, capture, lane 2,
  # lane 3. The west lanes are mirrored so that every lane faces the capture.
  set row {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "rse_lane" && [regexp {lane\D*(\d)} [$inst getName] -> index]} {
      dict set row lane$index $inst
    }
    if {$master_name eq "rse_capture"} {
      dict set row capture $inst
    }
  }
  set order {lane0 MY lane1 MY capture R0 lane2 R0 lane3 R0}

  # Channels of at most 12 um. Partition corners sit on multiples of 0.432 um
  # in x (sites and M5 tracks) and of 0.192 um in y (M4 and M6 tracks), so
  # that the partitions' pins land on the top's tracks, mirrored or not.
  set channel 12.0
  set y_partition [expr {60 * 0.192}]
  set corners_x {}
  set x 0.0
  foreach {key orient} $order {
    set master [[dict get $row $key] getMaster]
    set x_partition [snap_down [expr {$x + $channel}] 0.432]
    dict set corners_x $key $x_partition
    set x [expr {$x_partition + double([$master getWidth]) / $dbu}]
    set partition_height [expr {double([$master getHeight]) / $dbu}]
  }
  set width [snap_down [expr {$x + $channel}] $site_width]
  set height [snap_down [expr {$y_partition + $partition_height + $channel}] $row_height]
  # The M7 straps drop via stacks onto the outer rails, whose M5 pads stood
  # 3 nm from the fail link's pins with the core one row in. Two rows keep
  # them 0.27 um apart.
  set core_inset_y [expr {2 * $row_height}]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $core_inset_x $core_inset_y [expr {$width - $core_inset_x}] [expr {$height - $core_inset_y}]]
  source $platform_dir/openRoad/make_tracks.tcl
  puts [format "Floorplan: strip %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]

  foreach {key orient} $order {
    place_macro -macro_name [[dict get $row $key] getName] \
      -location [list [dict get $corners_x $key] $y_partition] -orientation $orient -exact
  }

  # Fail link straight south of the capture's own fail pins, on M5
  set capture [dict get $row capture]
  set x_capture [dict get $corners_x capture]
  set fail_pins [port_bits fail_valid fail_ready fail_last fail_data]
  set positions {}
  foreach name $fail_pins {
    set mterm [[$capture getMaster] findMTerm $name]
    set box [$mterm getBBox]
    lappend positions [expr {$x_capture + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  place_edge_pins $fail_pins south M5 $positions

  # Candidate and result links north, over the capture's span, off the straps
  set capture_end [expr {$x_capture + double([[$capture getMaster] getWidth]) / $dbu}]
  set north [port_bits cand_valid cand_ready cand_last cand_data res_valid res_ready res_last res_data]
  set tracks [edge_tracks M5 $x_capture $capture_end 1 [strap_bands $grid_m7 $width $core_inset_x]]
  place_edge_pins $north north M5 [pick_tracks $tracks [llength $north] 1]

  # Clock, resets and AXI on the west edge, scan on the east edge
  set west [port_bits clk rst_n s_axi_aresetn s_axi_aclk s_axi_awvalid s_axi_awready s_axi_awaddr \
    s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp \
    s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp]
  set east [port_bits scan_clk test_mode scan_en scan_in scan_out]
  set tracks [edge_tracks M4 [expr {$y_partition + 1}] [expr {$y_partition + $partition_height - 1}] 2]
  place_edge_pins $west west M4 [pick_tracks $tracks [llength $west]]
  place_edge_pins $east east M4 [pick_tracks $tracks [llength $east]]
}

# Every macro must lie inside the core and on the site grid. place_macro
# already refuses one that overlaps another.
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $site_dbu != 0} {
    error "[$inst getName] is off the site grid"
  }
}

# Keep-outs: a hard blockage around every macro, which the placer honours
# before legalization too, and rows cut around the same area
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x_low [expr {max([$core xMin], [$box xMin] - round($macro_halo_x * $dbu)) / double($dbu)}]
    set y_low [expr {max([$core yMin], [$box yMin] - round($macro_halo_y * $dbu)) / double($dbu)}]
    set x_high [expr {min([$core xMax], [$box xMax] + round($macro_halo_x * $dbu)) / double($dbu)}]
    set y_high [expr {min([$core yMax], [$box yMax] + round($macro_halo_y * $dbu)) / double($dbu)}]
    create_blockage -region [list $x_low $y_low $x_high $y_high]
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

if {$level eq "rse_top"} {
  # Clock wrapper at the middle of the north channel
  # clk enters at the west edge and scan_clk at the east edge, so both reach
  # the tree's root over the same distance. The cells are held there through
  # global placement and legalized with the rest.
  set site_dbu [expr {round($site_width * $dbu)}]
  set row_dbu [expr {round($row_height * $dbu)}]
  set capture_box [[dict get $row capture] getBBox]
  set y_clock [expr {(([$capture_box yMax] + [[$block getDieArea] yMax]) / 2 / $row_dbu) * $row_dbu}]
  set wrapper {}
  set wrapper_width 0
  # The stop flop sits with them: its path into the divider flop, whose clock
  # is tapped some 600 ps ahead of the core registers, missed setup by 200 ps
  # from the west end.
  foreach inst [$block getInsts] {
    if {[string match u_clock.* [$inst getName]] || [$inst getName] eq "divider_stopped_reg"} {
      lappend wrapper $inst
      incr wrapper_width [[$inst getMaster] getWidth]
    }
  }
  set x_clock [expr {(([[$block getDieArea] xMax] - $wrapper_width) / 2 / $site_dbu) * $site_dbu}]
  foreach site_row [$block getRows] {
    if {[lindex [$site_row getOrigin] 1] == $y_clock} {
      set clock_orient [$site_row getOrient]
    }
  }
  foreach inst $wrapper {
    $inst setOrient $clock_orient
    $inst setLocation $x_clock $y_clock
    $inst setPlacementStatus FIRM
    incr x_clock [[$inst getMaster] getWidth]
  }

  # South channel under the capture
  # The global router gives the top no track over a partition, since it also
  # closes M7 above an obstruction that reaches M6. A net with cells on both
  # sides of the capture then detours through a vertical channel, up to 300 um
  # more. We keep the channel under the capture for the fail link's port
  # buffers and the repeaters of the wiring along it, in a band at the die
  # edge, so the placer cannot split the loader and the stations across it.
  # The taps inside the keep-out go too, because the legalizer counts a cell
  # under a blockage as off its row.
  set band [expr {12 * $row_height}]
  set x_low [$capture_box xMin]
  set x_high [$capture_box xMax]
  set y_low [expr {round(($core_inset_y + $band) * $dbu)}]
  set y_high [$capture_box yMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMax] > $x_low && [$box xMin] < $x_high
        && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbInst_destroy $inst
    }
  }
  create_blockage -region [list [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
    [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}]]
}

# Planned figures
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / double($dbu) / $dbu}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "outline_um %.3f %.3f" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
if {$level ne "rse_top"} {
  puts $report [format "planned_utilization_pct %.1f" [expr {100.0 * ($cell_area * $repair_growth + $macro_area) / $core_area}]]
}
puts $report [format "macro_halo_um %.2f %.2f" $macro_halo_x $macro_halo_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $report

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} [file normalize $report_dir/floorplan.png]
write_db $::env(OUTPUT)
