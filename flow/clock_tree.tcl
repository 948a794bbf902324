# Clock tree queries shared by the clock, routing and finishing stages

# Slack figures of a stage, on the screen and in the progress file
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

# Sinks below a clock net: every pin that is not the input of a buffer or
# inverter, which are followed down to their own sinks
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]] && ![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Nets of a tree from its root net down to the leaves, buffers and
# inverters only
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets {*}[tree_nets [$output getNet]]
                }
            }
        }
    }
    return $nets
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrivals are found only by a timing update, which a slack query forces
proc update_arrivals {} {
    sta::worst_slack_cmd max
}

# Rising-edge latency of a clock at a pin and corner in ps, midway between
# the early and the late arrival, as the port budgets count it
proc clock_latency {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
                && $path_corner eq $corner && $path_clock eq $clock} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latency groups of dfi_clk: flops without an offset, the decode slot
# registers below their gate, and the SRAM clock pins. Returns a dict of
# group -> corner -> {count mean min max}.
proc clock_groups {corners} {
    global decode_gate sram_master
    set block [ord::get_db_block]
    set decode_sinks {}
    set gate [$block findInst $decode_gate]
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach sink [tree_sinks [$iterm getNet]] {
                lappend decode_sinks [get_pins [iterm_name $sink]]
            }
        }
    }
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend sram_pins [get_pins "[$inst getName]/clk"]
        }
    }
    set flop_pins {}
    set skip [concat $decode_sinks $sram_pins]
    update_arrivals
    foreach pin [sta::all_registers -clock_pins -clock dfi_clk] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || $pin in $skip} {
            continue
        }
        lappend flop_pins $pin
    }
    set result {}
    foreach {group pins} [list nominal $flop_pins decode $decode_sinks sram $sram_pins] {
        foreach corner $corners {
            set values {}
            foreach pin $pins {
                set latency [clock_latency $pin dfi_clk $corner]
                if {$latency ne ""} {
                    lappend values $latency
                }
            }
            if {[llength $values] == 0} {
                dict set result $group $corner {0 0 0 0}
                continue
            }
            dict set result $group $corner [list [llength $values] [mean $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    return $result
}

proc format_clock_groups {groups} {
    set lines [list [format "%-8s %-6s %6s %8s %8s %8s %8s %8s" group corner sinks mean min max skew offset]]
    dict for {group corners} $groups {
        dict for {corner figures} $corners {
            lassign $figures count mean_value low high
            set nominal [lindex [dict get $groups nominal $corner] 1]
            lappend lines [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group $corner $count \
                $mean_value $low $high [expr {$high - $low}] [expr {$mean_value - $nominal}]]
        }
    }
    return [join $lines "\n"]
}

# Register clock pins below a net, through buffers, inverters and clock
# gates
proc branch_registers {net} {
    set pins {}
    foreach iterm [tree_sinks $net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set output [$inst findITerm GCLK]
            if {[$output getNet] ne "NULL"} {
                lappend pins {*}[branch_registers [$output getNet]]
            }
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# Clock gates whose clock pin lies on the tree of a root net, buffers and
# inverters only between them
proc root_gates {root_net} {
    set gates {}
    foreach iterm [tree_sinks $root_net] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    return $gates
}

# Mean SS latency of a list of clock pins, in ps
proc pins_mean_latency {iterms clock corner} {
    set values {}
    foreach iterm $iterms {
        set latency [clock_latency [get_pins [iterm_name $iterm]] $clock $corner]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [mean $values]
}

# A chain of delay buffers in front of one clock pin, placed at the pin
proc delay_pin {iterm count prefix} {
    global block root_delay_buffer
    set master [[ord::get_db] findMaster $root_delay_buffer]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
    $iterm disconnect
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        $buffer setLocation $x [expr {($y / $row) * $row}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        incr index
    }
    $iterm connect $net
}

# The net at the top of the branch that a clock pin hangs in: up through
# buffers and inverters to the output of a gate or root mux
proc branch_root_net {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A chain of delay buffers behind a driver's output pin, so that a gated
# branch carries its own delay and that delay stops with the gate
proc delay_output {iterm count prefix} {
    global block pad_buffer pad_chain_buffer
    set master [[ord::get_db] findMaster $pad_buffer]
    set chain_master [[ord::get_db] findMaster $pad_chain_buffer]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
    $iterm disconnect
    set driver $iterm
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block [expr {$step < $count - 1 ? $chain_master : $master}] ${prefix}_$index]
        $buffer setLocation $x [expr {($y / $row) * $row}]
        $buffer setPlacementStatus PLACED
        set link [odb::dbNet_create $block ${prefix}_net_$index]
        $link setSigType CLOCK
        $driver connect $link
        [$buffer findITerm A] connect $link
        set driver [$buffer findITerm Y]
        incr index
    }
    $driver connect $net
}

# Nets that a net's buffers, inverters and gates drive
proc child_nets {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [$output getNet]
                }
            }
        }
    }
    return $children
}

# Latest SS latency of the registers below a net, skipping the nets in skip
proc latest_below {net latencies skip} {
    set latest ""
    foreach iterm [$net getITerms] {
        set name [iterm_name $iterm]
        if {[dict exists $latencies $name]} {
            set value [dict get $latencies $name]
            if {$latest eq "" || $value > $latest} {
                set latest $value
            }
        }
    }
    foreach child [child_nets $net] {
        if {$child in $skip} {
            continue
        }
        set value [latest_below $child $latencies $skip]
        if {$value ne "" && ($latest eq "" || $value > $latest)} {
            set latest $value
        }
    }
    return $latest
}

# Pads a tree to a target latency from the top down: each net gets as many
# delay buffers behind its driver as the latest register below it can take,
# so that a subtree that is early as a whole is padded once, at its top
proc pad_below {net latencies skip target added step prefix} {
    set latest [latest_below $net $latencies $skip]
    if {$latest eq ""} {
        return 0
    }
    set count [expr {int(floor(($target - $latest - $added) / $step))}]
    set inserted 0
    if {$count > 0} {
        delay_output [$net getFirstOutput] $count $prefix
        set added [expr {$added + $count * $step}]
        set inserted $count
    }
    foreach child [child_nets $net] {
        if {$child in $skip || [string match ${prefix}_net_* [$child getName]]} {
            continue
        }
        incr inserted [pad_below $child $latencies $skip $target $added $step $prefix]
    }

    # Registers beside a later gate on the same net move behind a chain of
    # their own
    set direct {}
    set latest_direct ""
    foreach iterm [$net getITerms] {
        set name [iterm_name $iterm]
        if {[dict exists $latencies $name]} {
            lappend direct $iterm
            set value [dict get $latencies $name]
            if {$latest_direct eq "" || $value > $latest_direct} {
                set latest_direct $value
            }
        }
    }
    if {[llength $direct] > 0} {
        set count [expr {int(floor(($target - $latest_direct - $added) / $step))}]
        if {$count > 0} {
            delay_group $net $direct $count $prefix
            incr inserted $count
        }
    }
    return $inserted
}

# A chain of delay buffers from a net to some of its sinks, which move to
# the chain's end
proc delay_group {net iterms count prefix} {
    global block pad_buffer pad_chain_buffer
    set master [[ord::get_db] findMaster $pad_buffer]
    set chain_master [[ord::get_db] findMaster $pad_chain_buffer]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
    set tail $net
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block [expr {$step < $count - 1 ? $chain_master : $master}] ${prefix}_$index]
        $buffer setLocation $x [expr {($y / $row) * $row}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $tail
        set tail [odb::dbNet_create $block ${prefix}_net_$index]
        $tail setSigType CLOCK
        [$buffer findITerm Y] connect $tail
        incr index
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tail
    }
}
