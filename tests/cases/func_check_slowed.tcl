# Functional fault for flow/func_check.tcl: four BUFx2 in front of the
# worst functional setup endpoint, as a hold repair that took a critical
# path would leave it
# SOURCE_ODB (default build/ddr5_einj/4_cts_shift.odb) is read, BAD_ODB written
if {![info exists ::env(SDC_FILE)]} {
    set ::env(SDC_FILE) constraints/ddr5_einj_func.sdc
}
source flow/load.tcl
source flow/settings_layout.tcl

set source [expr {[info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "$build_dir/4_cts_shift.odb"}]
read_libraries
read_db $source
set ::clock_tree_built 1
setup_parasitics
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set endpoint [sta::sta_to_db_pin [$worst pin]]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [[$endpoint getInst] getLocation] x y
set tail [$endpoint getNet]
$endpoint disconnect
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block $master slowed_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block slowed_net_$index]
    [$cell findITerm A] connect $tail
    [$cell findITerm Y] connect $net
    set tail $net
}
$endpoint connect $tail
puts "func_check_slowed: four buffers in front of [get_full_name [$worst pin]]"

write_db $::env(BAD_ODB)
