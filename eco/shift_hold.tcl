# Shift-mode hold repair of the clock trim ECO of ddr5_einj, in an openroad
# session of its own, between the trim's edit and its routing
#
# The edit repairs hold in func mode only. The trim moves clocks, and the
# shift-mode constraints count the port delays from a register's clock, so
# on release 2.5's first trim (run r32) sign-off found one port path
# (mc_dfi_address[40] into p1_address[40]_reg) 1.5 ps short of hold in shift
# mode at FF. This session times the trimmed database in shift mode at SS,
# TT and FF on the start's extracted wires (the nets that the edit made or
# changed have none until the final extraction), adds hold buffers where a
# slack is under the trim's hold margin, and legalizes only them. Their
# nets lose their wires for the ECO routing, and the change list gains them.
#
# Inputs: ECO_HOLD_INPUT (the edit's database), ECO_START_DIR; output
# ECO_HOLD_OUTPUT.
source flow/load.tcl
source flow/settings_layout.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count
set input $::env(ECO_HOLD_INPUT)
set output $::env(ECO_HOLD_OUTPUT)
set progress [open $build_dir/progress.txt a]
puts $progress "\n[file rootname [file tail $output]] [clock format [clock seconds] -format %H:%M:%S]"

proc note {line} {
    global progress
    puts $line
    puts $progress $line
    flush $progress
}

# Sign-off times hold at TT too, so the repair sees all three corners
dict set corner_libs tt [string map {_SS_ _TT_} [dict get $corner_libs ss]]
read_libraries
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The parasitics before the constraints, as sign-off reads them. Nets that
# the edit took out are missing from the start's extraction, which the
# reader reports; nets that it made have no parasitics.
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $eco_start_dir/6_final.spef
}

# Shift constraints, with scan_en left free while the SDC is read and its
# port disabled instead (flow/shift_hold.tcl gives the reason)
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
setup_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc hold_figures {stage} {
    global corner_libs
    foreach corner [dict keys $corner_libs] {
        set worst [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} {
            utl::error ECO 20 "no hold path timed at $corner in shift mode"
        }
        set worst_slack [expr {[$worst slack] * 1e12}]
        set misses [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -slack_max 0]]
        note [format "%s, shift hold at %s: wns %.1f ps, %d endpoints miss" $stage $corner $worst_slack $misses]
    }
}
hold_figures "after the edit"

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent
hold_figures "after repair, new nets without wires"

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        lappend added $inst
    }
}

# Fill beside the new cells makes room for them, as in the edit
lassign $eco_fill_clear_um clear_x clear_y
set clear_x [expr {int($clear_x * $dbu)}]
set clear_y [expr {int($clear_y * $dbu)}]
set fill_removed 0
foreach inst $added {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ni $fill_masters} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMax] > $x - $clear_x && [$box xMin] < $x + $clear_x + [[$inst getMaster] getWidth]
                && [$box yMax] > $y - $clear_y && [$box yMin] < $y + $clear_y + [[$inst getMaster] getHeight]} {
            odb::dbInst_destroy $other
            incr fill_removed
        }
    }
}
set statuses {}
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}

set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file rootname $output]_congestion.rpt

set fill_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DECAP|FILLER)}]]
filler_placement -prefix ECO1_SHIFT_FILL_ $fill_masters
set fill_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DECAP|FILLER)}]]
global_connect
check_placement -verbose

set file [open $build_dir/eco1_changes.txt a]
foreach inst $added {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach net $touched {
    puts $file "rerouted [$net getName]"
}
puts $file "shift hold fill removed $fill_removed, placed [expr {$fill_after - $fill_before}]"
close $file
note "eco1 shift hold: [llength $added] hold buffers added, [llength $touched] nets to route again,\
    $fill_removed fill cells cleared and [expr {$fill_after - $fill_before}] placed"
close $progress
write_db $output
