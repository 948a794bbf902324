# Hold repair after the tree, on the database whose scan chains were
# ordered again by clock arrival
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $layout_thread_count
load_stage $build_dir/4_1_restitch.odb
set block [ord::get_db_block]
set progress [open $build_dir/progress.txt a]
puts $progress "\n4_cts [clock format [clock seconds] -format %H:%M:%S]"

# Timing as the tree stage leaves it
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
log_figures "restitched"

source flow/cts_hold.tcl
