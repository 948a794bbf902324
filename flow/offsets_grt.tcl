# Scheduled offsets of ddr5_einj on global-route wires
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $layout_thread_count
set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set progress [open $build_dir/progress.txt a]
puts $progress "\n5_1_grt_offsets [clock format [clock seconds] -format %H:%M:%S]"
estimate_parasitics -global_routing

# The SRAM copies drive long wires from the hub, which the tree stage times
# on its clock-wire estimate. On global-route wires the macros came 114 ps
# ahead of the nominal mean at SS in run r13, against 70 planned, so each
# copy that is early by more than half a pad gets pads behind it here.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set registers [branch_registers $net]
    set masters [lsort -unique [lmap iterm $registers {[[$iterm getInst] getMaster] getName}]]
    if {$masters eq $sram_master} {
        lappend sram_gates $inst
    }
}

# Each round routes its pads before the next one measures, because a net
# that lost its global route times as if it had no wire
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    set groups [clock_groups ss]
    set target [expr {[lindex [dict get $groups nominal ss] 1] + $sram_offset_ps}]
    update_arrivals
    set pads {}
    foreach gate $sram_gates {
        set pins [branch_registers [[$gate findITerm GCLK] getNet]]
        set miss [expr {[pins_mean_latency $pins dfi_clk ss] - $target}]
        set count [expr {int(round(-$miss / $delay_step_ps))}]
        dict set pads $gate $count
        set line [format "offsets: round %d, %s %.1f ps from %.1f ps, %d pads" $round [$gate getName] $miss $target $count]
        puts $line
        puts $progress $line
    }
    if {[tcl::mathfunc::max {*}[dict values $pads]] <= 0} {
        break
    }
    global_route -start_incremental
    dict for {gate count} $pads {
        if {$count > 0} {
            delay_output [$gate findITerm GCLK] $count sram_route_delay
        }
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_offsets.rpt
}

# The macros' clocks moved, so setup and hold are repaired again on the
# same wires, as in the global-route stage. The resizer stops on the
# parasitics that an incremental route leaves (EST-0104), so the whole
# block is routed again first.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/5_1_congestion_offsets.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_offsets_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
set groups [clock_groups {ss ff}]
puts [format_clock_groups $groups]
puts $progress "clock groups after the offsets on global-route wires (ps):\n[format_clock_groups $groups]"
close $progress

write_stage $build_dir/5_1_grt_offsets.odb
