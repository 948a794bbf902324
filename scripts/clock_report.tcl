# dfi_clk insertion, skew, scheduled offsets and clock pin slew of the routed ddr5_einj
# openroad -no_init -exit scripts/clock_report.tcl (FINAL_ODB, SPEF_FILE, CORNER override the inputs)
source flow/settings.tcl
source flow/settings_layout.tcl

set report_corners {ss tt ff}

# Each corner is timed in an openroad session of its own, and CORNER runs
# one corner alone
if {![info exists ::env(CORNER)]} {
    set failed {}
    foreach corner $report_corners {
        set ::env(CORNER) $corner
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed] > 0} {
        puts "clock_report: failed at $failed"
        exit 1
    }
    puts "clock_report: all passed at $report_corners"
    exit 0
}
set corner $::env(CORNER)

if {![info exists ::env(SDC_FILE)]} {
    set ::env(SDC_FILE) constraints/ddr5_einj_func.sdc
}
source flow/load.tcl
source flow/clock_tree.tcl
set_thread_count 2

# Targets from the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set offset_range 120.0
set plan_tolerance 20.0
set clock_slew_limit 60.0
set slew_corner tt

# Offset schedule from the nominal mean: SS as the tree is built, TT and FF
# as planned
set planned_offsets [dict create \
    sram [dict create ss $sram_offset_ps tt -51.0 ff -40.0] \
    decode [dict create ss $decode_offset_ps tt -44.0 ff -35.0]]

set failures 0
proc check {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc finish {} {
    global failures corner
    if {$failures > 0} {
        puts "clock_report $corner: $failures failed"
        exit 1
    }
    puts "clock_report $corner: all passed"
    exit 0
}

# One corner's libraries: TT is the SS set under its own name
set corner_files [dict create ss [dict get $corner_libs ss] ff [dict get $corner_libs ff] \
    tt [string map {_SS_ _TT_} [dict get $corner_libs ss]]]
if {![dict exists $corner_files $corner]} {
    check input:$corner 0 "no libraries for corner $corner"
    finish
}
set corner_libs [dict create $corner [dict get $corner_files $corner]]

set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "[file rootname $database].spef"}]
if {![file exists $database]} {
    check input:$corner 0 "$database not found"
    finish
}
if {$spef ne "placement" && ![file exists $spef]} {
    check input:$corner 0 "parasitics $spef not found"
    finish
}

read_libraries
read_db $database
set ::clock_tree_built 1
setup_design

# A warning while the SPEF is read means a net or pin that the database
# does not have, so the parasitics are from another layout
if {$spef eq "placement"} {
    puts "clock_report $corner: [file tail $database] with placement estimates"
    estimate_parasitics -placement
} else {
    puts "clock_report $corner: [file tail $database] with [file tail $spef]"
    utl::teeStringBegin
    read_spef $spef
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
    check parasitics:$corner [expr {$warnings == 0}] "[file tail $spef], $warnings warnings while reading"
}

# Groups: the SRAM clock pins, the sinks below the decode slot gate, and
# every other register clock pin of dfi_clk
set block [ord::get_db_block]
set groups [dict create sram {} decode {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict lappend groups sram [get_pins "[$inst getName]/clk"]
    }
}

# Sinks below a net, through buffers and inverters of every kind
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[sinks_below [$output getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set gate [$block findInst $decode_gate]
if {$gate ne "NULL"} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach sink [sinks_below [$iterm getNet]] {
                dict lappend groups decode [get_pins [iterm_name $sink]]
            }
        }
    }
}
set grouped {}
foreach pin [concat [dict get $groups sram] [dict get $groups decode]] {
    dict set grouped [get_full_name $pin] 1
}
set nominal_pins {}
foreach pin [sta::all_registers -clock_pins -clock dfi_clk] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] && ![dict exists $grouped [get_full_name $pin]]} {
        lappend nominal_pins $pin
    }
}
dict set groups nominal $nominal_pins

# Latency of every pin, and the pins that dfi_clk does not reach
update_arrivals
set latencies {}
set members {}
set unclocked {}
dict for {group pins} $groups {
    set values {}
    set names {}
    foreach pin $pins {
        set latency [clock_latency $pin dfi_clk $corner]
        if {$latency eq ""} {
            lappend unclocked [get_full_name $pin]
        } else {
            lappend values $latency
            lappend names [get_full_name $pin]
        }
    }
    dict set latencies $group $values
    dict set members $group $names
}
check sinks:$corner [expr {[llength $unclocked] == 0 && [llength [dict get $latencies nominal]] > 0}] \
    [format "%d flops without offset, %d SRAM clock pins, %d decode sinks, %d without a dfi_clk arrival %s" \
    [llength [dict get $latencies nominal]] [llength [dict get $latencies sram]] \
    [llength [dict get $latencies decode]] [llength $unclocked] [lrange $unclocked 0 4]]
if {[llength [dict get $latencies nominal]] == 0} {
    finish
}

# Insertion and skew at flops without an offset
set nominal [dict get $latencies nominal]
set nominal_mean [mean $nominal]
set nominal_min [tcl::mathfunc::min {*}$nominal]
set nominal_max [tcl::mathfunc::max {*}$nominal]
check insertion:$corner [expr {$nominal_max <= $insertion_limit}] \
    [format "max %.1f ps, mean %.1f ps, min %.1f ps over %d flops, limit %.0f ps" \
    $nominal_max $nominal_mean $nominal_min [llength $nominal] $insertion_limit]
check skew:$corner [expr {$nominal_max - $nominal_min <= $skew_limit}] \
    [format "%.1f ps, limit %.0f ps" [expr {$nominal_max - $nominal_min}] $skew_limit]

# Offset groups against the nominal mean and the schedule, member by member
foreach group {sram decode} {
    set values [dict get $latencies $group]
    if {[llength $values] == 0} {
        check offset:$group:$corner 0 "no sinks found"
        continue
    }
    set offsets [lmap value $values {expr {$value - $nominal_mean}}]
    set offset_mean [mean $offsets]
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest [tcl::mathfunc::max {*}$offsets]
    set achieved [format "mean %.1f ps (%.1f to %.1f) from the nominal %.1f ps" $offset_mean $earliest $latest $nominal_mean]
    set widest [tcl::mathfunc::max [expr {abs($earliest)}] [expr {abs($latest)}]]
    check offset:$group:$corner [expr {$widest <= $offset_range}] "$achieved, limit +-[format %.0f $offset_range] ps"
    if {[dict exists $planned_offsets $group $corner]} {
        set plan [dict get $planned_offsets $group $corner]
        set misses [lmap offset $offsets {expr {abs($offset - $plan)}}]
        set miss [tcl::mathfunc::max {*}$misses]
        set worst_member [lindex [dict get $members $group] [lsearch -exact -real $misses $miss]]
        check plan:$group:$corner [expr {$miss <= $plan_tolerance}] \
            [format "planned %.1f ps, achieved %s, %s %.1f ps off, limit %.0f ps" \
            $plan $achieved $worst_member $miss $plan_tolerance]
    } else {
        puts "INFO plan:$group:$corner: no planned figure at this corner, achieved $achieved"
    }
}

# Slew at every register clock pin, every clock
if {$corner eq $slew_corner} {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    check clock_slew:$corner [expr {$count > 0 && $worst <= $clock_slew_limit}] \
        [format "worst %.1f ps at %s over %d clock pins, limit %.0f ps" $worst $worst_pin $count $clock_slew_limit]
}

finish
