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

# Each figure may fall at most by the tolerance below the reference, or
# below zero if the reference was positive. Total negative slack may also
# grow by a small share, because setup is closed only at global routing:
# after the clock tree of run r13 the shift-mode hold buffers moved TNS from
# -928.9 to -964.0 ps and left WNS where it was.
set tns_share 0.05
set reference [dict create]
set file [open $::env(CHECK_REFERENCE)]
foreach line [split [string trim [read $file]] "\n"] {
    dict set reference {*}$line
}
close $file
set failures 0
foreach name {setup_wns setup_tns hold_wns hold_tns} {
    if {![dict exists $reference $name]} {
        puts "FAIL $name: not in $::env(CHECK_REFERENCE)"
        incr failures
        continue
    }
    set before [dict get $reference $name]
    set after [dict get $figures $name]
    set floor [expr {min($before, 0.0) - $func_check_tolerance_ps}]
    if {[string match *_tns $name]} {
        set floor [expr {min($before, 0.0) * (1.0 + $tns_share) - $func_check_tolerance_ps}]
    }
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
