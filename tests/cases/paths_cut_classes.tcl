# Path fault for scripts/path_report.tcl: the shadow state flops lose their
# D pins, the write store macros their clock pins and every clock gate its
# enable, so that four classes at SS have no path. Nets change, so the copy
# is timed with placement estimates.
# SOURCE_ODB (default build/ddr5_einj/6_final.odb) is read, BAD_ODB written
source flow/settings.tcl

set source [expr {[info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "$build_dir/6_final.odb"}]
read_db $source
set block [ord::get_db_block]

set cut [dict create D 0 clk 0 ENA 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ([string match u_shadow.open_q* $name] || [string match u_shadow.row_bank*.row_q* $name])} {
        set pin D
    } elseif {[[$inst getMaster] isBlock] && [string match u_retry.u_store.* $name]} {
        set pin clk
    } elseif {[string match ICG* $master]} {
        set pin ENA
    } else {
        continue
    }
    [$inst findITerm $pin] disconnect
    dict incr cut $pin
}
dict for {pin count} $cut {
    if {$count == 0} {
        error "paths_cut_classes: no $pin pin found to cut in $source"
    }
    puts "paths_cut_classes: $count $pin pins disconnected"
}

write_db $::env(BAD_ODB)
