#!/usr/bin/env tclsh
# Clock trim ECO of ddr5_einj (SRAM pins and the decode slot group): figures
# before and after, for the record
# tclsh eco/summary.tcl BEFORE AFTER CHANGES: the measurements of the start
# and of the final database (eco/measure.tcl) and the change list
# (eco/edit.tcl). It reports and judges nothing; the clock report judges the
# SRAM group and sign-off the slacks.
lassign $argv before_file after_file changes_file
foreach {var file} [list before $before_file after $after_file] {
    set handle [open $file]
    set $var [read $handle]
    close $handle
}
set corners [dict keys $before]
set handle [open $changes_file]
set trims {}
set counts {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^trim (\S+) (\S+)$} $line -> name count]} {
        dict set trims $name $count
    } elseif {[regexp {^decode_delay (\S+)$} $line -> count]} {
        set decode_delay $count
    } elseif {[regexp {^(added|resized|swapped|rerouted) } $line -> kind]} {
        dict incr counts $kind
    }
}
close $handle

puts "Clock trim ECO: figures before (the final database of the layout flow) and after, each corner in a session of its own"
puts "\nSRAM clock pins, ps off plan (plan [join [lmap c $corners {format "%s %.0f" $c [dict get $before $c sram_plan]}] {, }])"
puts [format "%-52s %6s  %s" pin count [join [lmap c $corners {format "%7s %7s" ${c}_was ${c}_now}] " "]]
foreach name [dict keys [dict get $before [lindex $corners 0] sram]] {
    set cells {}
    foreach corner $corners {
        lappend cells [format "%7.1f %7.1f" [dict get $before $corner sram $name miss] [dict get $after $corner sram $name miss]]
    }
    puts [format "%-52s %+6d  %s" [string map {\\ ""} $name] [dict get $trims $name] [join $cells " "]]
}
if {[info exists decode_delay]} {
    puts [format "\nDecode slot group, ps off plan, earliest to latest member (%+d delay buffers behind the slot gate)" $decode_delay]
    foreach corner $corners {
        set cells {}
        foreach figures [list $before $after] {
            set decode [dict get $figures $corner decode]
            lappend cells [format "%.1f..%.1f" [expr {[dict get $decode min] - [dict get $decode plan]}] \
                [expr {[dict get $decode max] - [dict get $decode plan]}]]
        }
        puts [format "%-3s plan %.0f: %s -> %s" $corner [dict get $before $corner decode plan] {*}$cells]
    }
}
puts "\nFlops without an offset, ps"
foreach corner $corners {
    puts [format "%-3s mean %.1f -> %.1f, max %.1f -> %.1f, skew %.1f -> %.1f" $corner \
        [dict get $before $corner nominal] [dict get $after $corner nominal] \
        [dict get $before $corner nominal_max] [dict get $after $corner nominal_max] \
        [expr {[dict get $before $corner nominal_max] - [dict get $before $corner nominal_min]}] \
        [expr {[dict get $after $corner nominal_max] - [dict get $after $corner nominal_min]}]]
}
puts "\nWorst port path of each group, slack in ps (setup, hold)"
foreach corner $corners {
    dict for {group delays} [dict get $after $corner ports] {
        set line [format "%-3s %-18s" $corner $group]
        foreach delay {max min} {
            append line [format " %s %8.2f -> %8.2f" [expr {$delay eq "max" ? "setup" : "hold"}] \
                [dict get $before $corner ports $group $delay slack] [dict get $after $corner ports $group $delay slack]]
        }
        puts $line
    }
}
puts "\nChanges: [join [lmap kind {added resized swapped rerouted} {format "%s %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]}] {, }]"
