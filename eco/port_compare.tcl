#!/usr/bin/env tclsh
# Worst port path of each group: the ECO's own timing against sign-off's
# tclsh eco/port_compare.tcl MEASURED TIMING_DIR
# MEASURED is eco/measure.tcl's file, TIMING_DIR sign-off's timing/func
# folder of the same database. Both time each corner in a session of its own.
source eco/settings.tcl
set tolerance_ps 1.0

proc fail_run {message} {
    puts "port_compare: $message"
    puts "PORT COMPARE FAIL"
    exit 1
}

if {[llength $argv] != 2} {
    fail_run "usage: tclsh eco/port_compare.tcl MEASURED TIMING_DIR"
}
lassign $argv measured_file timing_dir
if {![file readable $measured_file]} {
    fail_run "$measured_file is missing"
}
set handle [open $measured_file]
set measured [read $handle]
close $handle

set failures 0
foreach corner $eco_corners {
    set table $timing_dir/[string toupper $corner]/sta.tsv
    if {![file readable $table]} {
        fail_run "$table is missing"
    }
    if {![dict exists $measured $corner ports]} {
        fail_run "$measured_file has no port figures at $corner"
    }

    # Sign-off's worst slack of each endpoint, with the startpoint of its path
    set rows {}
    set handle [open $table]
    while {[gets $handle line] >= 0} {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            slack {
                if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
                    fail_run "$table: unparsed slack line: $line"
                }
                lappend rows [lindex $fields 1] [expr {[lindex $fields 4] * 1e3}] [lindex $fields 5] [lindex $fields 6]
            }
            reference {
                puts "INFO reference:$corner: sign-off counts [lindex $fields 1] from [lindex $fields 2]"
            }
        }
    }
    close $handle
    if {[llength $rows] == 0} {
        fail_run "$table has no slack lines"
    }

    foreach {group selection} $eco_port_groups {
        lassign $selection direction patterns
        foreach delay {max min} {
            set worst ""
            foreach {kind slack endpoint startpoint} $rows {
                if {$kind ne $delay} {
                    continue
                }
                set name [expr {$direction eq "-from" ? $startpoint : $endpoint}]
                if {[string first / $name] >= 0} {
                    continue
                }
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        if {$worst eq "" || $slack < [lindex $worst 0]} {
                            set worst [list $slack $startpoint $endpoint]
                        }
                        break
                    }
                }
            }
            set item $group:$corner:[expr {$delay eq "max" ? "setup" : "hold"}]
            set flow [dict get $measured $corner ports $group $delay]
            if {$worst eq ""} {
                puts "FAIL $item: sign-off lists no path of the group"
                incr failures
                continue
            }
            lassign $worst slack startpoint endpoint
            set difference [expr {[dict get $flow slack] - $slack}]
            set detail [format "flow %.2f ps (%s to %s), sign-off %.2f ps (%s to %s), %+.2f ps" \
                [dict get $flow slack] [dict get $flow from] [dict get $flow to] $slack $startpoint $endpoint $difference]
            if {abs($difference) <= $tolerance_ps} {
                puts "PASS $item: $detail"
            } else {
                puts "FAIL $item: $detail, limit $tolerance_ps ps"
                incr failures
            }
        }
    }
}
if {$failures > 0} {
    puts "port_compare: $failures differ"
    puts "PORT COMPARE FAIL"
    exit 1
}
puts "PORT COMPARE PASS"
