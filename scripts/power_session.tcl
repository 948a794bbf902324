# Power parts of a routed ddr5_einj netlist at TT
source flow/settings.tcl
foreach vt $vt_list {
    foreach name [dict get $view_corner_libs tt] {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list VT ${vt}VT] $name]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $design

# Clocks propagate through the tree from the start, as in sign-off's power
# run, because a power figure taken once with ideal clocks keeps their zero
# slews (0.98 mW less in the clock buffers of release 1.2)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/${design}_func.sdc"}]
read_spef $::env(POWER_SPEF)
read_vcd -scope TOP/ddr5_einj_tb/dut $::env(POWER_VCD)
source scripts/power_parts.tcl
