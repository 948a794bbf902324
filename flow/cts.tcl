# Clock tree of ddr5_einj
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $layout_thread_count
load_stage $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set progress [open $build_dir/progress.txt a]
puts $progress "\n4_cts [clock format [clock seconds] -format %H:%M:%S]"

proc report_value {command} {
    sta::redirect_string_begin
    {*}$command
    return [lindex [sta::redirect_string_end] end]
}

proc log_figures {stage} {
    global progress
    set line [format "%s: setup wns %s ps tns %s ps, hold wns %s ps" $stage \
        [report_value {report_wns -max}] [report_value {report_tns -max}] [report_value {report_wns -min}]]
    puts $line
    puts $progress $line
    flush $progress
}

# Setup repair on placement wires, while the clocks are still ideal
estimate_parasitics -placement
log_figures "placed"
repair_timing -setup -setup_margin $setup_margin_ps
log_figures "placed, after setup repair"

# Each root mux sits beside its clock pin, so that the tree starts at the
# edge and not wherever placement pulled the mux towards the scan pins
set core [$block getCoreArea]
foreach {port mux_name} $clock_roots {
    set pin_box [[$block findBTerm $port] getBBox]
    set mux [$block findInst $mux_name]
    set width [[$mux getMaster] getWidth]
    set row [expr {round($row_height * $dbu)}]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $row)}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
}
detailed_placement

# Macro clock pins come off their nets, so that the tree builder gives them
# no macro tree of its own. They are hung on the built tree below.
set held_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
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

# Tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
    -sink_clustering_max_diameter $clock_sink_cluster_diameter \
    -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang a pin on the tap of a tree whose driver latency at SS lies nearest
# the target, with distance weighed against the latency error
proc hang_on_tree {iterm root_net clock target_ps {extra_ps 0}} {
    global block dbu tap_distance_weight tap_wire_ps_per_um tap_max_distance
    lassign [$iterm getAvgXY] found x y
    update_arrivals
    set best ""
    foreach net [tree_nets $root_net] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sram_clock_* [$net getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance > $tap_max_distance || [string match *_regs [$net getName]] || $net eq $root_net} {
            continue
        }
        set latency [clock_latency [get_pins [iterm_name $driver]] $clock ss]
        if {$latency eq ""} {
            continue
        }
        set arrival [expr {$latency + $extra_ps + $tap_wire_ps_per_um * $distance}]
        set cost [expr {abs($arrival - $target_ps) + $tap_distance_weight * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $latency $distance]
        }
    }
    if {$best eq ""} {
        # Nothing near enough: the nearest tap of any reach
        set cap $tap_max_distance
        set tap_max_distance 1e9
        set line [hang_on_tree $iterm $root_net $clock $target_ps $extra_ps]
        set tap_max_distance $cap
        return $line
    }
    lassign $best cost net latency distance
    $iterm connect $net
    return [format "%s on %s (driver %.1f ps at %.1f um, target %.1f ps)" \
        [iterm_name $iterm] [$net getName] $latency $distance $target_ps]
}

proc nominal_latency {clock corner} {
    update_arrivals
    set values {}
    foreach pin [sta::all_registers -clock_pins -clock $clock] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set latency [clock_latency $pin $clock $corner]
            if {$latency ne ""} {
                lappend values $latency
            }
        }
    }
    return [mean $values]
}

# Delay chains behind the hclk and trc_clk root muxes, sized in two steps:
# a first guess at 20 ps a buffer, then the rest at the measured step
proc mean_latency {clock} {
    update_arrivals
    set values {}
    foreach pin [sta::all_registers -clock_pins -clock $clock] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set latency [clock_latency $pin $clock ss]
            if {$latency ne ""} {
                lappend values $latency
            }
        }
    }
    return [mean $values]
}

proc add_root_delay {mux_name count} {
    global block root_delay_buffer
    set mux [$block findInst $mux_name]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set root_net [$output getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    set tail_net $root_net
    lassign [$mux getLocation] x y
    set master [[ord::get_db] findMaster $root_delay_buffer]
    set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] root_delay_*]]
    for {set index $first} {$index < $first + $count} {incr index} {
        set buffer [odb::dbInst_create $block $master root_delay_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block root_delay_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $tail_net
        [$buffer findITerm Y] connect $net
        set tail_net $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tail_net
    }
}

set target [mean_latency dfi_clk]
foreach {clock mux_name} $balanced_roots {
    set before [mean_latency $clock]
    set count [expr {max(0, int(($target - $before) / 20.0))}]
    add_root_delay $mux_name $count
    estimate_parasitics -placement
    set after [mean_latency $clock]
    if {$count > 0 && $after > $before} {
        set more [expr {max(0, int(round(($target - $after) / (($after - $before) / $count))))}]
        add_root_delay $mux_name $more
        estimate_parasitics -placement
        incr count $more
    }
    puts [format "cts: %s delayed by %d buffers, mean %.1f ps to %.1f ps against dfi_clk %.1f ps" \
        $clock $count $before [mean_latency $clock] $target]
}

# Macro clock pins: the SRAMs lead the flops by their scheduled offset, the
# FIFO's clocks come at the mean latency of their own domain
set root_clocks {}
foreach {port mux_name} $clock_roots {
    set mux [$block findInst $mux_name]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set root_clocks [[$iterm getNet] getName] [list $port [$iterm getNet]]
        }
    }
}

# Each SRAM gets a branch buffer of its own beside its clock pin, so that
# the long wire to an early tap loads no leaf of the flops
set sram_buffer_master [[ord::get_db] findMaster $sram_branch_buffer]
set clock_hangs {}
set hang_targets {}
set index 0
foreach {iterm net_name} $held_pins {
    lassign [dict get $root_clocks $net_name] clock root_net
    if {![dict exists $clock_hangs $clock]} {
        dict set clock_hangs $clock [nominal_latency $clock ss]
    }
    set target [dict get $clock_hangs $clock]
    set sink $iterm
    set extra 0
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
        set target [expr {$target + $sram_offset_ps}]
        set extra $sram_branch_delay_ps
        set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
        set branch [odb::dbNet_create $block sram_clock_$index]
        $branch setSigType CLOCK
        lassign [$iterm getAvgXY] found x y
        set row [expr {round($row_height * $dbu)}]
        $buffer setLocation [expr {$x - round($sram_buffer_offset * $dbu)}] [expr {($y / $row) * $row}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $branch
        $iterm connect $branch
        set sink [$buffer findITerm A]
        incr index
    }
    puts "cts: [hang_on_tree $sink $root_net $clock $target $extra]"
    dict set hang_targets $sink [list $iterm $root_net $clock $target $extra]
}
estimate_parasitics -placement

# The tap's wire and the branch buffer make the pin later than the tap's
# driver, so each pin that misses its target by more than 5 ps is hung
# again with the target moved by its miss
update_arrivals
dict for {sink hang} $hang_targets {
    lassign $hang iterm root_net clock target extra
    set miss [expr {[clock_latency [get_pins [iterm_name $iterm]] $clock ss] - $target}]
    if {abs($miss) > 5} {
        $sink disconnect
        puts "cts: [hang_on_tree $sink $root_net $clock [expr {$target - $miss}] $extra], missed by [format %.1f $miss] ps"
    }
}
estimate_parasitics -placement

# Decode slot registers: their gate moves to an earlier tap, so that the
# whole branch below it leads the flops by the scheduled offset
set groups [clock_groups ss]
set decode_shift [expr {[dict get $clock_hangs dfi_clk] + $decode_offset_ps - [lindex [dict get $groups decode ss] 1]}]
set gate_clock [[$block findInst $decode_gate] findITerm CLK]
set gate_net [$gate_clock getNet]
update_arrivals
set gate_latency [clock_latency [get_pins [iterm_name $gate_clock]] dfi_clk ss]
$gate_clock disconnect
set decode_target [expr {$gate_latency + $decode_shift}]
puts "cts: [hang_on_tree $gate_clock [lindex [dict get $root_clocks dfi_clock] 1] dfi_clk $decode_target]"
if {[llength [$gate_net getITerms]] == 1} {
    # The leaf that fed only the gate is left without loads
    set orphan [[$gate_net getFirstOutput] getInst]
    puts "cts: removed [$orphan getName], which drove only the decode gate"
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $gate_net
}

# Hung pins load the taps they hang on and slow the flops below them, which
# moved the nominal mean by 14 ps in run r09. Both groups, and the FIFO's
# clocks, are trimmed against the means measured afterwards.
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set groups [clock_groups ss]
    set means [dict create dfi_clk [lindex [dict get $groups nominal ss] 1]]
    foreach {clock mux_name} $balanced_roots {
        dict set means $clock [mean_latency $clock]
    }
    update_arrivals
    dict for {sink hang} $hang_targets {
        lassign $hang iterm root_net clock target extra
        set goal [dict get $means $clock]
        if {$extra != 0} {
            set goal [expr {$goal + $sram_offset_ps}]
        }
        set miss [expr {[clock_latency [get_pins [iterm_name $iterm]] $clock ss] - $goal}]
        if {abs($miss) > 5} {
            $sink disconnect
            set target [expr {$target - $miss}]
            dict set hang_targets $sink [list $iterm $root_net $clock $target $extra]
            puts "cts: trim [hang_on_tree $sink $root_net $clock $target $extra], missed by [format %.1f $miss] ps"
        }
    }
    set miss [expr {[lindex [dict get $groups decode ss] 1] - [dict get $means dfi_clk] - $decode_offset_ps}]
    if {abs($miss) > 5} {
        $gate_clock disconnect
        set decode_target [expr {$decode_target - $miss}]
        puts "cts: trim [hang_on_tree $gate_clock [lindex [dict get $root_clocks dfi_clock] 1] dfi_clk $decode_target], missed by [format %.1f $miss] ps"
    }
}
estimate_parasitics -placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set groups [clock_groups {ss ff}]
puts [format_clock_groups $groups]
puts $progress "clock groups after the tree, before repair (ps):\n[format_clock_groups $groups]"
log_figures "tree built"

# Repair after the tree, hold against both corners with a small margin
repair_timing -setup -setup_margin $setup_margin_ps
log_figures "after setup repair"
write_stage $build_dir/4_1_tree.odb
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
log_figures "after hold repair"
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $build_dir/4_cts.rpt
report_cts -out_file $build_dir/4_cts_tree.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set groups [clock_groups {ss ff}]
puts [format_clock_groups $groups]
puts $progress "clock groups after repair (ps):\n[format_clock_groups $groups]"
log_figures "4_cts"
close $progress

write_stage $build_dir/4_cts.odb
