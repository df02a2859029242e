# Netlist and parasitics of the top's clock-round database, for flat timing

read_db $::env(INPUT)
set block [ord::get_db_block]
set out_dir [file dirname [file dirname $::env(OUTPUT)]]

# Physical cells have no timing view
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(OUTPUT)

# The kit's extraction rules hold one process corner, so the slow and the
# fast file are the same extraction
file mkdir $out_dir/parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach name {SS FF} {
  write_spef $out_dir/parasitics/$name.spef
  if {![file exists $out_dir/parasitics/$name.spef]} {
    error "nothing was extracted from $::env(INPUT)"
  }
}
