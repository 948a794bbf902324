# Hold buffer area and endpoints, SLVT share and utilization of the final ddr5_einj
# openroad -no_init -exit scripts/cell_report.tcl (FINAL_ODB, SPEF_FILE override the inputs)
source flow/settings.tcl

set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "[file rootname $database].spef"}]

# Targets from the specification
set hold_area_limit_pct 8.0
set slvt_share_limit_pct 35.0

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

foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL input: $file not found"
        exit 1
    }
}

# Hold is judged at FF, where the flow's hold repair binds
if {![info exists ::env(SDC_FILE)]} {
    set ::env(SDC_FILE) constraints/ddr5_einj_func.sdc
}
source flow/load.tcl
source flow/clock_tree.tcl
set_thread_count 2
set hold_corner ff
set corner_libs [dict create $hold_corner [dict get $corner_libs $hold_corner]]
read_libraries
read_db $database
set ::clock_tree_built 1
setup_design
utl::teeStringBegin
read_spef $spef
set messages [utl::teeStringEnd]
set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
check parasitics [expr {$warnings == 0}] "[file tail $spef], $warnings warnings while reading"

# The clocks are asynchronous, so the timer's search for a common period says nothing
suppress_message STA 1010
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells, with taps, fill, decaps and end caps left out
set cell_count 0
set placed_count 0
set cell_area 0.0
set macro_area 0.0
set hold_count 0
set hold_area 0.0
set not_buffers {}
set flavours {}
set unknown_flavour {}
set tree_buffers 0
set hold_buffers {}
set buffer_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
        incr placed_count
    }
    if {[string match clkbuf_* $name]} {
        incr tree_buffers
    }

    # repair_timing -hold names each buffer it inserts hold<N>
    if {[regexp {^hold[0-9]+$} $name]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        lappend hold_buffers $inst
        dict set buffer_area $inst $area
        if {![regexp {^(BUF|HB)} $master_name]} {
            lappend not_buffers "$name ($master_name)"
        }
    }

    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        dict incr flavours $flavour
    } else {
        lappend unknown_flavour $master_name
    }
}

if {$cell_count == 0} {
    puts "FAIL input: no standard cells in $database"
    exit 1
}

# Hold buffers. The flow repairs hold right after the clock tree, so a tree
# without a single hold<N> buffer means that they go by another name.
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set hold_known [expr {[llength $not_buffers] == 0 && ($hold_count > 0 || $tree_buffers == 0)}]
set detail [format "%.1f um2 in %d buffers of %.1f um2 of standard cells, %.2f%%, limit under %.0f%%" \
    $hold_area $hold_count $cell_area $hold_pct $hold_area_limit_pct]
if {$hold_count == 0 && $tree_buffers > 0} {
    append detail ", no hold buffer found beside $tree_buffers clock tree buffers"
}
if {[llength $not_buffers] > 0} {
    append detail ", [llength $not_buffers] cells named hold<N> are no buffers [lrange $not_buffers 0 4]"
}
check hold_buffer_area [expr {$hold_known && $hold_pct < $hold_area_limit_pct}] $detail

# Hold buffers by the pins they delay. Each buffer is followed through
# buffers and inverters, its own kind included, and through at most three
# levels of logic to the pins at the end: SRAM inputs, scan shift-in (SI
# and the scan outputs), functional data (D) and others (gate enables,
# other ports, logic deeper than three levels).
proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "SI"} {
        return scan
    }
    if {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D"} {
        return data
    }
    return other
}

proc pins_behind {net depth} {
    global visited
    set pins {}
    foreach bterm [$net getBTerms] {
        lappend pins [list [expr {[string match scan_out* [$bterm getName]] ? "scan" : "other"}] $bterm]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            lappend pins [list [pin_class $iterm] $iterm]
            continue
        }
        if {[dict exists $visited $inst]} {
            continue
        }
        dict set visited $inst 1
        set next_depth [expr {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] ? $depth : $depth - 1}]
        if {$next_depth < 0} {
            lappend pins [list other $iterm]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[pins_behind [$output getNet] $next_depth]
            }
        }
    }
    return $pins
}

# Timer pins of the registers by database pin, for slack and clock arrival
set timer_pins {}
foreach pin [concat [all_registers -clock_pins] [all_registers -data_pins]] {
    dict set timer_pins [sta::sta_to_db_pin $pin] $pin
}
update_arrivals

proc hold_slack {iterm} {
    global timer_pins
    if {![dict exists $timer_pins $iterm]} {
        return 1e30
    }
    return [get_property [dict get $timer_pins $iterm] slack_min]
}

proc clock_arrival {inst} {
    global timer_pins hold_corner
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![dict exists $timer_pins $clock_pin]} {
        return ""
    }
    set pin [dict get $timer_pins $clock_pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [clock_latency $pin [get_full_name [lindex $clocks 0]] $hold_corner]
}

# A buffer whose pins fall in more than one class (mixed) is counted where
# its least hold slack lies, because that pin is the one that needs its delay
set classes {sram scan data other}
set class_count [dict create sram 0 scan 0 data 0 other 0]
set class_area [dict create sram 0.0 scan 0.0 data 0.0 other 0.0]
set class_shared [dict create sram 0 scan 0 data 0 other 0]
set untraced {}
set scan_buffers {}
foreach inst $hold_buffers {
    set output [$inst findITerm Y]
    set visited {}
    set pins {}
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
        set pins [pins_behind [$output getNet] 3]
    }
    if {[llength $pins] == 0} {
        lappend untraced [$inst getName]
        continue
    }

    # Least hold slack per class, pins of the timer only
    set least [dict create]
    set capture ""
    foreach entry $pins {
        lassign $entry pin_class pin
        set slack [expr {[string match *ITerm* $pin] ? [hold_slack $pin] : 1e30}]
        if {![dict exists $least $pin_class] || $slack < [dict get $least $pin_class]} {
            dict set least $pin_class $slack
            if {$pin_class eq "scan" && $slack < 1e30} {
                set capture [$pin getInst]
            }
        }
    }
    set class [lindex [lsort -real -stride 2 -index 1 $least] 0]
    if {[dict size $least] > 1} {
        dict incr class_shared $class
    }
    dict incr class_count $class
    dict set class_area $class [expr {[dict get $class_area $class] + [dict get $buffer_area $inst]}]
    if {$class eq "scan"} {
        lappend scan_buffers [list $inst $capture]
    }
}

puts [format "%-6s %8s %10s %8s %8s" class buffers "area um2" "% cells" mixed]
foreach class $classes {
    set area [dict get $class_area $class]
    puts [format "%-6s %8d %10.1f %8.2f %8d" $class [dict get $class_count $class] $area \
        [expr {100.0 * $area / $cell_area}] [dict get $class_shared $class]]
}

# Scan hops: the flop that launches a buffered shift-in path, found through
# the buffers and inverters before the buffer, against the flop that captures it
proc launch_flop {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
            return ""
        }
    }
}

set hops {}
set unmeasured 0
foreach entry $scan_buffers {
    lassign $entry inst capture
    set launch [launch_flop $inst]
    if {$launch eq "" || $capture eq ""} {
        dict lappend hops port [$inst getName]
        continue
    }
    dict lappend hops [list $launch $capture] [$inst getName]
}
set bins {{-1e9 0 "below 0"} {0 10 "0 to 10"} {10 20 "10 to 20"} {20 40 "20 to 40"} {40 1e9 "40 and more"}}
set bin_hops [lrepeat [llength $bins] 0]
set bin_buffers [lrepeat [llength $bins] 0]
set port_buffers 0
dict for {hop names} $hops {
    if {$hop eq "port"} {
        set port_buffers [llength $names]
        continue
    }
    lassign $hop launch capture
    set launch_arrival [clock_arrival $launch]
    set capture_arrival [clock_arrival $capture]
    if {$launch_arrival eq "" || $capture_arrival eq ""} {
        incr unmeasured [llength $names]
        continue
    }
    set difference [expr {$capture_arrival - $launch_arrival}]
    for {set index 0} {$index < [llength $bins]} {incr index} {
        lassign [lindex $bins $index] low high
        if {$difference >= $low && $difference < $high} {
            lset bin_hops $index [expr {[lindex $bin_hops $index] + 1}]
            lset bin_buffers $index [expr {[lindex $bin_buffers $index] + [llength $names]}]
        }
    }
}
puts "scan hops with hold buffers, by capture less launch clock arrival at $hold_corner:"
puts [format "%-16s %8s %8s" "difference ps" hops buffers]
for {set index 0} {$index < [llength $bins]} {incr index} {
    puts [format "%-16s %8d %8d" [lindex $bins $index 2] [lindex $bin_hops $index] [lindex $bin_buffers $index]]
}
puts "scan buffers at a scan port or behind logic, with no flop-to-flop hop: $port_buffers"

check hold_buffer_split [expr {[llength $untraced] == 0 && $unmeasured == 0}] \
    [format "%s of %d buffers, %d untraced %s, %d scan buffers without both clock arrivals" \
    [join [lmap class $classes {format "%s %d" $class [dict get $class_count $class]}] ", "] \
    $hold_count [llength $untraced] [lrange $untraced 0 4] $unmeasured]

# Threshold flavours by count of cells
set slvt_count [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
set mix [join [lmap flavour {R L SL} {format "%s %d" $flavour \
    [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]}] ", "]
set detail [format "%d of %d cells, %.1f%% (%s), limit %.0f%%" $slvt_count $cell_count $slvt_pct $mix \
    $slvt_share_limit_pct]
if {[llength $unknown_flavour] > 0} {
    append detail ", [llength $unknown_flavour] cells of no known flavour [lrange [lsort -unique $unknown_flavour] 0 4]"
}
check slvt_share [expr {[llength $unknown_flavour] == 0 && $slvt_pct <= $slvt_share_limit_pct}] $detail

# Utilization of the area that macros leave, held under the placement
# density so that an ECO can still be placed
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
set utilization_pct [expr {100.0 * $cell_area / $free_area}]
check utilization [expr {$free_area > 0 && $utilization_pct <= 100.0 * $place_density}] \
    [format "%.1f um2 of standard cells in %.1f um2 of core less %.1f um2 of macros, %.1f%%, limit %.0f%%" \
    $cell_area $core_area $macro_area $utilization_pct [expr {100.0 * $place_density}]]

check placed_cells [expr {$placed_count == $cell_count}] \
    "$placed_count standard cells placed of $cell_count, taps and fill left out, limit all placed"

if {$failures > 0} {
    puts "cell_report: $failures failed"
    exit 1
}
puts "cell_report: all passed"
