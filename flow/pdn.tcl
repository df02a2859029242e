# Power grid

source flow/setup.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "rse_top"} {
  # Partition: rails on M1 and M2, straps on M5 and M6, supply pins on M6
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width [dict get $grid_m5 width] \
    -spacing [dict get $grid_m5 spacing] -pitch [dict get $grid_m5 pitch] \
    -offset [dict get $grid_m5 offset]
  if {$level eq "rse_lane"} {
    add_pdn_stripe -grid core -layer M5 -width [dict get $grid_m5 width] \
      -spacing [dict get $grid_m5 spacing] -pitch [dict get $grid_m5 pitch] \
      -offset [dict get $result_m5 offset] -number_of_straps [dict get $result_m5 count]
  }
  add_pdn_stripe -grid core -layer M6 -width [dict get $grid_m6 width] \
    -spacing [dict get $grid_m6 spacing] -pitch [dict get $grid_m6 pitch] \
    -offset [dict get $grid_m6 offset]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The SRAMs' supply pins are M4 bars across each macro. The M5 straps pass
  # over them, and the macro grid drops vias from the straps to every bar.
  # The grid's halo matches the placement keep-out.
  define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE \
    -halo {3.0 1.0 3.0 1.0}
  add_pdn_connect -grid srams -layers {M4 M5}
} else {
  # Top: rails in the channels joined straight to M7 straps, M8 and M9 above,
  # and the partitions' M6 pins reached through a block grid of M7 straps.
  #
  # The sign-off's drop analysis draws each partition's current from its M6
  # pins at the partition's centre line, where the first grid dropped 5%
  # (top-4). So an M7 pair straddles each partition's centre line, M7 straps
  # over the partitions stand at half the channels' pitch, the M6-to-M7
  # arrays take 28 cuts in place of 6, the M8 pairs lie over the capture's M6
  # pin rows, and an M9 pair straddles the capture's centre line.
  set dbu [$block getDbUnitsPerMicron]
  set capture [$block findInst u_capture]
  set capture_box [$capture getBBox]
  set lowest_pins {}
  foreach net {VSS VDD} {
    set lowest ""
    foreach mpin [[[$capture getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6" && ($lowest eq "" || [$box yMin] < [$lowest yMin])} {
          set lowest $box
        }
      }
    }
    lappend lowest_pins [expr {([$capture_box yMin] + ([$lowest yMin] + [$lowest yMax]) / 2.0) / $dbu}]
  }
  set core_box [$block getCoreArea]
  set m8_width 2.000
  set m8_half_pair [expr {($m8_width + 0.480) / 2.0}]
  set m8_offset [expr {fmod(([lindex $lowest_pins 0] + [lindex $lowest_pins 1]) / 2.0 - $m8_half_pair \
    - [$core_box yMin] / double($dbu), 10.8)}]
  set m9_offset [expr {fmod(([$capture_box xMin] + [$capture_box xMax]) / 2.0 / $dbu - $m8_half_pair \
    - [$core_box xMin] / double($dbu), 10.8)}]
  puts [format "PDN: M8 offset %.3f um, M9 offset %.3f um" $m8_offset $m9_offset]

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M7 -width [dict get $grid_m7 width] \
    -spacing [dict get $grid_m7 spacing] -pitch [dict get $grid_m7 pitch] \
    -offset [dict get $grid_m7 offset]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 0.480 -pitch 10.800 -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $m8_width -spacing 0.480 -pitch 10.800 -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  # The deck's V6 and V8 spacings need a wider cut pitch than pdngen's
  # default, which leaves 34 nm between the cuts of a V6 array.
  #
  # Each rail-to-strap stack takes a single cut column. With the strap's
  # full width of cuts, its pads shut about ten M3 tracks at every rail
  # along each M7 strap, and the channels' vertical routing then ran into them
  # (56 of top-7's 57 router shorts were M3 against a supply stack, most under
  # the strap pair in the channel east of the capture). A channel cell's share
  # of current needs no more than one cut a rail.
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08} -max_columns 1
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Block grids, one for each partition master, whose offset counts from the
  # block's west edge
  set m7_pitch [expr {[dict get $grid_m7 pitch] / 2.0}]
  set m7_half_pair [expr {([dict get $grid_m7 width] + [dict get $grid_m7 spacing]) / 2.0}]
  foreach master $partition_masters {
    set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
      -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid $master -layer M7 -width [dict get $grid_m7 width] \
      -spacing [dict get $grid_m7 spacing] -pitch $m7_pitch \
      -offset [expr {fmod($width / 2.0 - $m7_half_pair, $m7_pitch)}]
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid $master -layers {M7 M8}
  }
}

pdngen

# Every supply pin, the SRAMs' included, must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUTPUT)
