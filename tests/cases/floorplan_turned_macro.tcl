# Floorplan fault for scripts/check_floorplan.tcl: the FIFO macro turned to
# R90, one PHY data pin moved to the north edge and the core one site narrower
# SOURCE_ODB (default build/ddr5_einj/3_place.odb) is read, BAD_ODB written
source flow/settings.tcl

set source [expr {[info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "$build_dir/3_place.odb"}]
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro [$block findInst u_fifo.u_macro]
if {$macro eq "NULL"} {
    error "floorplan_turned_macro: u_fifo.u_macro not found in $source"
}
# A FIRM instance keeps its orientation, so it is released for the turn
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
puts "floorplan_turned_macro: u_fifo.u_macro turned to [$macro getOrient]"

# The pin goes to the middle of the north edge, on that edge's layer
set pin_name {phy_dfi_wrdata[0]}
if {[$block findBTerm $pin_name] eq "NULL"} {
    error "floorplan_turned_macro: no pin $pin_name in $source"
}
set die [$block getDieArea]
set x [expr {round(double([$die xMax] + [$die xMin]) / 2 / $dbu / 0.048) * 0.048 + 0.012}]
set y [expr {double([$die yMax]) / $dbu - $pin_depth / 2}]
place_pin -pin_name $pin_name -layer $vertical_pin_layer -location [list $x $y] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
puts [format "floorplan_turned_macro: %s moved to x %.3f um on the north edge" $pin_name $x]

# The core loses its east column of sites
set core [$block getCoreArea]
set narrow [odb::Rect]
$narrow init [$core xMin] [$core yMin] [expr {[$core xMax] - round($site_width * $dbu)}] [$core yMax]
$block setCoreArea $narrow
puts [format "floorplan_turned_macro: core east edge moved to %.3f um" [expr {double([$narrow xMax]) / $dbu}]]

write_db $::env(BAD_ODB)
