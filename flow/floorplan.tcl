# Floorplan of ddr5_einj
source flow/load.tcl

read_technology
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
setup_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc snap {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Outline, fixed at RTL freeze
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
lassign $die_box - - die_width die_height
lassign $core_box core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# The write store row must fit: five macros, each with its pin channel, and
# the keep-out east of the last one
set db [ord::get_db]
set ram [$db findMaster fakeram_256x64]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set store_row_width [expr {5 * ($pin_channel + $ram_width) + $row_halo}]
if {$core_width < $store_row_width} {
    utl::error FLW 10 [format "core width %.2f um is below the write store row, %.2f um" $core_width $store_row_width]
}
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Macros by master and hierarchy
set history {}
set store {}
set fifo {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set index [lindex [regexp -all -inline {[0-9]+} $name] end]
    if {$master eq $fifo_master} {
        lappend fifo [list 0 $inst]
    } elseif {[$inst isBlock] && [regexp $history_pattern $name] && $index ne ""} {
        lappend history [list $index $inst]
    } elseif {[$inst isBlock] && [regexp $store_pattern $name] && $index ne ""} {
        lappend store [list $index $inst]
    } elseif {[$inst isBlock]} {
        utl::error FLW 11 "macro $name is neither history, write store nor FIFO"
    }
}
foreach {group count} [list history 2 store 5 fifo 1] {
    set indices [lsort -integer [lmap entry [set $group] {lindex $entry 0}]]
    if {[llength [set $group]] != $count || ($group ne "fifo" && $indices ne [lsearch -all $indices *])} {
        utl::error FLW 12 "found $group macros [lmap entry [set $group] {[lindex $entry 1] getName}], expected $count numbered from 0"
    }
}

# Pins face west, so each macro has its pin channel on its west side. The
# write store runs along the south edge from WS0 in the west; history 0, 1
# and the FIFO fill the north-west corner, the FIFO nearest the trace pins.
set north_macros [concat [lsort -integer -index 0 $history] $fifo]
set south_macros [lsort -integer -index 0 $store]
set placed_macros {}
foreach {edge macros} [list south $south_macros north $north_macros] {
    set x $core_lx
    foreach entry $macros {
        set inst [lindex $entry 1]
        set master [$inst getMaster]
        set x [expr {$core_lx + [snap [expr {$x + $pin_channel - $core_lx}] $site_width]}]
        if {$edge eq "south"} {
            set y $core_ly
        } else {
            set y [expr {$core_uy - [microns [$master getHeight]]}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        lappend placed_macros $inst
        set x [expr {$x + [microns [$master getWidth]]}]
    }
    if {$edge eq "south"} {
        set south_macro_east $x
    }
}
set north_macro_east $x

# Keep-outs: rows are cut around every macro by tapcell. A pin channel keeps
# under 4 um of rows, which global placement overfills with the capture
# registers until legalization fails, so each channel gets a soft blockage.
foreach inst $placed_macros {
    set box [$inst getBBox]
    set lx [microns [$box xMin]]
    set ly [microns [$box yMin]]
    set uy [microns [$box yMax]]
    odb::dbBox_create $inst [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}] \
        [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}]
    create_blockage -region [list [expr {$lx - $pin_channel}] $ly $lx $uy] -soft
}

# A strip east of WS4 narrower than two pin channels would fill with logic
# that has to route out through its mouth
set strip [expr {$core_ux - $south_macro_east}]
if {$strip > 0 && $strip < 2 * $pin_channel} {
    create_blockage -region [list $south_macro_east $core_ly $core_ux [expr {$core_ly + $ram_height}]] -soft
}

# Taps and end caps in every row that is left
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo

# Pins
proc pin_list {prefix} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $prefix* $name]} {
            lappend names $name
        }
    }
    return $names
}

# DFI pins pair up across the block in one order: per phase the command
# group (CS_n, CA, parity, alert), then the write data per beat, which runs
# toward the write store in the south. The top of the band takes phase 0.
set dfi_order {}
for {set phase 0} {$phase < 4} {incr phase} {
    lappend dfi_order cs_n\[[expr {2 * $phase}]\] cs_n\[[expr {2 * $phase + 1}]\]
    for {set bit 0} {$bit < 14} {incr bit} {
        lappend dfi_order address\[[expr {14 * $phase + $bit}]\]
    }
    lappend dfi_order parity\[$phase\] alert_n\[$phase\]
}
for {set phase 0} {$phase < 4} {incr phase} {
    lappend dfi_order wrdata_en\[$phase\]
    for {set bit [expr {80 * $phase}]} {$bit < 80 * ($phase + 1)} {incr bit} {
        lappend dfi_order wrdata\[$bit\]
    }
}
set dfi_count [llength $dfi_order]
foreach prefix [list $west_prefix $east_prefix] {
    if {[llength [pin_list $prefix]] != $dfi_count} {
        utl::error FLW 13 "$prefix has [llength [pin_list $prefix]] pins, the pin order has $dfi_count"
    }
}

# The clock and reset sit in a gap at the middle of the band
set gap_slots [expr {[llength $east_middle_pins] + 2}]
set slots [expr {$dfi_count + $gap_slots}]
set band_low [expr {[lindex $dfi_band 0] * $die_height}]
set band_high [expr {[lindex $dfi_band 1] * $die_height}]
# M4 rows and M5 columns share one track pitch and offset
set track 0.048
set track_offset 0.012
set pitch [expr {floor(($band_high - $band_low) / $slots / $track) * $track}]
set first_y [expr {$track_offset + round(($band_high + $band_low + ($slots - 1) * $pitch) / 2 / $track) * $track}]
set half [expr {$dfi_count / 2}]
set y $first_y
set index 0
foreach name $dfi_order {
    if {$index == $half} {
        set gap_top $y
        set y [expr {$y - $gap_slots * $pitch}]
    }
    place_pin -pin_name $west_prefix$name -layer $horizontal_pin_layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    place_pin -pin_name $east_prefix$name -layer $horizontal_pin_layer -location [list [expr {$die_width - $pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    set dfi_bottom $y
    set y [expr {$y - $pitch}]
    incr index
}
set y [expr {$gap_top - $pitch}]
foreach name $east_middle_pins {
    place_pin -pin_name $name -layer $horizontal_pin_layer -location [list [expr {$die_width - $pin_depth / 2}] $y] \
        -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
puts [format "pins: %d DFI pairs at %.3f um pitch, y %.3f to %.3f um" $dfi_count $pitch $dfi_bottom $first_y]

# North pins east of the north macros: trace next to the FIFO, then AHB, then scan
set north_order {}
foreach pattern $north_pin_patterns {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $north_order} {
            lappend north_order $name
        }
    }
}
set north_order [lsort -dictionary $north_order]
set north_order [concat \
    [lsearch -all -inline -glob $north_order trc_*] \
    [lsearch -all -inline -glob $north_order hclk] [lsearch -all -inline -glob $north_order hresetn] \
    [lsearch -all -inline -glob $north_order ahb_*] \
    [lsearch -all -inline -glob $north_order scan_*]]
set north_first [expr {$north_macro_east + $north_pin_start_gap}]
set north_pitch [expr {floor(($core_ux - $north_first) / [llength $north_order] / $track) * $track}]
set x [expr {$track_offset + [snap [expr {$north_first - $track_offset}] $track]}]
foreach name $north_order {
    place_pin -pin_name $name -layer $vertical_pin_layer -location [list $x [expr {$die_height - $pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}
puts [format "pins: %d north pins at %.3f um pitch from x %.3f um" [llength $north_order] $north_pitch $north_first]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 14 "pins without a place: $unplaced"
}

# Scan flops replace plain flops before the grid and placement
source $scan_swap_script

# Utilization that the fixed outline gives, with the scan flops and without
# taps, as the outline was derived
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(CORE_WELLTAP|ENDCAP.*)$} [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, utilization %.1f%% of the core" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
report_design_area
write_stage $build_dir/2_floorplan.odb
