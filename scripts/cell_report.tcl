# Hold buffer area, SLVT share and utilization of the final ddr5_einj
# openroad -no_init -exit scripts/cell_report.tcl (FINAL_ODB overrides the input)
source flow/settings.tcl

set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build_dir/6_final.odb"}]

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

if {![file exists $database]} {
    puts "FAIL input: $database not found"
    exit 1
}
read_db $database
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
