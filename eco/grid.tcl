# Release 1.2 grid ECO of ddr5_einj: an M8 strap of each supply halfway between the old ones
#
# Reason: at full load, the workload's stream window, the static drop of
# release 1.1 reached 2.90% on VDD and 2.94% on VSS against the 3% limit.
# Half of it lies in the M5 and M6 straps, which carry the current from the
# M5-to-M8 stacks, one row of them under each M8 strap 21.6 um apart, to the
# cells in between. A copy of every M8 strap with its stacks and its vias to
# the M9 pins, 10.8 um above the original, halves that distance. The copies
# keep the grid's own geometry, because the M5 and M6 straps repeat every
# 5.4 um. M8 carries supply only, so the copies meet signal wires only at
# the stacks' M6 and M7 pads. Those nets lose their wires and are routed
# again. Cells, M9 pins and the other wires stay as they are.
#
# Input: the final database of release 1.1 (GRID_START). Output:
# $build_dir/eco2_placed.odb and $build_dir/eco2_changes.txt.
source flow/load.tcl
source flow/settings_layout.tcl
set_thread_count 4
read_libraries
read_db $::env(GRID_START)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set progress [open $build_dir/progress.txt a]
puts $progress "\neco2_grid [clock format [clock seconds] -format %H:%M:%S]"

# Via levels that belong to an M8 strap's rows: its stacks down to the M5
# straps and its vias up to the M9 pins
set copied_via_layers {{M5 M6} {M6 M7} {M7 M8} {M8 M9}}

proc via_layers {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc via_of {shape} {
    set via [$shape getTechVia]
    return [expr {$via eq "NULL" ? [$shape getBlockVia] : $via}]
}

# Copies of each M8 strap and of the shapes inside its band
set new_shapes {}
set strap_count 0
set created 0
foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set straps {}
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
                lappend straps [list [$shape yMin] [$shape yMax] $shape]
            }
        }
        set straps [lsort -integer -index 0 $straps]
        if {[llength $straps] < 2} {
            utl::error ECO 50 "$net_name has [llength $straps] M8 straps"
        }
        set shift [expr {([lindex $straps 1 0] - [lindex $straps 0 0]) / 2}]
        foreach strap $straps {
            lassign $strap low high strap_shape
            if {$high + $shift > [$core yMax]} {
                continue
            }
            set band {}
            foreach shape [$swire getWires] {
                if {[$shape yMin] < $low || [$shape yMax] > $high} {
                    continue
                }
                if {[$shape isVia]} {
                    if {[via_layers $shape] in $copied_via_layers} {
                        lappend band $shape
                    }
                } elseif {[[$shape getTechLayer] getName] in {M6 M7 M8}} {
                    lappend band $shape
                }
            }
            foreach shape $band {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [via_of $shape]
                    odb::dbSBox_create $swire $via $x [expr {$y + $shift}] [$shape getWireShapeType]
                    foreach layer [via_layers $shape] {
                        lappend new_shapes [list $layer [$shape xMin] [expr {[$shape yMin] + $shift}] [$shape xMax] [expr {[$shape yMax] + $shift}]]
                    }
                } else {
                    set layer [$shape getTechLayer]
                    odb::dbSBox_create $swire $layer [$shape xMin] [expr {[$shape yMin] + $shift}] \
                        [$shape xMax] [expr {[$shape yMax] + $shift}] [$shape getWireShapeType]
                    lappend new_shapes [list [$layer getName] [$shape xMin] [expr {[$shape yMin] + $shift}] [$shape xMax] [expr {[$shape yMax] + $shift}]]
                }
            }
            incr strap_count
            incr created [llength $band]
            puts $progress [format "%s: M8 strap at y %.3f um copied to %.3f um with %d shapes" $net_name \
                [expr {double($low) / $dbu}] [expr {double($low + $shift) / $dbu}] [llength $band]]
        }
    }
}

# Signal wires that the new M6 and M7 pieces meet. The M5 and M9 pieces lie
# on the old straps and pins, and M8 has no signal wire.
set checked_layers {M6 M7}
set margins {}
foreach layer_name $checked_layers {
    set layer [$tech findLayer $layer_name]
    dict set margins $layer_name [expr {[$layer getPitch] + [$layer getWidth]}]
}
set boxes_by_layer {}
foreach shape $new_shapes {
    lassign $shape layer_name x0 y0 x1 y1
    if {$layer_name in $checked_layers} {
        set margin [dict get $margins $layer_name]
        dict lappend boxes_by_layer $layer_name [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
}

# Rows of new boxes by y, so that each wire is compared with a few
set row_height [expr {2 * $dbu}]
set rows {}
dict for {layer_name boxes} $boxes_by_layer {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
            dict lappend rows $layer_name,$row $box
        }
    }
}

proc meets {layer_name x0 y0 x1 y1} {
    global rows row_height
    for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
        if {![dict exists $rows $layer_name,$row]} {
            continue
        }
        foreach box [dict get $rows $layer_name,$row] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                return 1
            }
        }
    }
    return 0
}

set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set hit 0
    $path_iterator begin $wire
    while {!$hit && [$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set layers [via_layers $shape]
            } else {
                set layers [[$shape getTechLayer] getName]
            }
            foreach layer_name $layers {
                if {$layer_name in $checked_layers && [meets $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
    }
    if {$hit} {
        lappend touched $net
    }
}

# Route those nets again, with the new shapes as blockages
global_route -start_incremental
foreach net $touched {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build_dir/eco2_congestion.rpt
foreach net_name $supply_nets {
    check_power_grid -net $net_name
}

set file [open $build_dir/eco2_changes.txt w]
puts $file "# Changes of the release 1.2 grid ECO, written by eco/grid.tcl"
puts $file "straps $strap_count"
puts $file "shapes $created"
foreach net $touched {
    puts $file "rerouted [$net getName]"
}
close $file
puts $progress "eco2: $strap_count M8 straps copied with their stacks and M9 vias, [llength $touched] signal nets to route again"
close $progress
write_db $build_dir/eco2_placed.odb
