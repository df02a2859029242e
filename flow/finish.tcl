# Fill, final database, netlist and extracted parasitics

# The port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set dbu [$block getDbUnitsPerMicron]
set output_root [file rootname $::env(OUTPUT)]

# Filler cells
# Plain fillers only. The decap cells draw M1 inside the cell, and after
# routing that metal can land beside the router's M1 patches at less than
# the minimum spacing. Every threshold is offered, because the placer fills
# a gap with the implant of the cells beside it.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
if {[llength $fillers] == 0} {
  error "no filler masters in the loaded libraries"
}
# Placement blockages served the placer only. The top's keep-out in the south
# channel under the capture would otherwise leave its rows empty; its taps
# were taken out at the floorplan and are not put back (listed as open).
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose

# Every site of every row must now be covered
set cells_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set covered [$box xMin]
  set spans {}
  if {[dict exists $cells_by_row [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $cells_by_row [$box yMin]]]
  }
  foreach span $spans {
    lassign $span x_low x_high
    if {$x_high <= [$box xMin] || $x_low >= [$box xMax]} {
      continue
    }
    if {$x_low > $covered} {
      lappend gaps [list [$row getName] $covered [expr {($x_low - $covered) / $site_width}]]
    }
    set covered [expr {max($covered, $x_high)}]
  }
  if {$covered < [$box xMax]} {
    lappend gaps [list [$row getName] $covered [expr {([$box xMax] - $covered) / $site_width}]]
  }
}
set empty_sites 0
foreach gap $gaps {
  lassign $gap row_name x_low sites
  if {$empty_sites == 0} {
    puts "First gap: $sites sites in $row_name at x [expr {double($x_low) / $dbu}] um"
  }
  incr empty_sites $sites
}
if {$empty_sites > 0} {
  error "[llength $gaps] gaps of $empty_sites sites in all are left after filler placement"
}

# Final database, DEF and netlist
# These are written ahead of extraction, which drops the router's patches.
# Filler and tap cells have no function and no signal pin, so the netlist
# leaves them out for simulation and equivalence. The placement keeps them.
write_db $::env(OUTPUT)
write_def $output_root.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $output_root.v

# Cell counts
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts filler
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts tap
  } else {
    dict incr counts cell
  }
}

# Parasitics
# The kit's extraction rules hold a single process corner, so both corners
# get the same RC and differ by their Liberty alone. The typical file serves
# the typical timing view.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef ${output_root}_$corner.spef
  if {![file exists ${output_root}_$corner.spef]} {
    error "nothing was extracted, so the input is not routed"
  }
}
foreach corner $corners {
  read_spef -corner $corner ${output_root}_$corner.spef
}
report_parasitic_annotation -report_unannotated > $report_dir/final_annotation.rpt

# Fill and parasitics figures
set summary [open $report_dir/final_summary.rpt w]
foreach key {cell macro tap filler} {
  puts $summary "${key}s [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]"
}
puts $summary "empty_sites $empty_sites"
foreach corner $corners {
  puts $summary [format "spef_%s_bytes %d" $corner [file size ${output_root}_$corner.spef]]
}
close $summary

# Timing on the extracted parasitics
write_timing_summary $report_dir/final_timing.rpt
report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 5 -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 5 -digits 1 > $report_dir/final_hold.rpt

# Layout picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} [file normalize $report_dir/final.png]
