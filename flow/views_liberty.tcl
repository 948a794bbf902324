# Timing model of ddr5_einj for chip integration, one corner a session
source flow/load.tcl
set corner $::env(VIEW_CORNER)
if {![dict exists $view_corner_libs $corner]} {
    utl::error FLW 40 "no corner $corner among [dict keys $view_corner_libs]"
}

# Only this corner is loaded. With both, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the chip level.
set corner_libs [dict filter $view_corner_libs key $corner]
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/${design}_views.sdc
read_libraries
read_db $build_dir/6_final.odb
set views_dir $build_dir/views
read_spef $views_dir/$design.spef
setup_design

set lib_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file.tmp
set model [open $lib_file w]
puts $model "/* Timing model of $design at $corner, written by flow/views_liberty.tcl from the final database */"
set written [open $lib_file.tmp]
fcopy $written $model
close $written
close $model
file delete $lib_file.tmp
