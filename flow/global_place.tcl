# Global placement and scan stitching of ddr5_einj
source flow/load.tcl
load_stage $build_dir/2_pdn.odb

# Global placement, timing- and routability-driven
global_placement -timing_driven -routability_driven -density $place_density -overflow $gpl_overflow \
    -routability_target_rc_metric $routability_rc_target

# Scan chains are stitched by location once cells have their places
set scan_chain_report $build_dir/scan_chains.txt
source $scan_stitch_script
write_stage $build_dir/3_1_global.odb
