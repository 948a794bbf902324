# Port buffers, repair and legal placement of ddr5_einj
source flow/load.tcl
load_stage $build_dir/3_1_global.odb

# A full check after each change of case analysis. Without it, check_setup
# at the end of this stage reported 117 endpoints unconstrained (run r12)
# that the same steps, checked one by one from the saved database, never had.
proc settle_timing {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    sta::redirect_string_end
}

# Every data port gets its own buffer beside the pin, so that the block's
# port timing doesn't depend on the logic behind it. The test ports are
# released from their case analysis for it, or the scan outputs, constant
# in functional mode, would be skipped.
set test_ports [get_ports $test_port_names]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set_case_analysis 0 $test_ports
settle_timing

# In shift mode the scan inputs and the resets are timed against scan_clk,
# and their first flops sit at the tree's mean latency or later, which the
# functional hold repair never sees (shift hold -80 ps at SS in run r10).
# Each such input gets a delay chain behind its pin.
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster $input_delay_cell]
foreach port [get_ports $input_delay_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$chain_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$chain_master getHeight])}]
    set tail $net
    for {set index 0} {$index < $input_delay_count} {incr index} {
        set name [string map {[ _ ] _} [$bterm getName]]_delay_$index
        set cell [odb::dbInst_create $block $chain_master $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_net]
        [$cell findITerm A] connect $tail
        [$cell findITerm Y] connect $next
        set tail $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tail
    }
}
settle_timing

# Electrical repair on estimated wires
repair_tie_fanout -separation 5 $tie_low_cell/L
repair_tie_fanout -separation 5 $tie_high_cell/H
estimate_parasitics -placement

# The functional SDC holds the test ports constant, and repair leaves a
# constant net alone. scan_en reaches every flop, so both are released for
# the electrical repair and held again for timing.
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
settle_timing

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
