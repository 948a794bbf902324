# Cell fault for scripts/cell_report.tcl: 40% of the cells moved to SLVT and
# enough unconnected hold buffers to fill the core past the placement density,
# the last ten of them left unplaced
# SOURCE_ODB (default build/ddr5_einj/6_final.odb) is read, BAD_ODB written
source flow/settings.tcl

set source [expr {[info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "$build_dir/6_final.odb"}]
read_db $source
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells and the free core area, as the report counts them
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]

# Hold buffers up to 5 points over the placement density, and at least
# enough for 10% of the cell area in hold buffers with ten left unplaced,
# since a netlist that already fills the core past that density needs none
# for the first (release 2.5's final database: 68.5% of the free core)
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set added [expr {int(ceil((($place_density + 0.05) * $free_area - $cell_area) / $buffer_area))}]
set least [expr {int(ceil(0.10 * $cell_area / $buffer_area)) + 10}]
if {$added < $least} {
    set added $least
}
for {set index 0} {$index < $added} {incr index} {
    set inst [odb::dbInst_create $block $buffer hold[expr {900000 + $index}]]
    if {$index < $added - 10} {
        $inst setLocation [$core xMin] [$core yMin]
        $inst setPlacementStatus PLACED
    }
}
puts [format "cells_hold_slvt: %d hold buffers of %.1f um2 added to %d cells" $added \
    [expr {$added * $buffer_area}] [llength $cells]]

# SLVT twins for 40% of all cells, new buffers counted
set wanted [expr {int(ceil(0.40 * ([llength $cells] + $added)))}]
set swapped 0
foreach inst $cells {
    if {$swapped >= $wanted} {
        break
    }
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
if {$swapped < $wanted} {
    error "cells_hold_slvt: only $swapped of $wanted cells have an SLVT twin"
}
puts "cells_hold_slvt: $swapped cells swapped to SLVT"

write_db $::env(BAD_ODB)
