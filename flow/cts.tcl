# Clock tree of ddr5_einj: branches balanced, offset groups, repair
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
set_thread_count $layout_thread_count
load_stage $build_dir/4_0_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set progress [open $build_dir/progress.txt a]
puts $progress "\n4_cts [clock format [clock seconds] -format %H:%M:%S]"

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Root nets of the three clocks
set root_clocks {}
foreach {port mux_name} $clock_roots {
    set mux [$block findInst $mux_name]
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set root_clocks [[$iterm getNet] getName] [list $port [$iterm getNet]]
        }
    }
}

# Macro clock pins that the tree stage held off
set held_pins {}
set held_file [open $build_dir/4_0_held_pins.txt]
foreach line [split [string trim [read $held_file]] "\n"] {
    lassign $line inst_name pin_name net_name
    lappend held_pins [[$block findInst $inst_name] findITerm $pin_name] $net_name
}
close $held_file

# Hang a pin on the tap of a tree whose driver latency at SS lies nearest
# the target, with distance weighed against the latency error
proc hang_on_tree {iterm root_net clock target_ps {extra_ps 0} {allow_root 0}} {
    global block dbu tap_distance_weight tap_wire_ps_per_um tap_max_distance pad_buffer pad_chain_buffer
    lassign [$iterm getAvgXY] found x y
    update_arrivals
    set best ""
    foreach net [tree_nets $root_net] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sram_clock_* [$net getName]]} {
            continue
        }

        # A net inside a pad chain has a small driver, which a long wire to
        # a macro pin would slow for every register below it
        if {$pad_chain_buffer ne $pad_buffer && [[[$driver getInst] getMaster] getName] eq $pad_chain_buffer} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance > $tap_max_distance || [string match *_regs [$net getName]] || ($net eq $root_net && !$allow_root)} {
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
        set line [hang_on_tree $iterm $root_net $clock $target_ps $extra_ps $allow_root]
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

# Branches of dfi_clk: the gates on the root tree and the free-register
# buffer beside them. Built without the tree builder's own balancing, whose
# delay buffers sat above the gates and kept switching in idle, each branch
# is padded up to the latest one by delay buffers behind its gate, where
# they stop with it. The SRAM group gates and the decode slot gate follow,
# at their scheduled offsets.
set dfi_root [lindex [dict get $root_clocks dfi_clock] 1]
set sram_gates {}
set branch_gates {}
foreach gate [root_gates $dfi_root] {
    set registers [branch_registers [[$gate findITerm GCLK] getNet]]
    set masters [lsort -unique [lmap iterm $registers {[[$iterm getInst] getMaster] getName}]]
    if {$masters eq $sram_master} {
        lappend sram_gates $gate
    } else {
        dict set branch_gates $gate $registers
    }
}
if {[llength $sram_gates] == 0} {
    error "cts: no gate drives only SRAM clock pins"
}
set free_buffer [$block findInst free_branch_buffer]
dict set branch_gates $free_buffer [branch_registers [[$free_buffer findITerm Y] getNet]]
set decode_pins [branch_registers [[[$block findInst $decode_gate] findITerm GCLK] getNet]]
puts "cts: [dict size $branch_gates] branches on the dfi_clk root, SRAM group gates [lmap gate $sram_gates {$gate getName}]"

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc nominal_mean {} {
    set groups [clock_groups ss]
    return [lindex [dict get $groups nominal ss] 1]
}

# Move a gate so that the pins below it reach a target, by delay buffers
# when they are early and by an earlier tap when they are late
proc place_group {gate pins root_net target label} {
    global delay_step_ps
    update_arrivals
    set clock [$gate findITerm CLK]
    set mean [pins_mean_latency $pins dfi_clk ss]
    set miss [expr {$mean - $target}]
    if {abs($miss) <= 5} {
        return
    }
    if {$miss < 0} {
        set count [expr {max(1, int(round(-$miss / $delay_step_ps)))}]
        delay_output [$gate findITerm GCLK] $count ${label}_delay
        puts [format "cts: %s %.1f ps early against %.1f ps, %d delay buffers behind its gate" $label [expr {-$miss}] $target $count]
    } else {
        set arrival [clock_latency [get_pins [iterm_name $clock]] dfi_clk ss]
        $clock disconnect
        puts [format "cts: %s %.1f ps late against %.1f ps, %s" $label $miss $target \
            [hang_on_tree $clock $root_net dfi_clk [expr {$arrival - $miss}] 0 1]]
    }
}

# Register latencies at SS, by pin name, of the flops without an offset
proc nominal_latencies {decode_pins} {
    update_arrivals
    set latencies {}
    foreach pin [sta::all_registers -clock_pins -clock dfi_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || $iterm in $decode_pins} {
            continue
        }
        set latency [clock_latency $pin dfi_clk ss]
        if {$latency ne ""} {
            dict set latencies [iterm_name $iterm] $latency
        }
    }
    return $latencies
}

# A gate inside a branch whose registers come later than nearly all others
# hangs on an earlier tap of its own branch, so that it does not set the
# target for the whole tree: the tracker's slot-field gate, with about 290
# registers spread over its unit, came 30 ps after the rest, and so did the
# P1 gates below the free-register buffer (run r13 tree)
# A second pass, measured after the first pass's moves, takes the gates whose
# latest register still lies more than late_register_limit_ps past the
# target, by the excess. On release 2.5's tree the first moves loaded the
# store lanes' taps, whose latest registers then reached 349 ps.
set hub_gates [dict keys $branch_gates]
foreach pass {mean latest} {
    estimate_parasitics -placement
    set latencies [nominal_latencies $decode_pins]
    if {$pass eq "mean"} {
        set values [lsort -real [dict values $latencies]]
        set body_target [lindex $values [expr {int(floor([llength $values] * $late_gate_percentile / 100.0)) - 1}]]
    }
    foreach inst [$block getInsts] {
        set off_hub 0
        foreach pattern $off_hub_gates {
            if {[string match $pattern [$inst getName]]} {
                set off_hub 1
            }
        }
        if {![string match ICG* [[$inst getMaster] getName]] || ($inst in $hub_gates && !$off_hub)
                || $inst in $sram_gates || [$inst getName] eq $decode_gate} {
            continue
        }
        set pins [branch_registers [[$inst findITerm GCLK] getNet]]
        set pins [lmap iterm $pins {expr {[dict exists $latencies [iterm_name $iterm]] ? $iterm : [continue]}}]
        if {[llength $pins] == 0} {
            continue
        }
        set mean [pins_mean_latency $pins dfi_clk ss]
        set latest [tcl::mathfunc::max {*}[lmap iterm $pins {dict get $latencies [iterm_name $iterm]}]]
        if {$pass eq "mean" && $mean > $body_target + $late_gate_tolerance_ps} {
            place_group $inst $pins [branch_root_net [$inst findITerm CLK]] $body_target late_gate
        } elseif {$pass eq "latest" && $latest > $body_target + $late_register_limit_ps} {
            place_group $inst $pins [branch_root_net [$inst findITerm CLK]] \
                [expr {$mean - ($latest - $body_target - $late_register_limit_ps)}] late_register
        }
    }
}

# Every branch is padded to the latest register of all, less the spread
# that the target percentile leaves out, from the top of each branch down.
# The second round takes up what loading by the first left.
# Gates below the free-register buffer are reached from its top, so they
# are no tops of their own: padded from both they took the delay twice
set branch_tops {}
foreach gate [dict keys $branch_gates] {
    set below_free 0
    foreach pattern $off_hub_gates {
        if {[string match $pattern [$gate getName]]} {
            set below_free 1
        }
    }
    if {!$below_free} {
        lappend branch_tops [[output_pin $gate] getNet]
    }
}
set skip [list [[[$block findInst $decode_gate] findITerm GCLK] getNet]]
foreach gate $sram_gates {
    lappend skip [[$gate findITerm GCLK] getNet]
}
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latencies [nominal_latencies $decode_pins]
    if {$round == 0} {
        set values [lsort -real [dict values $latencies]]
        set pad_target [expr {[lindex $values [expr {int(floor([llength $values] * $pad_percentile / 100.0)) - 1}]] - $pad_below_ps}]
    }

    # Rounds after the first take up the rest with the tree's own buffer
    set step [expr {$round == 0 ? $delay_step_ps : $fine_delay_step_ps}]
    set chain_buffer $pad_chain_buffer
    if {$round > 0} {
        set pad_chain_buffer $pad_buffer
    }
    set inserted 0
    foreach top $branch_tops {
        incr inserted [pad_below $top $latencies $skip $pad_target 0 $step branch_delay]
    }
    set pad_chain_buffer $chain_buffer
    puts [format "cts: round %d, %d delay buffers for a target of %.1f ps" $round $inserted $pad_target]

    # Pads legalized before the next measurement, so that later rounds see
    # them where hold repair leaves them
    if {$legalize_padding} {
        detailed_placement
    }
}

# Offset groups against the nominal mean
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set nominal [nominal_mean]
    # The tree builder may have cloned the SRAM group gate: each copy is
    # placed on its own, which also evens out the macros
    foreach gate $sram_gates {
        place_group $gate [branch_registers [[$gate findITerm GCLK] getNet]] $dfi_root \
            [expr {$nominal + $sram_offset_ps}] sram
    }
    # The decode slot gate hangs on the root tree like the SRAM gates. The
    # earliest tap of its own branch left the slot registers only 36 ps ahead
    # of the nominal mean on release 2.1's placement, against the planned 60.
    place_group [$block findInst $decode_gate] $decode_pins $dfi_root \
        [expr {$nominal + $decode_offset_ps}] decode
    estimate_parasitics -placement
    puts "cts: offset round $round\n[format_clock_groups [clock_groups ss]]"
}

# A pad can add twice its step where the driver it sits behind is far from
# its old sinks, and the offset groups load the trunk after the padding: on
# release 2.2's tree a single BUFx16f put a store lane's registers 20 ps
# past the target, and the P4 pipe registers ended 12 ps past it. The first
# pad of a chain whose registers end more than pad_overshoot_ps past the
# target is taken out again, twice over.
set pad_overshoot_ps 3.0
proc take_out_overshooting_pads {passes} {
    global block decode_pins skip pad_target pad_overshoot_ps
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set latencies [nominal_latencies $decode_pins]
        set removed {}
        set pad_latest {}
        foreach inst [$block getInsts] {
            if {![string match branch_delay_* [$inst getName]]} {
                continue
            }
            set in_net [[$inst findITerm A] getNet]
            set driver [$in_net getFirstOutput]
            if {$driver ne "NULL" && [string match branch_delay_* [[$driver getInst] getName]]} {
                continue
            }
            set latest [latest_below [[$inst findITerm Y] getNet] $latencies $skip]
            if {$latest ne "" && $latest > $pad_target + $pad_overshoot_ps} {
                lappend removed $inst
                dict set pad_latest $inst $latest
            }
        }

        # Only the lowest of such pads on a path goes, since the ones above it
        # also hold registers that meet the target
        set above {}
        foreach inst $removed {
            set net [[$inst findITerm A] getNet]
            while {[$net getFirstOutput] ne "NULL"} {
                set up [[$net getFirstOutput] getInst]
                if {$up in $removed} {
                    dict set above $up 1
                }
                set next ""
                foreach iterm [$up getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set next [$iterm getNet]
                        break
                    }
                }
                if {$next eq ""} {
                    break
                }
                set net $next
            }
        }
        set removed [lmap inst $removed {expr {[dict exists $above $inst] ? [continue] : $inst}}]
        foreach inst $removed {
            puts [format "cts: pad %s taken out, registers below it at %.1f ps against %.1f ps" [$inst getName] [dict get $pad_latest $inst] $pad_target]
        }

        # A chain behind a driver gives its net back to the driver, and a chain to
        # some sinks of a net gives them back to that net
        foreach inst $removed {
            set in_net [[$inst findITerm A] getNet]
            set out_net [[$inst findITerm Y] getNet]
            set driver [$in_net getFirstOutput]
            set others [lmap iterm [$in_net getITerms] {expr {[$iterm getInst] eq $inst || [$iterm isOutputSignal] ? [continue] : $iterm}}]
            set sinks [lmap iterm [$out_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
            odb::dbInst_destroy $inst
            if {[llength $others] == 0 && $driver ne "NULL"} {
                $driver disconnect
                odb::dbNet_destroy $in_net
                $driver connect $out_net
            } else {
                foreach iterm $sinks {
                    $iterm disconnect
                    $iterm connect $in_net
                }
                odb::dbNet_destroy $out_net
            }
        }
        puts "cts: [llength $removed] pads taken out"
    }
}

take_out_overshooting_pads 2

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

# The FIFO's clock pins hang on their own branch at its mean
foreach {iterm net_name} $held_pins {
    set net [$block findNet $net_name]
    set registers [branch_registers $net]
    set domain [expr {[string match *trace* $net_name] ? "trc_clk" : "dfi_clk"}]
    set target [pins_mean_latency $registers $domain ss]
    puts "cts: [hang_on_tree $iterm $net $domain $target 0 1]"
}
estimate_parasitics -placement

# A FIFO pin on a tap slows every register below that tap: on release 2.3's
# tree the event holders behind the write clock's tap ended 16 ps past the
# pad target, so the overshooting pads are looked for once more.
take_out_overshooting_pads 1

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
report_cts -out_file $build_dir/4_cts_tree.rpt

# With the scan chains ordered again by clock arrival, hold repair waits
# for the next stage
if {$scan_restitch} {
    close $progress
} else {
    source flow/cts_hold.tcl
}
