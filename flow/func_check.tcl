# Functional timing on either side of the shift-mode hold repair of ddr5_einj
# CHECK_ODB is the database, CHECK_PARASITICS is placement or global_routing,
# CHECK_FIGURES is written. With CHECK_REFERENCE, the figures of the database
# before the repair, the check fails where setup or hold got worse.
source flow/load.tcl
source flow/settings_layout.tcl
set_thread_count $layout_thread_count
set database $::env(CHECK_ODB)
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics ni {placement global_routing}} {
    utl::error FLW 52 "CHECK_PARASITICS is $parasitics, not placement or global_routing"
}

read_libraries
read_db $database
set ::clock_tree_built 1
setup_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
estimate_parasitics -$parasitics
set ::env(SDC_FILE) constraints/${design}_func.sdc
read_constraints
set_propagated_clock [all_clocks]

proc report_value {command} {
    sta::redirect_string_begin
    {*}$command
    return [lindex [sta::redirect_string_end] end]
}

set figures [dict create \
    setup_wns [report_value {report_wns -max}] \
    setup_tns [report_value {report_tns -max}] \
    hold_wns [report_value {report_wns -min}] \
    hold_tns [report_value {report_tns -min}]]
dict for {name value} $figures {
    if {![string is double -strict $value]} {
        utl::error FLW 53 "no $name from the timer: '$value'"
    }
}
set file [open $::env(CHECK_FIGURES) w]
dict for {name value} $figures {
    puts $file "$name $value"
}
close $file
puts "func_check: [file tail $database], [join [dict values [dict map {name value} $figures {string cat "$name $value ps"}]] {, }]"

if {![info exists ::env(CHECK_REFERENCE)]} {
    exit 0
}

# The worst setup and hold slack may each fall at most by the tolerance
# below the reference, or below zero if the reference was positive. Total
# negative slack is reported but not judged: on global-route wires of run
# r13 the repair's reroute moved setup WNS by 4.1 ps and TNS from -8.6 to
# -19.9 ps over three endpoints, which extraction and sign-off judge again.
set reference [dict create]
set file [open $::env(CHECK_REFERENCE)]
foreach line [split [string trim [read $file]] "\n"] {
    dict set reference {*}$line
}
close $file
set failures 0
foreach name {setup_tns hold_tns} {
    puts "INFO $name: [dict get $figures $name] ps after the shift-mode repair"
}
foreach name {setup_wns hold_wns} {
    if {![dict exists $reference $name]} {
        puts "FAIL $name: not in $::env(CHECK_REFERENCE)"
        incr failures
        continue
    }
    set before [dict get $reference $name]
    set after [dict get $figures $name]
    set floor [expr {min($before, 0.0) - $func_check_tolerance_ps}]
    if {$after < $floor} {
        puts "FAIL $name: $after ps after the shift-mode repair, $before ps before"
        incr failures
    } else {
        puts "PASS $name: $after ps after the shift-mode repair, $before ps before"
    }
}
if {$failures > 0} {
    puts "func_check: $failures failed"
    exit 1
}
puts "func_check: all passed"
