#!/usr/bin/env tclsh
# Bad input of the port comparison: the ECO's measured figures with the SS
# setup slack of the controller inputs 2 ps better than measured
lassign $argv source_file bad_file
set handle [open $source_file]
set figures [read $handle]
close $handle
dict set figures ss ports controller_inputs max slack \
    [expr {[dict get $figures ss ports controller_inputs max slack] + 2.0}]
set handle [open $bad_file w]
puts $handle $figures
close $handle
