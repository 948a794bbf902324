# Scan chain stitch by placement, sourced in an openroad session after global placement
#   scan_chain_count   chains in all, scan_in[i] to scan_out[i] (default 16)
#   scan_clock_ports   functional clock ports, one domain each (default dfi_clk hclk trc_clk)
#   scan_reset_ports   asynchronous reset pins (default dfi_rst_n hresetn trc_rst_n)
#   scan_band_height   height of the placement bands that a chain snakes through, um (default 5.4)
#   scan_gate_master   two-input AND that gates scan_in and scan_out (default AND2x2_ASAP7_75t_R)
#   scan_port_buffer   buffer at the scan_en and scan_mode pins (default BUFx4_ASAP7_75t_R)
#   scan_chain_report  chain report (default scan_chains.txt in build_dir, else in build/ddr5_einj)

foreach {name value} {
    scan_chain_count 16
    scan_clock_ports {dfi_clk hclk trc_clk}
    scan_reset_ports {dfi_rst_n hresetn trc_rst_n}
    scan_band_height 5.4
    scan_gate_master AND2x2_ASAP7_75t_R
    scan_port_buffer BUFx4_ASAP7_75t_R
    build_dir build/ddr5_einj
} {
    if {[info exists ::$name] && ![info exists $name]} {
        set $name [set ::$name]
    } elseif {![info exists $name]} {
        set $name $value
    }
}

if {[info exists ::scan_chain_report] && ![info exists scan_chain_report]} {
    set scan_chain_report $::scan_chain_report
} elseif {![info exists scan_chain_report]} {
    set scan_chain_report [file join $build_dir scan_chains.txt]
}

source flow/scan_rules.tcl
set db [ord::get_db]
set block [ord::get_db_block]
scan_stitch::start $block $scan_clock_ports $scan_reset_ports

# Scan flops by domain, crossing captures, chains per domain
set flops_in [scan_stitch::collect_flops]
lassign [scan_stitch::crossing_captures] capture follower
set total [dict size $::scan_stitch::flop_domain]
set domains [dict keys $flops_in]
set chains_in [scan_stitch::chain_counts $flops_in $scan_chain_count]

# Order each domain as one serpentine through bands of rows, keeping each
# first stage and its second stage together, then cut it into chains of
# equal length
set band [ord::microns_to_dbu $scan_band_height]
set chains {}
foreach domain [lsort $domains] {
    set placed {}
    set taken {}
    foreach inst [dict get $flops_in $domain] {
        if {[dict exists $taken $inst]} {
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
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend placed [list $row $key $segment]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
    set segments [lmap item $sorted {lindex $item 2}]

    set count [llength [dict get $flops_in $domain]]
    lappend chains {*}[scan_stitch::cut_chains $domain $segments $count [dict get $chains_in $domain]]
}

set chains [scan_stitch::fix_chain_ends $chains $capture $follower]

# Gate cells at both chain ends
set ::scan_stitch::gate_master [$db findMaster $scan_gate_master]
if {$::scan_stitch::gate_master eq "NULL"} {
    error "scan_stitch: $scan_gate_master is not in the database"
}
set ::scan_stitch::mode_net [scan_stitch::port_net scan_mode]

# Stitch
set enable_net [scan_stitch::port_net scan_en]
set report_lines {}
set index 0
foreach item $chains {
    lassign $item domain chain
    set first [lindex $chain 0]
    set last [lindex $chain end]

    set link [scan_stitch::add_gate scan_in_gate_$index [scan_stitch::port_net scan_in\[$index\]] $first]
    foreach inst $chain {
        [$inst findITerm SI] connect $link
        if {[[$inst findITerm SE] getNet] ne $enable_net} {
            error "scan_stitch: SE of [$inst getName] is not on scan_en"
        }
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $link
        }
    }

    set out_term [dict get $::scan_stitch::ports scan_out\[$index\]]
    set tie_net [$out_term getNet]
    if {$tie_net ne "NULL"} {
        $out_term disconnect
        scan_stitch::sweep $tie_net
    }
    $out_term connect [scan_stitch::add_gate scan_out_gate_$index $link $last]

    lappend report_lines [scan_stitch::report_line $index $domain $chain]
    incr index
}

# Port buffers. buffer_ports leaves out inputs under case analysis, and
# scan_en and scan_mode are held in both modes, so they get theirs here.
set buffer_master [$db findMaster $scan_port_buffer]
if {$buffer_master eq "NULL"} {
    error "scan_stitch: $scan_port_buffer is not in the database"
}
set core [$block getCoreArea]
foreach name {scan_en scan_mode} {
    set net [scan_stitch::port_net $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
    set driven [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $driven
    set box [[dict get $::scan_stitch::ports $name] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: $name drives [llength $loads] pins through ${name}_port_buffer"
}

# Report
scan_stitch::write_report $scan_chain_report flow/scan_stitch.tcl $report_lines

foreach domain [lsort $domains] {
    set lengths {}
    set wire 0
    foreach item $chains {
        lassign $item chain_domain chain
        if {$chain_domain ne $domain} {
            continue
        }
        lappend lengths [llength $chain]
        incr wire [scan_stitch::link_length $chain]
    }
    set wire_um [format %.0f [ord::dbu_to_microns $wire]]
    puts "scan_stitch: $domain [llength [dict get $flops_in $domain]] flops in [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $wire_um um of links"
}
puts "scan_stitch: $total flops in $index chains, report $scan_chain_report"
