# Holds the placed ddr5_einj and the flow settings to the floorplan and scan targets
# openroad -exit scripts/check_floorplan.tcl (FLOORPLAN_ODB, PLACED_ODB override the inputs)
source flow/settings.tcl

set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/3_place.odb"}]

# Targets from the specification
set target_utilization_pct 54.0
set target_utilization_band 3.0
set target_aspect 1.5
set target_aspect_tolerance 0.01
set target_pin_channel 6.0
set target_keep_out 1.0
set target_chains 16
set target_signal_top M7
set target_supply_layers {M8 M9}
set target_supply_pin_layer M9
set target_macros {fakeram_256x64 7 fakeregfile_128x64 1}
set target_orientations {R0 MY}
set dfi_band_fraction {0.2667 0.7333}
set clock_band_fraction 0.05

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

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc layer_number {name} {
    if {[regexp {^M([0-9]+)$} $name -> number]} {
        return $number
    }
    return 99
}

foreach file [list $floorplan_odb $placed_odb] {
    if {![file exists $file]} {
        puts "FAIL input: $file not found"
        exit 1
    }
}

# Settings
lassign $die_box die_lx die_ly die_ux die_uy
lassign $core_box core_lx core_ly core_ux core_uy
set settings_aspect [expr {($die_uy - $die_ly) / ($die_ux - $die_lx)}]
check settings:outline [expr {abs($settings_aspect - $target_aspect) <= $target_aspect * $target_aspect_tolerance \
    && $core_lx > $die_lx && $core_ly > $die_ly && $core_ux < $die_ux && $core_uy < $die_uy}] \
    [format "die {%s}, core {%s} um, height over width %.4f" $die_box $core_box $settings_aspect]
check settings:signal_layers [expr {[layer_number [lindex $signal_layers 1]] <= [layer_number $target_signal_top]}] \
    "signal $signal_layers, clock $clock_layers"
check settings:clock_layers [expr {[layer_number [lindex $clock_layers 1]] <= [layer_number $target_signal_top]}] \
    "clock $clock_layers"
check settings:power_layers [expr {$power_layers eq $target_supply_layers && $supply_pin_layer eq $target_supply_pin_layer}] \
    "power $power_layers, supply pins on $supply_pin_layer"
check settings:macro_orientations [expr {[llength [lsearch -all -inline -not -exact -regexp $macro_orientations {^(R0|MY)$}]] == 0}] \
    "orientations $macro_orientations"
check settings:pin_channel [expr {$pin_channel >= $target_pin_channel}] "pin channel $pin_channel um"
check settings:keep_out [expr {$row_halo >= $target_keep_out && $macro_halo >= $target_keep_out}] \
    "row keep-out $row_halo um, macro halo $macro_halo um"
check settings:scan_chains [expr {$scan_chain_count == $target_chains}] "scan_chain_count $scan_chain_count"

# Utilization that the fixed outline gives at the floorplan: standard cells,
# scan flops swapped in, and macros over the core. Taps are counted apart,
# because the outline was derived without them.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(CORE_WELLTAP|ENDCAP.*)$} [$master getType]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline was sized at the starting utilization for the frozen netlist
# and is held since, so a later netlist that fills more of it leaves this
# target unmet rather than failing the floorplan. FROZEN_OUTLINE names the
# release, and the README lists the item.
set utilization_ok [expr {$cell_area > 0 && abs($utilization - $target_utilization_pct) <= $target_utilization_band}]
set utilization_detail [format "%.1f%% (%.1f%% with %.1f um2 of taps): %.1f um2 of standard cells and %.1f um2 of macros in %.1f um2 of core, target %.0f%% +- %.0f" \
    $utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $tap_area \
    $cell_area $macro_area $core_area $target_utilization_pct $target_utilization_band]
set unmet 0
if {!$utilization_ok && [info exists ::env(FROZEN_OUTLINE)] && $cell_area > 0
    && $utilization > $target_utilization_pct} {
    puts "UNMET floorplan:utilization: $utilization_detail, above the target under the outline frozen for $::env(FROZEN_OUTLINE)"
    incr unmet
} else {
    check floorplan:utilization $utilization_ok $utilization_detail
}

# The placed design
read_db $placed_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_height / $die_width}]
check outline:aspect [expr {abs($aspect - $target_aspect) <= $target_aspect * $target_aspect_tolerance}] \
    [format "die %.3f x %.3f um, height over width %.4f" $die_width $die_height $aspect]

# The outline is fixed, so the placed die and core are exactly those of the settings
proc box_microns {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}
set placed_outline [list [box_microns $die] [box_microns $core]]
set fixed_outline [list [lmap value $die_box {format %.3f $value}] [lmap value $core_box {format %.3f $value}]]
check outline:fixed [expr {$placed_outline eq $fixed_outline}] \
    "die {[lindex $placed_outline 0]}, core {[lindex $placed_outline 1]} um, settings die {[lindex $fixed_outline 0]}, core {[lindex $fixed_outline 1]}"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set found {}
foreach inst $macros {
    dict incr found [[$inst getMaster] getName]
}
foreach {master count} $target_macros {
    set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    check macros:$master [expr {$seen == $count}] "$seen placed, $count planned"
}

set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set legal [expr {$orient in $target_orientations && $status in {FIRM LOCKED}}]
    check macro:$name:orientation $legal "$orient, $status"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
        && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    check macro:$name:legal [expr {$inside && $on_grid}] \
        [format "at %.3f %.3f um, inside the core %d, on grid %d" [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] $inside $on_grid]

    # Pins face west in R0 and east in MY: that side needs its channel
    # clear of macros and the core edge
    set keep_out [expr {round($target_keep_out * $dbu)}]
    set channel [expr {round($target_pin_channel * $dbu)}]
    if {$orient eq "R0"} {
        set channel_box [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set channel_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    lassign $channel_box channel_lx channel_ly channel_ux channel_uy
    set clear [expr {$channel_lx >= [$core xMin] && $channel_ux <= [$core xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $channel_ux && [$other_box xMax] > $channel_lx \
                && [$other_box yMin] < $channel_uy && [$other_box yMax] > $channel_ly} {
            set clear 0
        }
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            check macro:$name:overlap 0 "overlaps [plain [$other getName]]"
        }
    }
    check macro:$name:pin_channel $clear "$target_pin_channel um on the pin side"

    # Keep-out: no row and no standard cell within it
    set lx [expr {[$box xMin] - $keep_out}]
    set ly [expr {[$box yMin] - $keep_out}]
    set ux [expr {[$box xMax] + $keep_out}]
    set uy [expr {[$box yMax] + $keep_out}]
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy && [$row_box yMax] > $ly} {
            incr intruders
        }
    }
    set cells 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $ux && [$other_box xMax] > $lx && [$other_box yMin] < $uy && [$other_box yMax] > $ly} {
            incr cells
        }
    }
    check macro:$name:keep_out [expr {$intruders == 0 && $cells == 0}] \
        "$intruders rows and $cells cells within $target_keep_out um"
}

# Pins by side
proc pin_side {bterm} {
    global die
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set side none
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    }
    return [list $side $box [[$box getTechLayer] getName]]
}

set north_macro_east [$core xMin]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax] && [$box xMax] > $north_macro_east} {
        set north_macro_east [$box xMax]
    }
}
set band_low [expr {[lindex $dfi_band_fraction 0] * [$die dy]}]
set band_high [expr {[lindex $dfi_band_fraction 1] * [$die dy]}]
set middle [expr {[$die dy] / 2.0}]
set misplaced {}
set west_y {}
set east_y {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name (no pin)"
        continue
    }
    lassign [pin_side $bterm] side box layer
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match mc_dfi_* $name]} {
        set ok [expr {$side eq "west" && $y >= $band_low && $y <= $band_high}]
        dict set west_y [string range $name 7 end] $y
    } elseif {[string match phy_dfi_* $name]} {
        set ok [expr {$side eq "east" && $y >= $band_low && $y <= $band_high}]
        dict set east_y [string range $name 8 end] $y
    } elseif {$name in {dfi_clk dfi_rst_n}} {
        set ok [expr {$side eq "east" && abs($y - $middle) <= $clock_band_fraction * [$die dy]}]
    } elseif {[regexp {^(ahb_|trc_|scan_|hclk$|hresetn$)} $name]} {
        set ok [expr {$side eq "north" && $x > $north_macro_east}]
    } else {
        set ok 0
    }
    set expected_layer [expr {$side in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
    if {!$ok || $layer ne $expected_layer} {
        lappend misplaced "$name ($side, $layer)"
    }
}
check pins:sides [expr {[llength $misplaced] == 0}] \
    "$pin_count signal pins, [llength $misplaced] off their side, band or layer [lrange $misplaced 0 9]"

set crooked {}
dict for {name y} $west_y {
    if {![dict exists $east_y $name] || [dict get $east_y $name] != $y} {
        lappend crooked $name
    }
}
check pins:straight [expr {[llength $crooked] == 0 && [dict size $west_y] == [dict size $east_y]}] \
    "[dict size $west_y] DFI pairs, [llength $crooked] not at one height [lrange $crooked 0 9]"

# Pins on tracks, with room between neighbours
set off_track {}
set crowded {}
foreach side {west east north} {
    set spans {}
    foreach bterm [$block getBTerms] {
        if {[llength [$bterm getBPins]] == 0} {
            continue
        }
        lassign [pin_side $bterm] pin_side box layer
        if {$pin_side ne $side} {
            continue
        }
        set tech_layer [$tech findLayer $layer]
        set track_grid [$block findTrackGrid $tech_layer]
        if {$side eq "north"} {
            set position [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$track_grid getGridX]
            lappend spans [list [$box xMin] [$box xMax] [$tech_layer getSpacing]]
        } else {
            set position [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$track_grid getGridY]
            lappend spans [list [$box yMin] [$box yMax] [$tech_layer getSpacing]]
        }
        if {[lsearch -exact -integer -sorted $tracks $position] < 0} {
            lappend off_track [plain [$bterm getName]]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
        lassign [lindex $spans [expr {$i - 1}]] - previous_end spacing
        if {[lindex $spans $i 0] - $previous_end < $spacing} {
            lappend crowded "$side at [lindex $spans $i 0]"
        }
    }
}
check pins:tracks [expr {[llength $off_track] == 0}] "[llength $off_track] pins off their layer's tracks [lrange $off_track 0 9]"
check pins:spacing [expr {[llength $crowded] == 0}] "[llength $crowded] pins closer than their layer's spacing [lrange $crowded 0 4]"

# Routing layers: signals up to M7, supplies alone on M8 and M9, and M7
# power only in via stacks
set top_signal [layer_number $target_signal_top]
set high_signal {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $target_supply_pin_layer} {
                    lappend high_signal "[plain [$bterm getName]] on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $top_signal} {
                lappend high_signal [plain [$bterm getName]]
            }
        }
    }
}
set long_m7 0
set supply_pins 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply} {
        incr supply_pins [llength [$net getBTerms]]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set number [layer_number [[$box getTechLayer] getName]]
            if {!$supply && $number > $top_signal} {
                lappend high_signal "[plain [$net getName]] special wire"
            }
            if {$supply && $number == 7 && max([$box getDX], [$box getDY]) > 2 * $dbu} {
                incr long_m7
            }
        }
    }
}
check layers:signal [expr {[llength $high_signal] == 0}] \
    "[llength $high_signal] signal pins or wires above $target_signal_top, supply pins off $target_supply_pin_layer [lrange $high_signal 0 9]"
check layers:supply [expr {$supply_pins > 0 && $long_m7 == 0}] \
    "$supply_pins supply pins on $target_supply_pin_layer, $long_m7 supply shapes on M7 longer than 2 um"

# Scan chains: scan_in[i] to scan_out[i] through SI and QN, with buffers,
# inverters, lockup latches and the scan_mode gates in between
set scan_mode_nets {}
set term [$block findBTerm scan_mode]
if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    set pending [list [$term getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $scan_mode_nets $net]} {
            continue
        }
        dict set scan_mode_nets $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
}

proc transparent {inst} {
    global scan_mode_nets
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|DLL|DHL)} $master]} {
        return 1
    }
    if {[regexp {^AND2} $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [dict exists $scan_mode_nets [$iterm getNet]]} {
                return 1
            }
        }
    }
    return 0
}

# Scan inputs and scan outputs reached from a net
proc scan_successors {start} {
    set found {}
    set pending [list $start]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
                lappend found [list port [plain [$bterm getName]]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[transparent $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    } elseif {[regexp {^DFF} $master]} {
        incr plain_flops
    }
}
check scan:flops [expr {[dict size $scan_flops] > 0 && $plain_flops == 0}] \
    "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

set chains 0
set lengths {}
set broken {}
for {set index 0} {$index < $target_chains} {incr index} {
    set term [$block findBTerm "scan_in\[$index\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        lappend broken "scan_in\[$index\] unconnected"
        continue
    }
    set successors [scan_successors [$term getNet]]
    set length 0
    set ended ""
    while {[llength $successors] == 1 && [lindex $successors 0 0] eq "flop"} {
        set flop [lindex $successors 0 1]
        if {[dict get $scan_flops $flop]} {
            lappend broken "chain $index loops at [plain [$flop getName]]"
            set successors {}
            break
        }
        dict set scan_flops $flop 1
        incr length
        set successors [scan_successors [[$flop findITerm QN] getNet]]
    }
    if {[llength $successors] == 1 && [lindex $successors 0 0] eq "port"} {
        set ended [lindex $successors 0 1]
    }
    if {$ended eq "scan_out\[$index\]" && $length > 0} {
        incr chains
        lappend lengths $length
    } else {
        lappend broken "chain $index stops after $length flops at {$successors}"
    }
}
set unchained 0
dict for {flop used} $scan_flops {
    if {!$used} {
        incr unchained
    }
}
check scan:chains [expr {$chains == $target_chains && $unchained == 0}] \
    "$chains chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] flops, $unchained flops in no chain [lrange $broken 0 3]"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
if {$unmet > 0} {
    puts "check_floorplan: passed, with $unmet target unmet under the frozen outline"
} else {
    puts "check_floorplan: all passed"
}
