# Clock trim ECO of ddr5_einj (first built for release 1.1): final database of the routed ECO
# Reads $build_dir/eco1_routed.odb and writes 6_final.odb, .def, .v and
# .spef beside it. The database and the DEF are written ahead of the
# extraction, which drops the router's patches.
if {![info exists ::env(SDC_FILE)]} {
    set ::env(SDC_FILE) constraints/ddr5_einj_func.sdc
}
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
source eco/settings.tcl
set_thread_count $eco_thread_count
set ::clock_tree_built 1
read_libraries
read_db $build_dir/eco1_routed.odb
set block [ord::get_db_block]
set progress [open $build_dir/progress.txt a]
puts $progress "\neco1_finish [clock format [clock seconds] -format %H:%M:%S]"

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
    utl::error ECO 30 "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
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

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Timing with the parasitics before the constraints, as sign-off reads them
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/6_final.spef
}
setup_design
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

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $build_dir/6_final.png
