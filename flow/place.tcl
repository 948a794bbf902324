# Placement of ddr5_einj
source flow/load.tcl
load_stage $build_dir/2_pdn.odb

# Global placement, timing- and routability-driven
global_placement -timing_driven -routability_driven -density $place_density -overflow $gpl_overflow \
    -routability_target_rc_metric $routability_rc_target

# Scan chains are stitched by location once cells have their places
set scan_chain_report $build_dir/scan_chains.txt
source $scan_stitch_script
write_stage $build_dir/3_1_global.odb

# Every data port gets its own buffer beside the pin, so that the block's
# port timing doesn't depend on the logic behind it
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Electrical repair on estimated wires
repair_tie_fanout -separation 5 $tie_low_cell/L
repair_tie_fanout -separation 5 $tie_high_cell/H
estimate_parasitics -placement

# The functional SDC holds the test ports constant, and repair leaves a
# constant net alone. scan_en reaches every flop, so both are released for
# the electrical repair and held again for timing.
set test_ports [get_ports $test_port_names]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# Setup repair on estimated wires with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair and tie cells need their supplies
global_connect
foreach net $supply_nets {
    check_power_grid -net $net
}

# Reports
estimate_parasitics -placement
set report $build_dir/3_place.rpt
report_design_area
report_cell_usage
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 2 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Unconstrained endpoints fail the stage
check_setup -unconstrained_endpoints -verbose > $build_dir/3_place_unconstrained.rpt
set lines [split [string trim [read [open $build_dir/3_place_unconstrained.rpt]]] "\n"]
if {[llength $lines] > 0} {
    utl::error FLW 20 "[llength $lines] lines from check_setup, see $build_dir/3_place_unconstrained.rpt"
}

proc report_value {command} {
    sta::redirect_string_begin
    {*}$command
    return [lindex [sta::redirect_string_end] end]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        set other_area [expr {$other_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [format "placed_cells %d\ncell_area_um2 %.1f\nutilization_pct %.1f\nwns_ps %s\ntns_ps %s" \
    $cell_count $cell_area [expr {100.0 * ($cell_area + $other_area) / $core_area}] \
    [report_value {report_wns -max}] [report_value {report_tns -max}]]
puts "place summary\n$summary"
set file [open $build_dir/3_place_summary.txt w]
puts $file $summary
close $file

write_stage $build_dir/3_place.odb

# Picture of the placement, without the power grid
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/3_place.png
