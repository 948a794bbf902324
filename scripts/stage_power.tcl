# Power parts of a pre-route ddr5_einj database at TT
source flow/load.tcl
source flow/settings_layout.tcl
set corner_libs [dict filter $view_corner_libs key tt]
if {![info exists ::env(SDC_FILE)]} {
    set ::env(SDC_FILE) constraints/${design}_func.sdc
}

# The tree is built, so clocks propagate through it from the start: a
# power figure taken once with ideal clocks keeps their zero slews
set ::clock_tree_built 1
load_stage $::env(STAGE_ODB)

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

read_vcd -scope TOP/ddr5_einj_tb/dut $::env(STAGE_VCD)
if {$::env(STAGE_VCD_SOURCE) eq "other"} {
    source scripts/buffer_activity.tcl
}
source scripts/power_parts.tcl
