# Hold repair after the tree, and the tree stage's reports
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
log_figures "after hold repair"
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $build_dir/4_cts.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set groups [clock_groups {ss ff}]
puts [format_clock_groups $groups]
puts $progress "clock groups after repair (ps):\n[format_clock_groups $groups]"
log_figures "4_cts"
close $progress

write_stage $build_dir/4_cts.odb
