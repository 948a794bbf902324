# Detailed routing of ddr5_einj
source flow/load.tcl
source flow/settings_layout.tcl
set_thread_count $layout_thread_count
set ::clock_tree_built 1
load_stage $build_dir/5_1_grt_shift.odb
set block [ord::get_db_block]
set progress [open $build_dir/progress.txt a]
puts $progress "\n5_2_route [clock format [clock seconds] -format %H:%M:%S]"

# Fill goes in ahead of the router, so that it routes around the decap
# cells' M1 shapes instead of leaving spacing errors against them
filler_placement $fill_masters
global_connect
check_placement -verbose

# Routing
set drc_report $build_dir/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $droute_end_iteration -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports nothing
check_antennas -report_file $build_dir/5_2_antennas.rpt

set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
}
puts "route: $violations violations left"
puts $progress "route: $violations violations left after $droute_end_iteration iterations at most"
close $progress

write_stage $build_dir/5_2_route.odb
