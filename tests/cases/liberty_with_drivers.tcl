# Timing model fault for scripts/view_check.tcl: the SS model written from the
# functional SDC, whose port drivers the model writer counts into every arc
# BAD_LIB is written from the final database and its extracted parasitics
source flow/load.tcl
set corner_libs [dict filter $view_corner_libs key ss]
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/${design}_func.sdc
read_libraries
read_db $build_dir/6_final.odb
read_spef $build_dir/views/$design.spef
setup_design
write_timing_model -library_name ${design}_ss -cell_name $design $::env(BAD_LIB)
