# Final database of ddr5_einj
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $layout_thread_count
set ::clock_tree_built 1
load_stage $build_dir/5_4_eco.odb
set block [ord::get_db_block]

# Threshold swaps of the ECO. Flavours share a footprint, so no wire moves.
# The swaps name cells of release 1.0's netlist, so a release built from
# another netlist (RELEASE_SETTINGS) takes none.
source flow/settings_eco.tcl
if {![info exists ::env(RELEASE_SETTINGS)]} {
    foreach {name master_name} $eco_vt_swaps {
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            utl::error FLW 31 "threshold swap $name to $master_name: instance or master not found"
        }
        if {![$inst swapMaster $master]} {
            utl::error FLW 32 "threshold swap $name to $master_name: the masters' pins differ"
        }
    }
}
set progress [open $build_dir/progress.txt a]
puts $progress "\n6_final [clock format [clock seconds] -format %H:%M:%S]"

# Checks
global_connect
check_placement -verbose
foreach net $supply_nets {
    check_power_grid -net $net
}
check_antennas -report_file $build_dir/6_antennas.rpt
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    utl::error FLW 30 "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}

# Hold buffers against the standard-cell area, fill and taps left out
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts $progress [format "cells: %.1f um2 of standard cells, %d hold buffers with %.1f um2 (%.1f%%)" \
    $cell_area $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]

# The database and the DEF are written ahead of extraction, which drops
# the router's patches
write_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# One extraction serves both corners, but only when each reads it by name
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/6_final.spef
}
set report $build_dir/6_final.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
sta::redirect_string_begin
report_wns -max
report_tns -max
report_wns -min
report_tns -min
set slacks [sta::redirect_string_end]
set groups [clock_groups {ss ff}]
puts "$slacks\n[format_clock_groups $groups]"
puts $progress "extracted parasitics:\n[string trim $slacks]\nclock groups (ps):\n[format_clock_groups $groups]"
close $progress

# Picture of the routed block with the supply nets and fill hidden
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $build_dir/6_final.png
