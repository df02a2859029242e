# Abstract of a placed partition for the top: LEF and one corner's Liberty

source flow/setup.tcl

# Trial clock tree, not saved
# The top, timed with ideal clocks, takes the view's largest clock insertion
# off every arc. Before the tree is built the gated clock nets are unbuffered
# and their insertion runs far above the rest, so the view is written over a
# clock tree that is built in this session only.
set corner [lindex $corners 0]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUTPUT)

# The LEF is written once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(OUTPUT)]/$level.lef
}
