# Clock tree of ddr5_einj, built by the tree builder
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $layout_thread_count
load_stage $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRM cells must stand on the site grid, because the legalizer leaves them
# where they are
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc snap_x {x} {
    global block site_width
    set origin [[$block getCoreArea] xMin]
    return [expr {$origin + round(($x - $origin) / double($site_width)) * $site_width}]
}

# A FIRM cell on the site grid, in its row's orientation. The legalizer
# leaves FIRM cells where they are, so a cell that would overlap a tap cell
# or another fixed cell of its row moves right past it: on release 2.3's
# placement five root gates landed on tap cells and the check after hold
# repair stopped the flow.
proc place_firm {inst x y} {
    global block site_width
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            $inst setOrient [$row getOrient]
            break
        }
    }
    set x [snap_x $x]
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
        set moved 0
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED}} {
                continue
            }
            lassign [$other getLocation] other_x other_y
            if {$other_y != $y} {
                continue
            }
            set other_end [expr {$other_x + [[$other getMaster] getWidth]}]
            if {$x < $other_end && $other_x < $x + $width} {
                set origin [[$block getCoreArea] xMin]
                set x [expr {$origin + int(ceil(($other_end - $origin) / double($site_width))) * $site_width}]
                set moved 1
            }
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set progress [open $build_dir/progress.txt a]
puts $progress "\n4_0_tree [clock format [clock seconds] -format %H:%M:%S]"

# Setup repair on placement wires, while the clocks are still ideal
estimate_parasitics -placement
log_figures "placed"
repair_timing -setup -setup_margin $setup_margin_ps
log_figures "placed, after setup repair"

# Each root mux sits beside its clock pin and is held FIRM, because the
# tree builder otherwise moves clock cells to the middle of their sinks.
# The clock port then drives only the mux, and the mux only a root buffer.
set core [$block getCoreArea]
foreach {port mux_name} $clock_roots {
    set pin_box [[$block findBTerm $port] getBBox]
    set mux [$block findInst $mux_name]
    set width [[$mux getMaster] getWidth]
    set row [expr {round($row_height * $dbu)}]
    set inset [expr {round($root_mux_inset * $dbu)}]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $width - $inset)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $row - $inset)}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    place_firm $mux $x $y
}

# Leaf gates drive their own subtree's first buffer over a long wire: the
# x2 cell of the wrapper took 47 ps with a 56 ps slew at SS in a trial, so
# each takes the x4 of the same flavour
set leaf_gate_master [[ord::get_db] findMaster $leaf_gate_cell]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $leaf_gate_wrapper_cell} {
        $inst swapMaster $leaf_gate_master
        incr resized
    }
}
puts "cts: $resized leaf gates to $leaf_gate_cell"

# The SRAM group gate gets a copy for each macro, on the same enable, so
# that each macro's clock is one wire from the hub and can be padded on its
# own. Built as one branch, the seven macros spread over 107 ps at SS.
set sram_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set macro_pins {}
    set other 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
            lappend macro_pins $iterm
        } else {
            incr other
        }
    }
    if {$other > 0 || [llength $macro_pins] < 2} {
        continue
    }
    foreach iterm [lrange $macro_pins 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] sram_gate_copy_$sram_copies]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block sram_gate_copy_clock_$sram_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        incr sram_copies
    }
}
puts "cts: $sram_copies copies of the SRAM group gate"

# Every clock gate on the dfi_clk root net stands in a cluster at the middle
# of the dfi_clk registers, and the free registers hang on one buffer
# there, so that the root net is a trunk to that one spot and each branch
# has exactly one gate between it and the root. Gates spread over the core
# each added trunk levels above them, and free registers on the root net
# pulled the gates down to their own depth (190 ps at SS in a trial).
set dfi_mux [$block findInst [dict get $clock_roots dfi_clk]]
set dfi_root_net ""
foreach iterm [$dfi_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set dfi_root_net [$iterm getNet]
    }
}

# The mux drives one root buffer beside it, and that buffer the trunk to
# the hub: driving the trunk itself, the mux took 53 ps at SS
set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] dfi_trunk_buffer]
set trunk_net [odb::dbNet_create $block dfi_trunk_clock]
$trunk_net setSigType CLOCK
foreach iterm [$dfi_root_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $trunk_net
    }
}
[$trunk_buffer findITerm A] connect $dfi_root_net
[$trunk_buffer findITerm Y] connect $trunk_net
lassign [$dfi_mux getLocation] mux_x mux_y
place_firm $trunk_buffer [expr {$mux_x - [[$trunk_buffer getMaster] getWidth]}] $mux_y
set dfi_root_net $trunk_net
set sum_x 0
set sum_y 0
set count 0
foreach pin [sta::all_registers -clock_pins -clock dfi_clk] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
set row [expr {round($row_height * $dbu)}]
set hub_x [expr {$sum_x / $count}]
set hub_y [expr {[$core yMin] + (($sum_y / $count - [$core yMin]) / $row) * $row}]

set root_gates {}
set free_sinks {}
foreach iterm [$dfi_root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set off_hub 0
    foreach pattern $off_hub_gates {
        if {[string match $pattern [$inst getName]]} {
            set off_hub 1
        }
    }
    if {[string match ICG* [[$inst getMaster] getName]] && !$off_hub} {
        lappend root_gates $inst
    } else {
        lappend free_sinks $iterm
    }
}
set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] free_branch_buffer]
set free_net [odb::dbNet_create $block free_branch_clock]
$free_net setSigType CLOCK
foreach iterm $free_sinks {
    $iterm disconnect
    $iterm connect $free_net
}
[$free_buffer findITerm A] connect $dfi_root_net
[$free_buffer findITerm Y] connect $free_net
lappend root_gates $free_buffer

set columns 4
set pitch [expr {round($root_gate_pitch * $dbu / $site_width) * $site_width}]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set column [expr {$index % $columns}]
    set level [expr {$index / $columns}]
    set x [expr {$hub_x + ($column % 2 ? 1 : -1) * (($column / 2) + 1) * $pitch}]
    set y [expr {$hub_y + (($level + 1) / 2) * ($level % 2 ? 1 : -1) * $row}]
    place_firm $gate $x $y
    incr index
}
puts [format "cts: %d gates and the free-register buffer (%d sinks) at %.1f %.1f um" \
    [expr {[llength $root_gates] - 1}] [llength $free_sinks] [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}]]
detailed_placement

# The event FIFO's clock pins come off their nets, so that the tree builder
# gives them no macro tree of their own. They are hung on their branch in
# the next stage. The SRAM clock pins stay: they are the only sinks of the
# SRAM group gate, and the tree builder balances that branch among the seven
# macros. It is told to ignore the macros' insertion delay, which padded
# every register branch to 427 ps at SS in a trial.
set held_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isClocked] && $net ne "NULL"} {
            lappend held_pins $iterm [$net getName]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $held_pins] / 2}] macro clock pins held off the tree"

# The list goes to the next stage, which hangs the pins
set held_file [open $build_dir/4_0_held_pins.txt w]
foreach {iterm net_name} $held_pins {
    puts $held_file [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name]
}
close $held_file

# Tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
    -sink_clustering_max_diameter $clock_sink_cluster_diameter \
    -repair_clock_nets -apply_ndr none -no_insertion_delay {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

log_figures "tree built"
close $progress
write_stage $build_dir/4_0_tree.odb
