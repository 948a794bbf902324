# Extraction of a routed ddr5_einj database in a session of its own
# EXTRACT_ODB is read and EXTRACT_SPEF written. The extractor reorders the
# wires in memory and drops the router's patches, so a session that goes
# on to route must read the SPEF and never extract itself.
source flow/load.tcl
source flow/settings_layout.tcl
set_thread_count $layout_thread_count
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
