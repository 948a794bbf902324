# Clock trim ECO of ddr5_einj (first built for release 1.1): clock groups, SRAM leads and port paths
# of a routed database on its extracted wires, one corner a session
#
# openroad -no_init -exit eco/measure.tcl with MEASURE_ODB, MEASURE_SPEF and
# MEASURE_OUT; without CORNER the script runs itself once for SS, TT and FF
# and writes MEASURE_OUT as one Tcl dict: corner -> figures.
#
# The parasitics are read before the constraints, as sign-off reads them, so
# that each port budget takes its reference register from the extracted
# clock arrivals of this corner alone.
source flow/settings.tcl
source eco/settings.tcl

if {![info exists ::env(CORNER)]} {
    set figures {}
    foreach corner $eco_corners {
        set ::env(CORNER) $corner
        set ::env(MEASURE_PART) $::env(MEASURE_OUT).$corner
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
            puts "measure: $corner failed: $message"
            exit 1
        }
        set file [open $::env(MEASURE_PART)]
        dict set figures $corner [read $file]
        close $file
        file delete $::env(MEASURE_PART)
    }
    set file [open $::env(MEASURE_OUT) w]
    puts $file $figures
    close $file
    puts "measure: wrote $::env(MEASURE_OUT)"
    exit 0
}

set corner $::env(CORNER)
if {![info exists ::env(SDC_FILE)]} {
    set ::env(SDC_FILE) constraints/ddr5_einj_func.sdc
}
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
source eco/common.tcl
set_thread_count $eco_thread_count

set corner_libs [dict create $corner [dict get $view_corner_libs $corner]]
read_libraries
read_db $::env(MEASURE_ODB)
utl::teeStringBegin
read_spef $::env(MEASURE_SPEF)
set messages [utl::teeStringEnd]
if {[regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages] > 0} {
    utl::error ECO 1 "warnings while reading $::env(MEASURE_SPEF): the parasitics are from another layout"
}
set ::clock_tree_built 1
setup_design
set block [ord::get_db_block]
suppress_message STA 1010

set figures [dict create corner $corner]
set groups [clock_groups [list $corner]]
set nominal [lindex [dict get $groups nominal $corner] 1]
dict set figures nominal $nominal
dict set figures nominal_max [lindex [dict get $groups nominal $corner] 3]
dict set figures nominal_min [lindex [dict get $groups nominal $corner] 2]
set plan [dict get $eco_sram_plan $corner]
dict set figures sram_plan $plan

# Each SRAM clock pin: its latency, its offset from the nominal mean, its
# miss against plan, and its lead's delay buffers, nearest the pin first.
# A step is one buffer-to-buffer stage of the lead (from one buffer's input
# to the next one's), which is what a buffer added in front of the pin or
# taken out adds or takes away. The stage into the macro pin is left out,
# because the pin's load makes it slower.
foreach inst [sram_macros] {
    set clock [$inst findITerm clk]
    set latency [clock_latency [get_pins [iterm_name $clock]] dfi_clk $corner]
    set offset [expr {$latency - $nominal}]
    set chain [lead_delay_buffers $clock]
    set stages $chain
    if {[llength $chain] > 0} {
        set lead [[[[lindex $chain end] findITerm A] getNet] getFirstOutput]
        if {$lead ne "NULL" && [[[$lead getInst] getMaster] getName] eq $root_delay_buffer} {
            lappend stages [$lead getInst]
        }
    }
    set steps {}
    for {set index 1} {$index < [llength $stages]} {incr index} {
        set from [clock_latency [get_pins [[lindex $stages $index] getName]/A] dfi_clk $corner]
        set to [clock_latency [get_pins [[lindex $stages [expr {$index - 1}]] getName]/A] dfi_clk $corner]
        lappend steps [expr {$to - $from}]
    }
    dict set figures sram [$inst getName] [dict create latency $latency offset $offset \
        miss [expr {$offset - $plan}] delay_buffers [lmap buffer $chain {$buffer getName}] steps $steps]
}

# The decode slot group: the offsets of the clock pins below the slot gate
# from the nominal mean, and the group's plan
set offsets {}
foreach sink [tree_sinks [[[$block findInst $decode_gate] findITerm GCLK] getNet]] {
    set latency [clock_latency [get_pins [iterm_name $sink]] dfi_clk $corner]
    if {$latency ne ""} {
        lappend offsets [expr {$latency - $nominal}]
    }
}
if {[llength $offsets] == 0} {
    utl::error ECO 3 "no clock pin below the decode slot gate $decode_gate has a dfi_clk arrival"
}
dict set figures decode [dict create plan [dict get $eco_decode_plan $corner] count [llength $offsets] \
    mean [mean $offsets] min [tcl::mathfunc::min {*}$offsets] max [tcl::mathfunc::max {*}$offsets]]

# Worst setup and hold path of each port group
foreach {group selection} $eco_port_groups {
    foreach delay {max min} {
        set ports [get_ports [lindex $selection 1]]
        if {[catch {find_timing_paths -path_delay $delay [lindex $selection 0] $ports -group_path_count 1 -sort_by_slack} ends]
                || [llength $ends] == 0} {
            utl::error ECO 2 "port group $group: no $delay path"
        }
        set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0]
        lassign $worst slack end
        dict set figures ports $group $delay [dict create slack [expr {$slack * 1e12}] \
            from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]]
    }
}

set file [open $::env(MEASURE_PART) w]
puts $file $figures
close $file
puts "measure $corner: nominal [format %.1f $nominal] ps"
dict for {name sram} [dict get $figures sram] {
    puts [format "measure %s: %s offset %.1f ps, %.1f ps off plan %.0f, %d delay buffers" $corner $name \
        [dict get $sram offset] [dict get $sram miss] $plan [llength [dict get $sram delay_buffers]]]
}
set decode [dict get $figures decode]
puts [format "measure %s: decode group of %d, offset %.1f ps (%.1f to %.1f), plan %.0f" $corner \
    [dict get $decode count] [dict get $decode mean] [dict get $decode min] [dict get $decode max] [dict get $decode plan]]
dict for {group delays} [dict get $figures ports] {
    dict for {delay path} $delays {
        puts [format "measure %s: port group %s %s slack %.2f ps, %s to %s" $corner $group $delay \
            [dict get $path slack] [dict get $path from] [dict get $path to]]
    }
}
