# Clock fault for scripts/clock_report.tcl: the dfi_clk leaf buffers of the
# east half, the decode slot leaves and the last buffer before each SRAM
# clock pin become HB1xp67, so that nets and parasitics stay as they are
# SOURCE_ODB (default build/ddr5_einj/6_final.odb) is read, BAD_ODB written
source flow/settings.tcl
source flow/settings_layout.tcl

set source [expr {[info exists ::env(SOURCE_ODB)] ? $::env(SOURCE_ODB) : "$build_dir/6_final.odb"}]
read_db $source
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

# Buffers that drive flop clock pins, below every gate of a tree
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [$net getFirstOutput]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && $driver ne "NULL"
                    && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                dict set leaves [$driver getInst] 1
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $leaves]
}

proc root_net {name} {
    global block
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock_slow_branches: $name drives no net"
}

proc slow_down {insts} {
    global slow
    set count 0
    foreach inst $insts {
        if {![$inst swapMaster $slow]} {
            error "clock_slow_branches: [$inst getName] keeps [[$inst getMaster] getName]"
        }
        incr count
    }
    return $count
}

# Leaves east of the middle of the core, the decode leaves wherever they are
set decode_leaves [leaf_buffers [root_net $decode_gate]]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set east {}
foreach inst [leaf_buffers [root_net [dict get $clock_roots dfi_clk]]] {
    lassign [$inst getLocation] x y
    if {$x > $middle && $inst ni $decode_leaves} {
        lappend east $inst
    }
}
puts "clock_slow_branches: [slow_down $east] leaf buffers in the east half"
puts "clock_slow_branches: [slow_down $decode_leaves] decode leaves"

# The last buffer before each SRAM clock pin
set branches {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            lappend branches $driver
        }
    }
}
if {[llength $branches] == 0} {
    error "clock_slow_branches: no buffer drives an SRAM clock pin"
}
puts "clock_slow_branches: [slow_down $branches] SRAM branch buffers"

write_db $::env(BAD_ODB)
