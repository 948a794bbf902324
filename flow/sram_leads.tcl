# SRAM clock leads of the routed ddr5_einj
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
source flow/settings_eco.tcl
set_thread_count $layout_thread_count
set ::clock_tree_built 1
load_stage $build_dir/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set progress [open $build_dir/progress.txt a]
puts $progress "\n5_3_sram_leads [clock format [clock seconds] -format %H:%M:%S]"

# Extracted timing of the routed leads
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_route.spef
}
set groups [clock_groups {ss ff}]
puts $progress "before, extracted (ps):\n[format_clock_groups $groups]"
flush $progress
set nominal [lindex [dict get $groups nominal ss] 1]
set target [expr {$nominal + $sram_offset_ps}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The SRAM group gate (or its copy) at the start of a lead, behind the
# buffers between it and the macro pin
proc gate_of {driver} {
    while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    return $driver
}

set leads {}
set gate_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set clock [$inst findITerm clk]
    set driver [driver_of [$clock getNet]]
    set pin_arrival [clock_latency [get_pins [iterm_name $clock]] dfi_clk ss]
    set driver_arrival [clock_latency [get_pins [iterm_name $driver]] dfi_clk ss]
    set gate [gate_of $driver]
    dict set gate_arrivals [$inst getName] [clock_latency [get_pins [iterm_name $gate]] dfi_clk ss]
    dict set leads [$inst getName] [list $clock $driver $pin_arrival $driver_arrival]
    puts $progress [format "%s: driver %s at %.1f ps, pin at %.1f ps, slew %.1f ps (SS)" [$inst getName] \
        [iterm_name $driver] $driver_arrival $pin_arrival \
        [get_property [get_pins [iterm_name $clock]] slew_max]]
}

# Each lead gets a repeater halfway and a lead buffer beside the macro pin,
# because the unbuffered wire of 130 to 150 um from the gate copies at the
# hub gave the pins slews up to 190 ps and put them 90 to 150 ps ahead of
# the flops. Delay buffers behind the lead buffer then set each pin.
remove_fillers
global_route -start_incremental

# A buffer that the tree builder's net repair put on a lead (a buffer the
# flow did not name, alone on the macro pin's net) comes out, and the lead
# starts at its driver: the repeater and lead buffer below take its place.
# On release 2.3's tree a BUFx16f sat 18 um from the history macro 0's
# clock pin, so the lead's two buffers came on top of its delay and the pin
# ended 44.5 ps late at SS, which the trim stage cannot take back.
proc repair_buffer_on {clock} {
    set net [$clock getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_* [$inst getName]]
            || [llength [$net getITerms]] != 2} {
        return NULL
    }
    return $inst
}

dict for {name lead} $leads {
    lassign $lead clock driver pin_arrival driver_arrival
    set buffer [repair_buffer_on $clock]
    if {$buffer eq "NULL"} {
        continue
    }
    set input [[$buffer findITerm A] getNet]
    set driver [driver_of $input]
    set driver_arrival [clock_latency [get_pins [iterm_name $driver]] dfi_clk ss]
    set taken [$buffer getName]
    set output [$clock getNet]
    $clock disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $clock connect $input
    dict set leads $name [list $clock $driver $pin_arrival $driver_arrival]
    puts $progress [format "%s: repair buffer %s taken out, lead from %s at %.1f ps (SS)" \
        $name $taken [iterm_name $driver] $driver_arrival]
}

set lead_repeater BUFx12f_ASAP7_75t_SL
set lead_buffer BUFx4f_ASAP7_75t_SL
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc clear_of_macros {x y} {
    global block dbu
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {2 * $dbu}]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
                && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            set y [expr {[$box yMin] - $margin}]
        }
    }
    return [list $x $y]
}

proc new_buffer {master_name name x y} {
    global block row core
    set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row, ($y / $row) * $row))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Lead buffer and delay chain beside a macro clock pin, on the side of the
# macro edge that carries it
proc lead_chain {clock name count} {
    global lead_buffer dbu
    set macro [[$clock getInst] getBBox]
    lassign [$clock getAvgXY] found x y
    set side [expr {abs($x - [$macro xMin]) < abs($x - [$macro xMax]) ? -1 : 1}]
    set x [expr {$x + $side * 3 * $dbu}]
    set y [expr {$y - 2 * $dbu}]
    set buffers {}
    for {set index 0} {$index <= $count} {incr index} {
        lappend buffers [new_buffer $lead_buffer ${name}_$index [expr {$x + $side * $index * $dbu}] $y]
    }
    return $buffers
}

set touched {}
set created {}
dict for {name lead} $leads {
    lassign $lead clock driver pin_arrival driver_arrival
    set index [lsearch -exact [dict keys $leads] $name]
    set lead_net [$clock getNet]
    lappend touched $lead_net
    lassign [$clock getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [clear_of_macros [expr {($pin_x + $driver_x) / 2}] [expr {($pin_y + $driver_y) / 2}]] mid_x mid_y
    set repeater [new_buffer $lead_repeater sram_lead_repeater_$index $mid_x $mid_y]
    set chain [lead_chain $clock sram_lead_$index 0]
    $clock disconnect
    [$repeater findITerm A] connect $lead_net
    set net [new_net sram_lead_net_${index}_a]
    [$repeater findITerm Y] connect $net
    foreach buffer $chain {
        [$buffer findITerm A] connect $net
        set net [new_net sram_lead_net_${index}_[$buffer getName]]
        [$buffer findITerm Y] connect $net
    }
    $clock connect $net
    dict set leads $name [list $clock $driver $pin_arrival $driver_arrival $repeater $chain]
    lappend created $repeater {*}$chain
}

# The buffers between a lead's gate and its repeater (the tree stage's
# delay buffers, set on placement estimates before the leads existed) come
# out, and the repeater hangs on the gate. Returns their names.
proc strip_tree_delay {repeater} {
    global touched
    set removed {}
    set input [$repeater findITerm A]
    while {1} {
        set net [$input getNet]
        set inst [[driver_of $net] getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
            break
        }
        set upstream [[$inst findITerm A] getNet]
        $input disconnect
        set touched [lsearch -all -inline -not -exact $touched $net]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $input connect $upstream
        if {$upstream ni $touched} {
            lappend touched $upstream
        }
    }
    return $removed
}

# Delay behind each lead buffer. The new wires are estimated on placement
# and added to the extracted arrival at the lead's driver. A lead predicted
# late loses the tree stage's delay buffers before its repeater and starts
# at its gate, since the trim stage can only delay a pin: on release 2.3's
# tree the history macro 0's lead came after one, and its pin was predicted
# 44 ps late at SS.
estimate_parasitics -placement
update_arrivals
dict for {name lead} $leads {
    lassign $lead clock driver pin_arrival driver_arrival repeater chain
    set estimated_driver [clock_latency [get_pins [iterm_name $driver]] dfi_clk ss]
    set estimated_pin [clock_latency [get_pins [iterm_name $clock]] dfi_clk ss]
    set step $sram_lead_step_ps
    set predicted [expr {$driver_arrival + $estimated_pin - $estimated_driver}]
    if {$predicted > $target} {
        set removed [strip_tree_delay $repeater]
        if {[llength $removed] > 0} {
            estimate_parasitics -placement
            update_arrivals
            set driver [driver_of [[$repeater findITerm A] getNet]]
            set driver_arrival [dict get $gate_arrivals $name]
            set estimated_driver [clock_latency [get_pins [iterm_name $driver]] dfi_clk ss]
            set estimated_pin [clock_latency [get_pins [iterm_name $clock]] dfi_clk ss]
            puts $progress [format "%s: predicted %.1f ps, %s taken out, lead from %s at %.1f ps (SS)" \
                $name $predicted [join $removed ", "] [iterm_name $driver] $driver_arrival]
            set predicted [expr {$driver_arrival + $estimated_pin - $estimated_driver}]
        }
    }
    set count [expr {max(0, int(round(($target - $predicted) / $step)))}]
    puts $progress [format "%s: predicted %.1f ps against %.1f ps, %d delay buffers of %.1f ps" \
        $name $predicted $target $count $step]
    if {$count > 0} {
        set index [lsearch -exact [dict keys $leads] $name]
        set last [lindex $chain end]
        set net [[$last findITerm Y] getNet]
        $clock disconnect
        lassign [$last getLocation] x y
        foreach extra [lrange [lead_chain $clock sram_lead_delay_$index [expr {$count - 1}]] 0 end] {
            [$extra findITerm A] connect $net
            set net [new_net sram_lead_net_${index}_[$extra getName]]
            [$extra findITerm Y] connect $net
            lappend created $extra
        }
        $clock connect $net
    }
}

flush $progress

# Only the new buffers move
set statuses {}
foreach inst [$block getInsts] {
    if {$inst ni $created} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build_dir/5_3_sram_leads_congestion.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose

puts $progress "sram leads: [llength $created] buffers"
close $progress
write_stage $build_dir/5_3_sram_leads_placed.odb
