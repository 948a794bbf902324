# Abstract, netlist and parasitics of ddr5_einj for chip integration
source flow/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# Abstract. Every layer that the block uses becomes one obstruction over
# the block's shapes, because the chip must route nothing across the block.
set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file.tmp
set lef [open $lef_file w]
puts $lef "# Abstract of $design, written by flow/views.tcl from the final database"
set abstract [open $lef_file.tmp]
fcopy $abstract $lef
close $abstract
close $lef
file delete $lef_file.tmp

# Netlist
write_verilog $views_dir/$design.v

# Parasitics. The kit has one set of extraction rules, so one SPEF serves
# both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $views_dir/$design.spef
file delete $spef_file
write_spef $spef_file
if {![file exists $spef_file]} {
    utl::error FLW 41 "no parasitics extracted from $build_dir/6_final.odb"
}
