# Scan chain queries and rules shared by the stitch after global placement
# and the restitch after the clock tree

# The flow may source the stitch inside a proc, so these procedures share
# their state through their own namespace
namespace eval scan_stitch {}

proc scan_stitch::start {block clock_ports reset_ports} {
    set ::scan_stitch::block $block
    set ::scan_stitch::clock_ports $clock_ports
    set ::scan_stitch::reset_ports $reset_ports
    set ::scan_stitch::domain_of_net {}
    set ::scan_stitch::sources_of_net {}
    set ::scan_stitch::flop_domain {}

    # Ports by plain name, since the database escapes bus brackets
    set ::scan_stitch::ports {}
    foreach term [$block getBTerms] {
        dict set ::scan_stitch::ports [string map {\\ {}} [$term getName]] $term
    }
}

proc scan_stitch::port_net {name} {
    set term [dict get $::scan_stitch::ports $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_stitch::block "${name}_net"]
        $term connect $net
    }
    return $net
}

proc scan_stitch::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_stitch::input_port {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return [string map {\\ {}} [$term getName]]
        }
    }
    return ""
}

proc scan_stitch::is_scan_flop {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Clock domain: walk back from a clock net through buffers, the root mux
# and the clock gates' CLK pins to a functional clock port
proc scan_stitch::clock_domain {net} {
    if {[dict exists $::scan_stitch::domain_of_net $net]} {
        return [dict get $::scan_stitch::domain_of_net $net]
    }
    dict set ::scan_stitch::domain_of_net $net ""
    set port [input_port $net]
    set domain ""
    if {$port in $::scan_stitch::clock_ports} {
        set domain $port
    } elseif {$port eq ""} {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[regexp {^ICG} [[$inst getMaster] getName]]} {
                set inputs [list [$inst findITerm CLK]]
            } else {
                set inputs [lsearch -all -inline -not [$inst getITerms] $driver]
            }
            foreach iterm $inputs {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set found [clock_domain [$iterm getNet]]
                if {$found ne ""} {
                    set domain $found
                    break
                }
            }
        }
    }
    dict set ::scan_stitch::domain_of_net $net $domain
    return $domain
}

# Domains of the flops whose outputs reach a net through logic alone
proc scan_stitch::source_domains {net} {
    if {[dict exists $::scan_stitch::sources_of_net $net]} {
        return [dict get $::scan_stitch::sources_of_net $net]
    }
    dict set ::scan_stitch::sources_of_net $net {}
    set domains {}
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            set domains [list [dict get $::scan_stitch::flop_domain $inst]]
        } elseif {![[$inst getMaster] isBlock] && ![regexp {^ICG} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set domains [lsort -unique [concat $domains [source_domains [$iterm getNet]]]]
                }
            }
        }
    }
    dict set ::scan_stitch::sources_of_net $net $domains
    return $domains
}

# A reset pin through buffers and inverters only
proc scan_stitch::reset_pin_source {net depth} {
    if {[input_port $net] in $::scan_stitch::reset_ports} {
        return 1
    }
    set driver [net_driver $net]
    if {$depth == 0 || $driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [reset_pin_source [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return 0
}

# Flops that a net reaches through up to depth cells of logic, and whether
# anything else (a port, a macro, a clock gate) is reached as well
proc scan_stitch::reached_flops {net depth} {
    set flops {}
    set other 0
    if {[llength [$net getBTerms]]} {
        set other 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        } elseif {$depth == 0 || [[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]} {
            set other 1
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [reached_flops [$output getNet] [expr {$depth - 1}]] more more_other
                    set flops [concat $flops $more]
                    set other [expr {$other || $more_other}]
                }
            }
        }
    }
    return [list [lsort -unique $flops] $other]
}

# Scan flops by domain, each with its SI still open
proc scan_stitch::collect_flops {} {
    set flops_in {}
    foreach inst [$::scan_stitch::block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^DFF} $master_name]} {
            error "scan_stitch: [$inst getName] is $master_name, so the scan swap has not run"
        }
        if {![is_scan_flop $inst]} {
            continue
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "scan_stitch: [$inst getName] already has its SI connected"
        }
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
            error "scan_stitch: no functional clock port found behind [$inst getName]"
        }
        dict set ::scan_stitch::flop_domain $inst $domain
        dict lappend flops_in $domain $inst
    }
    return $flops_in
}

# Crossing captures: synchronizer first stages, and registers that take
# data from another domain under a synchronized qualifier. A chain must
# never end on one, and a first stage is followed by its own second stage.
# Returns the captures and the second stage of each first stage.
proc scan_stitch::crossing_captures {{reset_depth 6}} {
    set capture {}
    set follower {}
    dict for {inst domain} $::scan_stitch::flop_domain {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} {
            continue
        }
        set foreign [lsearch -all -inline -not [source_domains $data] $domain]
        if {[llength $foreign] || [reset_pin_source $data $reset_depth]} {
            dict set capture $inst 1
            set output [[$inst findITerm QN] getNet]
            if {$output ne "NULL"} {
                lassign [reached_flops $output 3] reached other
                if {[llength $reached] == 1 && !$other && [dict get $::scan_stitch::flop_domain [lindex $reached 0]] eq $domain} {
                    dict set follower $inst [lindex $reached 0]
                }
            }
        }
    }
    puts "scan_stitch: [dict size $capture] crossing captures, [dict size $follower] of them with a second stage"
    return [list $capture $follower]
}

# Chains per domain in proportion to the flop counts, at least one each
proc scan_stitch::chain_counts {flops_in chain_count} {
    set total [dict size $::scan_stitch::flop_domain]
    set domains [dict keys $flops_in]
    if {[llength $domains] > $chain_count} {
        error "scan_stitch: [llength $domains] domains for $chain_count chains"
    }
    set chains_in {}
    foreach domain $domains {
        set quota [expr {double($chain_count) * [llength [dict get $flops_in $domain]] / $total}]
        dict set chains_in $domain [expr {max(1, int($quota))}]
    }
    while {[tcl::mathop::+ {*}[dict values $chains_in]] != $chain_count} {
        set under [expr {[tcl::mathop::+ {*}[dict values $chains_in]] < $chain_count}]
        set best ""
        foreach domain $domains {
            set count [llength [dict get $flops_in $domain]]
            set length [expr {double($count) / [dict get $chains_in $domain]}]
            if {!$under && [dict get $chains_in $domain] == 1} {
                continue
            }
            if {$best eq "" || ($under && $length > $best_length) || (!$under && $length < $best_length)} {
                set best $domain
                set best_length $length
            }
        }
        dict incr chains_in $best [expr {$under ? 1 : -1}]
    }
    return $chains_in
}

# A domain's ordered segments cut into chains of equal length, a segment
# never split
proc scan_stitch::cut_chains {domain segments count pieces} {
    set chains {}
    set chain {}
    set done 0
    set piece 0
    foreach segment $segments {
        set chain [concat $chain $segment]
        set target [expr {($piece + 1) * $count / $pieces}]
        if {$done + [llength $chain] >= $target && $piece < $pieces - 1} {
            lappend chains [list $domain $chain]
            incr done [llength $chain]
            incr piece
            set chain {}
        }
    }
    lappend chains [list $domain $chain]
    return $chains
}

# Never end a chain on a crossing capture: move the nearest plain flop
# from inside the chain to its end
proc scan_stitch::fix_chain_ends {chains capture follower} {
    set fixed {}
    foreach item $chains {
        lassign $item domain chain
        if {[dict exists $capture [lindex $chain end]]} {
            for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
                set inst [lindex $chain $k]
                set previous [expr {$k > 0 ? [lindex $chain [expr {$k - 1}]] : ""}]
                set split [expr {$previous ne "" && [dict exists $follower $previous] && [dict get $follower $previous] eq $inst}]
                if {![dict exists $capture $inst] && !$split} {
                    set chain [concat [lreplace $chain $k $k] [list $inst]]
                    break
                }
            }
            if {[dict exists $capture [lindex $chain end]]} {
                error "scan_stitch: a $domain chain holds only crossing captures"
            }
        }
        lappend fixed [list $domain $chain]
    }
    return $fixed
}

# Gate cells, placed at the flop they serve. scan_mode gates both ends, so
# the functional mode has no path between scan_clk and the domain clocks.
proc scan_stitch::add_gate {name input flop} {
    set gate [odb::dbInst_create $::scan_stitch::block $::scan_stitch::gate_master $name]
    lassign [$flop getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $::scan_stitch::mode_net
    set output [odb::dbNet_create $::scan_stitch::block "${name}_out"]
    [$gate findITerm Y] connect $output
    return $output
}

# A net left without loads loses its tie or buffer driver, and so on back
proc scan_stitch::sweep {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep $input
    }
}

proc scan_stitch::write_report {path generator lines} {
    file mkdir [file dirname $path]
    set file [open $path w]
    puts $file "# Scan chains of ddr5_einj, written by $generator"
    puts $file "# Every SDFH inverts (QN), so a chain of odd length returns its input inverted."
    puts $file "# chain  domain    length  first  last"
    foreach line $lines {
        puts $file $line
    }
    close $file
}

proc scan_stitch::report_line {index domain chain} {
    set first_name [string map {\\ {}} [[lindex $chain 0] getName]]
    set last_name [string map {\\ {}} [[lindex $chain end] getName]]
    return [format "%-6d %-9s %6d  %s  %s" $index $domain [llength $chain] $first_name $last_name]
}

# Links of a chain from flop origin to flop origin, in database units
proc scan_stitch::link_length {chain} {
    set wire 0
    lassign [[lindex $chain 0] getLocation] x0 y0
    foreach inst [lrange $chain 1 end] {
        lassign [$inst getLocation] x y
        set wire [expr {$wire + abs($x - $x0) + abs($y - $y0)}]
        set x0 $x
        set y0 $y
    }
    return $wire
}
