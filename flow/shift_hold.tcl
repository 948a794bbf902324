# Shift-mode hold repair of ddr5_einj, in an openroad session of its own
# HOLD_INPUT and HOLD_OUTPUT are databases, HOLD_PARASITICS is placement or global_routing
source flow/load.tcl
source flow/settings_layout.tcl
set_thread_count $layout_thread_count
set input $::env(HOLD_INPUT)
set output $::env(HOLD_OUTPUT)
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics ni {placement global_routing}} {
    utl::error FLW 50 "HOLD_PARASITICS is $parasitics, not placement or global_routing"
}
set progress [open $build_dir/progress.txt a]
puts $progress "\n[file rootname [file tail $output]] [clock format [clock seconds] -format %H:%M:%S]"

# Sign-off times hold at TT too, and shift mode missed by the most there
# (run r12), so the repair sees all three corners
dict set corner_libs tt [string map {_SS_ _TT_} [dict get $corner_libs ss]]

read_libraries
read_db $input
setup_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -$parasitics

# Shift constraints, after the wires, because the port delays count from
# the mean clock arrival that the SDC measures as it is read.
# An ICGx cell's rising arc from CLK to GCLK has no condition, and OpenSTA
# drops it once scan_en at 1 makes a conditional arc beside it true. That
# left 9,290 of the 12,744 registers unclocked (run r12) and moved the mean.
# scan_en is left free while the SDC is read, and its port is disabled
# instead, so that no path starts at it.
set ::env(SDC_FILE) constraints/${design}_shift.sdc
set ::clock_tree_built 1
rename set_case_analysis shift_set_case_analysis
proc set_case_analysis {value objects} {
    if {[lmap object $objects {get_full_name $object}] ne "scan_en"} {
        shift_set_case_analysis $value $objects
    }
}
read_constraints
rename set_case_analysis {}
rename shift_set_case_analysis set_case_analysis
set_disable_timing [get_ports scan_en]
set_propagated_clock [all_clocks]

# Worst hold slack, total and failing endpoints at each corner
proc hold_figures {stage} {
    global corner_libs progress
    foreach corner [dict keys $corner_libs] {
        set worst [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} {
            utl::error FLW 51 "no hold path timed at $corner in shift mode"
        }
        # The next search frees this path end, so its slack is read now
        set worst_slack [expr {[$worst slack] * 1e12}]
        set slacks {}
        foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -slack_max 0] {
            dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
        }
        set line [format "%s, shift hold at %s: wns %.1f ps tns %.1f ps, %d endpoints miss" $stage $corner \
            $worst_slack [tcl::mathop::+ 0.0 {*}[dict values $slacks]] [dict size $slacks]]
        puts $line
        puts $progress $line
    }
    flush $progress
}

hold_figures "before repair"

# Hold buffers, then legal placement. After global routing the moved cells'
# nets are routed again.
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
if {$parasitics eq "global_routing"} {
    global_route -start_incremental
}
detailed_placement
if {$parasitics eq "global_routing"} {
    global_route -end_incremental -congestion_report_file [file rootname $output]_congestion.rpt
}
check_placement -verbose

estimate_parasitics -$parasitics
hold_figures "after repair"
close $progress

write_stage $output
