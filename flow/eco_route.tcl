# Detailed route of an ECO database of ddr5_einj
# ECO_INPUT is routed into ECO_OUTPUT, each attempt in a session of its own.
# The router may stop on a pin without an access point (DRT-1231) on a net
# that the ECO left alone, because pin access is found only for the pins of
# unrouted nets. That net's wires are destroyed and the route starts again.
source flow/settings.tcl
source flow/settings_layout.tcl
source flow/settings_eco.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stage [file rootname [file tail $output]]
set net_list [file rootname $output]_rerouted.txt

if {![info exists ::env(ECO_ATTEMPT)]} {
    file delete -force $net_list $output
    for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
        set ::env(ECO_ATTEMPT) $attempt
        set status [catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]
        if {$status == 0 && [file exists $output]} {
            exit 0
        }
        if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3} {
            puts "eco_route: $stage attempt $attempt failed: $message"
            exit 1
        }
    }
    puts "eco_route: $stage still stopped on pin access after $eco_route_attempts attempts"
    exit 1
}

set_thread_count $layout_thread_count
read_db $input
set block [ord::get_db_block]
set rerouted {}
if {[file exists $net_list]} {
    set rerouted [split [string trim [read [open $net_list]]] "\n"]
}
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set drc_report [file rootname $output]_drc.rpt
utl::teeStringBegin
set status [catch {detailed_route -output_drc $drc_report -droute_end_iter $droute_end_iteration -verbose 1} message]
set log [utl::teeStringEnd]
if {$status != 0} {
    if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set name [[$iterm getNet] getName]
        set file [open $net_list a]
        puts $file $name
        close $file
        puts "eco_route: attempt $::env(ECO_ATTEMPT) stopped on $inst_name/$pin_name, net $name is routed again"
        exit 3
    }
    puts "eco_route: $message"
    exit 1
}

set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
}
set progress [open $build_dir/progress.txt a]
puts $progress "$stage: route attempt $::env(ECO_ATTEMPT), [llength $rerouted] untouched nets routed again, $violations routing violations left"
close $progress
write_db $output
