# Constraints of ddr5_einj for chip integration, one mode a session
source flow/load.tcl
set ::clock_tree_built 1
read_libraries
read_db $build_dir/6_final.odb
set views_dir $build_dir/views

# The SDC is read after the extracted parasitics, as sign-off reads it, so
# that every port budget takes the same reference register
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $views_dir/$design.spef
}
setup_design
write_sdc -no_timestamp $views_dir/[file tail $::env(SDC_FILE)]
