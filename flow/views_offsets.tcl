# Offset schedule of ddr5_einj for chip integration, planned against built
source flow/settings.tcl
source flow/settings_layout.tcl

set views_dir $build_dir/views
set schedule_file $views_dir/${design}_offsets.txt

# Plan of the specification (Clock tree and offset schedule), in ps: the
# nominal latency from the dfi_clk pin and each group's offset from it. The
# specification plans SS and FF. Its stage delays, read again from the TT
# tables at the same slews and loads, sum to 227 ps, which lies 0.375 of the
# way from FF (182) to SS (302), so each TT figure is put at that fraction.
set planned [dict create \
    nominal {ss 302 tt 227 ff 182} \
    sram {ss -70 tt -51 ff -40} \
    decode {ss -60 tt -44 ff -35} \
    fifo {ss 0 tt 0 ff 0}]
set served [dict create \
    nominal "every other register, the port registers among them" \
    sram "SRAM read into the channel capture registers and the replay compare, hold at the SRAM inputs" \
    decode "P2 slot registers into the shadow loop and the trigger field matches" \
    fifo "event records into the FIFO write port, planned on the nominal tree"]
set group_order {nominal sram decode fifo}

# Sessions. Only one corner is loaded in each, because with several the
# fast corner takes the slow corner's arrivals.
if {![info exists ::env(VIEW_CORNER)]} {
    set measured {}
    foreach corner $view_corners {
        set ::env(VIEW_CORNER) $corner
        file delete $views_dir/offsets_$corner.txt
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            utl::error FLW 50 "offset schedule: the $corner session failed"
        }
        set corner_file [open $views_dir/offsets_$corner.txt]
        dict set measured $corner [read $corner_file]
        close $corner_file
    }

    # Members must be the same at every corner
    set members {}
    foreach group $group_order {
        set names [dict keys [dict get $measured [lindex $view_corners 0] $group]]
        foreach corner $view_corners {
            if {[lsort [dict keys [dict get $measured $corner $group]]] ne [lsort $names]} {
                utl::error FLW 51 "offset schedule: $group has other members at $corner"
            }
        }
        dict set members $group $names
    }

    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }

    # Index runs in names become [*], so that a bus of registers is one line
    proc member_patterns {names} {
        set counts {}
        foreach name $names {
            dict incr counts [regsub -all {\[[0-9]+\]} $name {[*]}]
        }
        return [lmap pattern [lsort [dict keys $counts]] {list $pattern [dict get $counts $pattern]}]
    }

    set schedule [open $schedule_file w]
    puts $schedule "Offset schedule of $design, written by flow/views_offsets.tcl from 6_final.odb with ${design}.spef"
    puts $schedule ""
    puts $schedule "Latency is the rising dfi_clk edge from the block's dfi_clk pin (an ideal edge) to each"
    puts $schedule "member's clock pin in ps, midway between the early and the late arrival with 5% OCV."
    puts $schedule "Each corner is timed in a session of its own on the extracted parasitics. Offsets are"
    puts $schedule "taken from the nominal mean at the same corner, and figures are rounded to 0.1 ps."
    puts $schedule ""

    puts $schedule "Groups"
    puts $schedule ""
    puts $schedule [format "%-8s %7s  %s" group members "paths served"]
    foreach group $group_order {
        puts $schedule [format "%-8s %7d  %s" $group [llength [dict get $members $group]] [dict get $served $group]]
    }
    puts $schedule ""

    puts $schedule "Latency"
    puts $schedule ""
    puts $schedule [format "%-8s %-6s %6s %8s %7s %7s %7s %8s %8s %8s" \
        group corner plan "plan off" mean min max "mean off" "min off" "max off"]
    foreach group $group_order {
        foreach corner $view_corners {
            set values [dict values [dict get $measured $corner $group]]
            set nominal_mean [mean [dict values [dict get $measured $corner nominal]]]
            set plan_offset [dict get $planned $group $corner]
            set plan [expr {$group eq "nominal" ? $plan_offset : [dict get $planned nominal $corner] + $plan_offset}]
            set mean_value [mean $values]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $schedule [format "%-8s %-6s %6.1f %8.1f %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f" \
                $group $corner $plan [expr {$group eq "nominal" ? 0 : $plan_offset}] \
                $mean_value $low $high [expr {$mean_value - $nominal_mean}] \
                [expr {$low - $nominal_mean}] [expr {$high - $nominal_mean}]]
        }
    }
    puts $schedule ""
    puts $schedule "Plan and plan off give the planned latency and offset. Mean, min and max give the built"
    puts $schedule "latency over the members, and the last three columns their offsets from the nominal mean."
    puts $schedule ""

    # Members: every pin of the small groups, the nominal group by unit
    puts $schedule "Members"
    foreach group {sram fifo decode} {
        puts $schedule ""
        puts $schedule "$group:"
        foreach line [member_patterns [dict get $members $group]] {
            lassign $line pattern count
            puts $schedule [format "  %-72s %5d" $pattern $count]
        }
    }
    puts $schedule ""
    puts $schedule "nominal, by unit:"
    set units {}
    foreach name [dict get $members nominal] {
        dict incr units [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top level"}]
    }
    foreach unit [lsort [dict keys $units]] {
        puts $schedule [format "  %-72s %5d" $unit [dict get $units $unit]]
    }
    close $schedule
    foreach corner $view_corners {
        file delete $views_dir/offsets_$corner.txt
    }
    puts "wrote $schedule_file"
    exit
}

# One corner: its libraries, the final database and its parasitics
set corner $::env(VIEW_CORNER)
if {![dict exists $view_corner_libs $corner]} {
    utl::error FLW 52 "no corner $corner among [dict keys $view_corner_libs]"
}
source flow/load.tcl
source flow/clock_tree.tcl
set corner_libs [dict filter $view_corner_libs key $corner]
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/${design}_views.sdc
read_libraries
read_db $build_dir/6_final.odb
setup_design
read_spef $views_dir/$design.spef

# Register clock pins of dfi_clk, macros among them
set block [ord::get_db_block]
set register_pins {}
foreach pin [sta::all_registers -clock_pins -clock dfi_clk] {
    dict set register_pins [get_full_name $pin] [[sta::sta_to_db_inst [$pin instance]] getMaster]
}

# Decode: the register clock pins below the slot gate, through buffers,
# inverters, hold buffers and any further gate
set gate [$block findInst $decode_gate]
if {$gate eq "NULL"} {
    utl::error FLW 53 "offset schedule: no decode gate $decode_gate"
}
set pending {}
foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
    }
}
set groups [dict create nominal {} sram {} decode {} fifo {}]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
            continue
        }
        if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
            continue
        }

        # The database escapes the brackets in a name and the timer does not
        set name [get_full_name [get_pins [iterm_name $iterm]]]
        if {[dict exists $register_pins $name]} {
            dict lappend groups decode $name
        }
    }
}

# The rest by master: SRAM clock pins, and flops without an offset
set decode_pins [dict create]
foreach name [dict get $groups decode] {
    dict set decode_pins $name 1
}
dict for {name master} $register_pins {
    if {[dict exists $decode_pins $name]} {
        continue
    }
    if {[$master getName] eq $sram_master} {
        dict lappend groups sram $name
    } elseif {[$master isBlock]} {
        utl::error FLW 54 "offset schedule: $name of [$master getName] belongs to no group"
    } else {
        dict lappend groups nominal $name
    }
}

# The timer does not count the FIFO as a register, so its write clock is
# the FIFO pin that dfi_clk reaches
update_arrivals
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fifo_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins [iterm_name $iterm]]
        if {[clock_latency $pin dfi_clk $corner] ne ""} {
            dict lappend groups fifo [get_full_name $pin]
        }
    }
}

# Latency of every member
set latencies {}
dict for {group names} $groups {
    if {[llength $names] == 0} {
        utl::error FLW 55 "offset schedule: no members in group $group at $corner"
    }
    foreach name $names {
        set latency [clock_latency [get_pins $name] dfi_clk $corner]
        if {$latency eq ""} {
            utl::error FLW 56 "offset schedule: no dfi_clk arrival at $name at $corner"
        }
        dict set latencies $group $name [format %.4f $latency]
    }
}
set corner_file [open $views_dir/offsets_$corner.txt w]
puts $corner_file $latencies
close $corner_file
