# Scan chains of ddr5_einj ordered again by clock arrival once the tree is
# built, in an openroad session of its own
# SCAN_INPUT and SCAN_OUTPUT are databases, SCAN_CHAIN_REPORT is the chain list it rewrites
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
source flow/scan_rules.tcl

# Arrivals are binned at FF, where hold misses most: on the tree of run r16,
# 3,504 endpoints were under the hold margin at FF and 621 at SS
foreach {name value} {
    scan_clock_ports {dfi_clk hclk trc_clk}
    scan_reset_ports {dfi_rst_n hresetn trc_rst_n}
    scan_arrival_corner ff
    scan_arrival_bin_ps 10
} {
    if {![info exists $name]} {
        set $name $value
    }
}
foreach name {SCAN_INPUT SCAN_OUTPUT SCAN_CHAIN_REPORT} {
    if {![info exists ::env($name)]} {
        utl::error FLW 80 "$name is not set"
    }
}
set_thread_count $layout_thread_count
set start_time [clock seconds]

# Timing as the hold repair after the tree sees it
read_libraries
read_db $::env(SCAN_INPUT)
set ::clock_tree_built 1
setup_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]

proc report_value {command} {
    sta::redirect_string_begin
    {*}$command
    return [lindex [sta::redirect_string_end] end]
}

proc setup_figures {stage} {
    puts [format "scan_restitch: %s, setup wns %s ps tns %s ps" $stage \
        [report_value {report_wns -max}] [report_value {report_tns -max}]]
}

setup_figures "before"

set block [ord::get_db_block]
scan_stitch::start $block $scan_clock_ports $scan_reset_ports
set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_in*]]

# Loads that a net reaches through buffers
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[buffered_loads [$output getNet]]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The net behind the buffers that drive a net
proc buffered_source {net} {
    while {1} {
        set driver [scan_stitch::net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Present chains, followed from each scan-in gate through the shift-in pins
proc present_chain {index} {
    set block $::scan_stitch::block
    set in_gate [$block findInst scan_in_gate_$index]
    set out_gate [$block findInst scan_out_gate_$index]
    if {$in_gate eq "NULL" || $out_gate eq "NULL"} {
        utl::error FLW 81 "chain $index has no scan-in or scan-out gate"
    }
    set chain {}
    set seen {}
    set net [[$in_gate findITerm Y] getNet]
    while {1} {
        set next {}
        foreach iterm [buffered_loads $net] {
            set inst [$iterm getInst]
            if {$inst eq $out_gate || ([scan_stitch::is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI")} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} {
            utl::error FLW 82 "chain $index: [$net getName] reaches [llength $next] shift-in pins"
        }
        if {$next eq $out_gate} {
            return $chain
        }
        if {[dict exists $seen $next]} {
            utl::error FLW 83 "chain $index runs into a loop at [$next getName]"
        }
        dict set seen $next 1
        lappend chain $next
        set net [[$next findITerm QN] getNet]
    }
}

set old_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend old_chains [present_chain $index]
}

# Clock arrival of every scan flop at both corners
update_arrivals
set arrival {}
foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![scan_stitch::is_scan_flop $inst]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 84 "[$inst getName] has [llength $clocks] clocks"
    }
    foreach corner {ss ff} {
        set latency [clock_latency $pin [get_full_name [lindex $clocks 0]] $corner]
        if {$latency eq ""} {
            utl::error FLW 85 "no $corner clock arrival at [$inst getName]"
        }
        dict set arrival $inst $corner $latency
    }
}

# Open every shift-in pin and the scan-out gates' inputs. Buffers that
# drove nothing else go, and so do the nets they leave empty.
set opened {}
foreach inst [dict keys $arrival] {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
        dict set opened [[$iterm getNet] getName] 1
        $iterm disconnect
    }
}
for {set index 0} {$index < $chain_count} {incr index} {
    set iterm [[$block findInst scan_out_gate_$index] findITerm A]
    dict set opened [[$iterm getNet] getName] 1
    $iterm disconnect
}
set cells_before [lmap inst [$block getInsts] {$inst getName}]
foreach name [dict keys $opened] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        scan_stitch::sweep $net
    }
}
set swept [lmap name $cells_before {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
puts "scan_restitch: [dict size $arrival] shift-in pins opened, [llength $swept] buffers that drove only them removed: $swept"

# Domains, crossing captures and chain counts by the stitch's own rules
set flops_in [scan_stitch::collect_flops]
if {[dict size $::scan_stitch::flop_domain] != [dict size $arrival]} {
    utl::error FLW 86 "[dict size $::scan_stitch::flop_domain] scan flops, [dict size $arrival] with clock arrivals"
}
# The placed design has a delay chain and a port buffer on each reset
# input, which the stitch did not see yet, so reset pins are followed
# deeper here
lassign [scan_stitch::crossing_captures 24] capture follower

set domains [dict keys $flops_in]
set chains_in [scan_stitch::chain_counts $flops_in $chain_count]

proc gap {nodes a b} {
    lassign [lindex $nodes $a] x0 y0
    lassign [lindex $nodes $b] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A path from a fixed start through points given as {x y}, and on to a
# fixed end where one is given: nearest neighbour first, then stretches
# reversed (2-opt) while that shortens it. Returns the points' indices in
# order.
proc path_order {start points {end ""}} {
    set nodes [linsert $points 0 $start]
    set order 0
    set left [lrange [lsearch -all $nodes *] 1 end]
    while {[llength $left]} {
        set best ""
        foreach node $left {
            set length [gap $nodes [lindex $order end] $node]
            if {$best eq "" || $length < $best_length} {
                set best $node
                set best_length $length
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
    }
    set last [expr {[llength $nodes] - 1}]
    if {$end ne ""} {
        lappend nodes $end
        lappend order [expr {$last + 1}]
    }

    set count [llength $order]
    set movable [expr {$end eq "" ? $count - 1 : $count - 2}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 1} {$i < $movable} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $movable} {incr j} {
                set before [gap $nodes [lindex $order [expr {$i - 1}]] [lindex $order $i]]
                set after [gap $nodes [lindex $order [expr {$i - 1}]] [lindex $order $j]]
                if {$j < $count - 1} {
                    set next [lindex $order [expr {$j + 1}]]
                    set before [expr {$before + [gap $nodes [lindex $order $j] $next]}]
                    set after [expr {$after + [gap $nodes [lindex $order $i] $next]}]
                }
                if {$after < $before} {
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return [lmap node [lrange $order 1 $last] {expr {$node - 1}}]
}

# A second stage starts no segment of its own, so that its first stage
# always takes it along. The stitch after global placement went by the
# order of the instances, and left a pair apart wherever the second stage
# came first.
set seconds [lsort -unique [dict values $follower]]

# Order each domain by clock arrival, latest first, so that a shift-in hop
# runs from a later launch to an earlier capture and needs no hold delay.
# Flops on one leaf net form a group, whose shared clock path the timer
# credits back, and groups fall into bins of arrival at the hold corner.
# Bins go latest first. A first stage takes its second stage along.
set chains {}
foreach domain [lsort $domains] {
    set groups {}
    set taken {}
    foreach inst [dict get $flops_in $domain] {
        if {[dict exists $taken $inst] || $inst in $seconds} {
            continue
        }
        set segment [list $inst]
        dict set taken $inst 1
        set last $inst
        while {[dict exists $follower $last] && ![dict exists $taken [dict get $follower $last]]} {
            set last [dict get $follower $last]
            lappend segment $last
            dict set taken $last 1
        }
        dict lappend groups [[$inst findITerm CLK] getNet] $segment
    }

    set bins {}
    dict for {net members} $groups {
        set values [lmap segment $members {dict get $arrival [lindex $segment 0] $scan_arrival_corner}]
        dict lappend bins [expr {int(floor([mean $values] / $scan_arrival_bin_ps))}] $net
    }

    # The groups of a bin in a short path from where the last bin ended,
    # by their centres, and the flops of each group from where the last
    # group ended
    set segments {}
    set here [lindex [dict get $flops_in $domain] 0]
    foreach bin [lsort -integer -decreasing [dict keys $bins]] {
        set nets [dict get $bins $bin]
        set centres {}
        foreach net $nets {
            set points [lmap segment [dict get $groups $net] {[lindex $segment 0] getLocation}]
            lappend centres [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
        }
        set tour [lmap index [path_order [$here getLocation] $centres] {lindex $nets $index}]
        foreach net $tour next [lrange $tour 1 end] {
            set members [dict get $groups $net]
            set points [lmap segment $members {[lindex $segment 0] getLocation}]
            set end [expr {$next eq "" ? "" : [lindex $centres [lsearch -exact $nets $next]]}]
            foreach index [path_order [$here getLocation] $points $end] {
                lappend segments [lindex $members $index]
            }
            set here [lindex $segments end end]
        }
    }

    set count [llength [dict get $flops_in $domain]]
    lappend chains {*}[scan_stitch::cut_chains $domain $segments $count [dict get $chains_in $domain]]
}
set chains [scan_stitch::fix_chain_ends $chains $capture $follower]

proc pairs_apart {chains follower} {
    set next {}
    foreach chain $chains {
        foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
            dict set next $launch $capture
        }
    }
    set apart 0
    dict for {first second} $follower {
        if {![dict exists $next $first] || [dict get $next $first] ne $second} {
            incr apart
        }
    }
    return $apart
}
set new_chains [lmap item $chains {lindex $item 1}]
set apart [pairs_apart $new_chains $follower]
if {$apart > 0} {
    utl::error FLW 89 "$apart first stages are not followed by their second stage"
}
if {[lsort [concat {*}$new_chains]] ne [lsort [dict keys $arrival]]} {
    utl::error FLW 90 "the chains do not hold every scan flop once"
}
puts "scan_restitch: every first stage is followed by its second stage, against [pairs_apart $old_chains $follower] of [dict size $follower] pairs apart before"

# Stitch into the present gates, which move to the flops they now serve.
# They overlap other cells until the detailed placement that follows the
# hold repair, as the setup repair's buffers do.
set enable_net [scan_stitch::port_net scan_en]
set report_lines {}
set index 0
foreach item $chains {
    lassign $item domain chain
    set first [lindex $chain 0]
    set last [lindex $chain end]

    set in_gate [$block findInst scan_in_gate_$index]
    set link [[$in_gate findITerm Y] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $link
        if {[buffered_source [[$inst findITerm SE] getNet]] ne $enable_net} {
            utl::error FLW 87 "SE of [$inst getName] is not on scan_en"
        }
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $link
        }
    }
    set out_gate [$block findInst scan_out_gate_$index]
    [$out_gate findITerm A] connect $link
    foreach {gate flop} [list $in_gate $first $out_gate $last] {
        $gate setLocation {*}[$flop getLocation]
        $gate setPlacementStatus PLACED
    }

    lappend report_lines [scan_stitch::report_line $index $domain $chain]
    incr index
}
if {$index != $chain_count} {
    utl::error FLW 88 "$index chains for $chain_count scan ports"
}
scan_stitch::write_report $::env(SCAN_CHAIN_REPORT) flow/scan_restitch.tcl $report_lines

# Links before and after: length from QN to SI, and the hops whose capture
# clock comes later than the launch clock
proc link_figures {chains} {
    global arrival
    set total 0
    set longest 0
    set long_20 0
    set long_40 0
    set later {ss 0 ff 0}
    set leaf_changes 0
    foreach chain $chains {
        foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
            lassign [[$launch findITerm QN] getAvgXY] found x0 y0
            lassign [[$capture findITerm SI] getAvgXY] found x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            incr total $length
            set longest [expr {max($longest, $length)}]
            incr long_20 [expr {$length > [ord::microns_to_dbu 20]}]
            incr long_40 [expr {$length > [ord::microns_to_dbu 40]}]
            foreach corner {ss ff} {
                set skew [expr {[dict get $arrival $capture $corner] - [dict get $arrival $launch $corner]}]
                dict incr later $corner [expr {$skew > 5}]
            }
            incr leaf_changes [expr {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]}]
        }
    }
    return [format "%.0f um of links, the longest %.1f um, %d over 20 um, %d over 40 um, %d hops between leaf nets, capture over 5 ps later than launch in %d hops at SS and %d at FF" \
        [ord::dbu_to_microns $total] [ord::dbu_to_microns $longest] $long_20 $long_40 $leaf_changes \
        [dict get $later ss] [dict get $later ff]]
}
puts "scan_restitch: before, [link_figures $old_chains]"
puts "scan_restitch: after, [link_figures $new_chains]"

# The new links load other QN nets. On release 1.0's tree (run r16) a few
# long ones left setup 13 ps short, so setup is repaired again as after
# the tree.
estimate_parasitics -placement
setup_figures "restitched"
repair_timing -setup -setup_margin $setup_margin_ps
setup_figures "after setup repair"

puts "scan_restitch: [dict size $arrival] flops in $index chains, report $::env(SCAN_CHAIN_REPORT), [expr {[clock seconds] - $start_time}] s"
write_stage $::env(SCAN_OUTPUT)
