# Global routing of ddr5_einj
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $layout_thread_count
set ::clock_tree_built 1
load_stage $build_dir/4_cts_shift.odb
set_propagated_clock [all_clocks]
set progress [open $build_dir/progress.txt a]
puts $progress "\n5_1_grt [clock format [clock seconds] -format %H:%M:%S]"

proc report_value {command} {
    sta::redirect_string_begin
    {*}$command
    return [lindex [sta::redirect_string_end] end]
}

proc log_figures {stage} {
    global progress
    set line [format "%s: setup wns %s ps tns %s ps, hold wns %s ps" $stage \
        [report_value {report_wns -max}] [report_value {report_tns -max}] [report_value {report_wns -min}]]
    puts $line
    puts $progress $line
    flush $progress
}

# scan_en and scan_mode are held at 0 in the functional constraints, so
# placement's repair skips them. scan_en reaches every scan flop, one net of
# 12,000 pins that global routing can't resolve, and scan_mode drives the
# scan port gates at 900 ps of slew. Both are repaired with their case
# analysis lifted.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls
detailed_placement
check_placement -verbose

# Capacity by layer. The router stops on any overflow that it can't
# resolve, so a route that completes has none.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
log_figures "global route"

# Repair on global-route wires, then legalize and reroute what moved.
# The slew margin covers the step from global-route to extracted wires,
# which left 12 pins over the 320 ps limit at SS in run r06.
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt
check_placement -verbose

# Reports
estimate_parasitics -global_routing
set report $build_dir/5_1_grt.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set groups [clock_groups {ss ff}]
puts [format_clock_groups $groups]
puts $progress "clock groups on global-route wires (ps):\n[format_clock_groups $groups]"
log_figures "5_1_grt"
close $progress

write_stage $build_dir/5_1_grt.odb
