# Standard-cell power of ddr5_einj by part, in a session with activity read

set scene [sta::cmd_scene]
# The timer sums its total in single precision, which leaves it up to about
# 1e-5 of the total from the sum of its own cell figures
set sum_tolerance 1e-4
set sum_floor 1e-6
set reference_tolerance_pct [expr {[info exists ::env(POWER_TOLERANCE_PCT)] ? $::env(POWER_TOLERANCE_PCT) : 2.0}]
set failures {}

proc report {line} {
    puts "power parts: $line"
}

proc failure {message} {
    global failures
    lappend failures $message
    report "FAIL $message"
}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

# Names given by the clock tree stage, the SRAM lead stage and the clock ECO
set padding_pattern {^(branch|late_gate|sram|decode)_delay_[0-9]+$}
set lead_pattern {^(sram_lead(_delay|_repeater)?_[0-9_]+|(eco1_)?sram_trim_[0-9]+)$}
set root_chain_pattern {^root_delay_[0-9]+$}
set hub_buffer_name free_branch_buffer
set hold_pattern {^hold[0-9]+$}
set dfi_mux u_dfi_clock_mux.u_cell
set clock_ports {dfi_clk hclk trc_clk scan_clk}
set root_muxes {u_dfi_clock_mux.u_cell u_ahb_clock_mux.u_cell u_trace_clock_mux.u_cell}

proc master_kind {master} {
    switch -regexp -- $master {
        {^fake} {return macro}
        {^(DFF|SDF|DHL|DLL)} {return flop}
        {^ICG} {return gate}
        {^(TAPCELL|FILLER|DECAP)} {return none}
        default {return logic}
    }
}

# Session checks
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        failure "clock [get_full_name $clock] is ideal, so its tree would take no slew"
    }
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
# Pins set by command (scripts/buffer_activity.tcl) count as annotated
set origins [dict create]
foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    dict set origins $origin $count
}
if {![dict exists $origins vcd] || ![dict exists $origins unannotated]} {
    failure "no activity annotation from a dump in this session"
}
set from_dump [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set from_command [expr {[dict exists $origins input] ? [dict get $origins input] : 0}]
set unannotated [expr {[dict exists $origins unannotated] ? [dict get $origins unannotated] : 1}]
set annotated [expr {$from_dump + $from_command}]
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
report [format "activity from the dump on %d pins, set from their drivers on %d, on neither %d (%.1f%% annotated)" \
    $from_dump $from_command $unannotated $annotated_pct]
if {$annotated_pct < 95.0} {
    failure [format "only %.1f%% of the pins take their activity from the dump" $annotated_pct]
}

# The free-running dfi_clk flops must see the dump's clock, two edges a period
set highest 0.0
foreach pin [all_registers -clock dfi_clk -clock_pins] {
    set highest [expr {max($highest, [lindex [get_property $pin activity] 0])}]
}
set expected_activity [expr {2.0 / 1.111e-9}]
if {abs($highest / $expected_activity - 1.0) > 0.02} {
    failure [format "the fastest dfi_clk register clock pin toggles %.3g times a second, against %.3g" $highest $expected_activity]
}

# Session total less the macros and pads
set design [sta::design_power $scene]
set cell_columns {}
foreach index {0 1 2 3} {
    lappend cell_columns [expr {[lindex $design $index] - [lindex $design [expr {16 + $index}]] - [lindex $design [expr {20 + $index}]]}]
}
set cell_power [lindex $cell_columns 3]

# Clock network, walked from the clock ports down to register and macro
# clock pins. The port trees end at the root muxes. Below the dfi_clk mux,
# every cell above the first gate is trunk, that gate is a hub gate, and
# what lies under it is branch. hclk and trc_clk have no hub.
set clock_part [dict create]

proc load_pins {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc output_nets {inst} {
    set nets {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            set net [$pin net]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc clock_walk {net domain zone} {
    global clock_part padding_pattern lead_pattern root_chain_pattern hub_buffer_name root_muxes
    set queue [list [list $net $zone]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net zone
        foreach pin [load_pins $net] {
            set inst [$pin instance]
            set name [plain_name $inst]
            set master [get_property $inst ref_name]
            set kind [master_kind $master]
            if {[dict exists $clock_part $name] || $kind in {macro flop none}} {
                continue
            }
            if {$kind eq "gate" && [get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            set next $zone
            if {$zone eq "port"} {
                set part "root muxes and trunk"
                if {$name in $root_muxes} {
                    dict set clock_part $name $part
                    continue
                }
            } elseif {[regexp $padding_pattern $name]} {
                set part "padding chains"
            } elseif {[regexp $lead_pattern $name]} {
                set part "SRAM leads"
            } elseif {[regexp $root_chain_pattern $name]} {
                set part "hclk and trc_clk root chains"
            } elseif {$domain ne "dfi_clk"} {
                set part "hclk and trc_clk trees"
            } elseif {$zone eq "trunk" && ($kind eq "gate" || $name eq $hub_buffer_name)} {
                set part "hub gates"
                set next branch
            } elseif {$zone eq "trunk"} {
                set part "root muxes and trunk"
            } elseif {$kind eq "gate"} {
                set part "leaf gates"
            } else {
                set part "branch and leaf buffers"
            }
            dict set clock_part $name $part
            foreach output [output_nets $inst] {
                lappend queue [list $output $next]
            }
        }
    }
}

foreach port_name $clock_ports {
    set port [get_ports -quiet $port_name]
    if {$port eq ""} {
        failure "no clock port $port_name"
        continue
    }
    set net [get_nets -quiet $port_name]
    if {$net eq ""} {
        failure "no net on clock port $port_name"
        continue
    }
    clock_walk $net port port
}
foreach mux_name $root_muxes {
    set mux [get_cells -quiet $mux_name]
    if {$mux eq ""} {
        failure "no root mux $mux_name"
        continue
    }
    set domain [expr {$mux_name eq $dfi_mux ? "dfi_clk" : "other"}]
    dict set clock_part $mux_name "root muxes and trunk"
    foreach net [output_nets $mux] {
        clock_walk $net $domain trunk
    }
}

# Hold buffers by the pins they delay, with cell_report.tcl's rule: through
# buffers and inverters, and at most three levels of logic, to SRAM inputs,
# scan shift-in (SI and the scan outputs), functional data (D) and others.
# A buffer that reaches more than one class counts where its least hold
# slack lies, in this session's corner.
proc pin_class {pin} {
    set master [get_property [$pin instance] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match fake* $master]} {
        return sram
    }
    if {[regexp {^(SDF|DFF)} $master] && $pin_name eq "SI"} {
        return scan
    }
    if {[regexp {^(SDF|DFF)} $master] && $pin_name eq "D"} {
        return data
    }
    return other
}

proc pins_behind {net depth} {
    global visited output_port_nets
    set pins {}
    set net_name [get_full_name $net]
    if {[dict exists $output_port_nets $net_name]} {
        foreach port_name [dict get $output_port_nets $net_name] {
            lappend pins [list [expr {[string match scan_out* $port_name] ? "scan" : "other"}] ""]
        }
    }
    foreach pin [load_pins $net] {
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {[regexp {^(fake|DFF|SDF|DHL|DLL|ICG)} $master]} {
            lappend pins [list [pin_class $pin] $pin]
            continue
        }
        set name [plain_name $inst]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        set next_depth [expr {[regexp {^(BUF|HB|INV|CKINV)} $master] ? $depth : $depth - 1}]
        if {$next_depth < 0} {
            lappend pins [list other $pin]
            continue
        }
        foreach output [output_nets $inst] {
            lappend pins {*}[pins_behind $output $next_depth]
        }
    }
    return $pins
}

set output_port_nets [dict create]
foreach port [all_outputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        failure "no net on output port [get_full_name $port]"
        continue
    }
    dict lappend output_port_nets [get_full_name $net] [get_full_name $port]
}
set register_data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict set register_data_pins [get_full_name $pin] 1
}

proc hold_class {inst} {
    global visited register_data_pins
    set visited [dict create]
    set pins {}
    foreach net [output_nets $inst] {
        lappend pins {*}[pins_behind $net 3]
    }
    if {[llength $pins] == 0} {
        return ""
    }
    set least [dict create]
    foreach entry $pins {
        lassign $entry class pin
        set slack 1e30
        if {$pin ne "" && [dict exists $register_data_pins [get_full_name $pin]]} {
            set value [get_property $pin slack_min]
            if {[string is double -strict $value]} {
                set slack $value
            }
        }
        if {![dict exists $least $class] || $slack < [dict get $least $class]} {
            dict set least $class $slack
        }
    }
    set class [lindex [lsort -real -stride 2 -index 1 $least] 0]
    return [list $class [expr {[dict size $least] > 1}]]
}

# Power of each cell into its part
set parts {
    "root muxes and trunk" "hub gates" "padding chains" "branch and leaf buffers" "leaf gates" "SRAM leads"
    "hclk and trc_clk root chains" "hclk and trc_clk trees"
    "flops, clock pin" "flops, data" "hold buffers, scan shift-in" "hold buffers, other pins" "logic"
}
set clock_parts [lrange $parts 0 7]
foreach part $parts {
    dict set sums $part {0 0.0 0.0 0.0}
}
proc add_power {part count internal switching leakage} {
    global sums
    lassign [dict get $sums $part] old_count old_internal old_switching old_leakage
    dict set sums $part [list [expr {$old_count + $count}] [expr {$old_internal + $internal}] \
        [expr {$old_switching + $switching}] [expr {$old_leakage + $leakage}]]
}

set flops {}
set flop_internal 0.0
set hold_classes [dict create sram 0 scan 0 data 0 other 0 mixed 0 untraced 0]
set leakage_by [dict create]
set clock_masters [dict create]
set clock_nets [dict create]
set cell_count 0
set cell_list ""
if {[info exists ::env(POWER_PARTS_CELLS)]} {
    set cell_list [open $::env(POWER_PARTS_CELLS) w]
    puts $cell_list "cell\tmaster\tpart\tinternal_w\tswitching_w\tleakage_w"
}
foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    set kind [master_kind $master]
    if {$kind in {macro none} || [$inst liberty_cell] eq "NULL"} {
        continue
    }
    incr cell_count
    set name [plain_name $inst]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set vt [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] ? $flavour : "other"}]
    if {[dict exists $clock_part $name]} {
        set part [dict get $clock_part $name]
        set group "clock network"
        set key [list $part $master]
        lassign [expr {[dict exists $clock_masters $key] ? [dict get $clock_masters $key] : {0 0.0}}] count power
        dict set clock_masters $key [list [expr {$count + 1}] [expr {$power + $total}]]
        foreach net [output_nets $inst] {
            dict set clock_nets [get_full_name $net] [list $part $inst $switching]
        }
    } elseif {$kind eq "flop"} {
        lappend flops $inst
        set flop_internal [expr {$flop_internal + $internal}]
        set part "flops, clock pin"
        set group flops
    } elseif {$kind eq "gate"} {
        failure "clock gate $name lies on no clock tree"
        set part logic
        set group logic
    } elseif {[regexp $hold_pattern $name] && [string match BUF* $master]} {
        set found [hold_class $inst]
        if {$found eq ""} {
            dict incr hold_classes untraced
            set class other
        } else {
            lassign $found class mixed
            dict incr hold_classes $class
            dict incr hold_classes mixed $mixed
        }
        set part [expr {$class eq "scan" ? "hold buffers, scan shift-in" : "hold buffers, other pins"}]
        set group "hold buffers"
    } else {
        set part logic
        set group logic
    }
    add_power $part 1 [expr {$group eq "flops" ? 0.0 : $internal}] $switching $leakage
    if {$cell_list ne ""} {
        puts $cell_list [join [list $name $master $part $internal $switching $leakage] \t]
    }
    dict set leakage_by [list $group $vt] [expr {([dict exists $leakage_by [list $group $vt]] ? [dict get $leakage_by [list $group $vt]] : 0.0) + $leakage}]
}

if {$cell_list ne ""} {
    close $cell_list
}

# Clock nets: each driver's switching power split by the share of wire and
# pin capacitance on its net
set net_split [dict create]
foreach part $clock_parts {
    dict set net_split $part {0 0.0 0.0 0.0 0.0}
}
set driver_caps [dict create]
dict for {net_name entry} $clock_nets {
    lassign $entry part inst switching
    set net [get_nets $net_name]
    set wire [$net wire_capacitance $scene max]
    set pin [$net pin_capacitance $scene max]
    dict lappend driver_caps [plain_name $inst] [list $part $wire $pin $switching]
}
dict for {driver entries} $driver_caps {
    set cap_sum 0.0
    foreach entry $entries {
        lassign $entry part wire pin switching
        set cap_sum [expr {$cap_sum + $wire + $pin}]
    }
    foreach entry $entries {
        lassign $entry part wire pin switching
        lassign [dict get $net_split $part] nets wire_cap pin_cap wire_power pin_power
        set share [expr {$cap_sum > 0 ? $switching / $cap_sum : 0.0}]
        dict set net_split $part [list [expr {$nets + 1}] [expr {$wire_cap + $wire}] [expr {$pin_cap + $pin}] \
            [expr {$wire_power + $share * $wire}] [expr {$pin_power + $share * $pin}]]
    }
}

# Flops a second time with every pin but the clock held still: what is left
# of their internal power is the clock pin's, the rest is the data's. The
# activities are not restored, so this comes last.
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK" && [get_property $pin direction] in {input output}} {
            sta::set_power_pin_activity $pin 0.0 0.0
        }
    }
}
set clock_pin_internal 0.0
foreach inst $flops {
    set clock_pin_internal [expr {$clock_pin_internal + [lindex [sta::instance_power $inst $scene] 0]}]
}
lassign [dict get $sums "flops, clock pin"] count internal switching leakage
dict set sums "flops, clock pin" [list $count $clock_pin_internal 0.0 $leakage]
add_power "flops, data" 0 [expr {$flop_internal - $clock_pin_internal}] $switching 0.0

# Parts
report [format "%-30s %7s %11s %12s %10s %9s %7s" part cells "internal mW" "switching mW" "leakage mW" "total mW" "share %"]
set part_total 0.0
set clock_total {0 0.0 0.0 0.0}
foreach part $parts {
    lassign [dict get $sums $part] count internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    set part_total [expr {$part_total + $total}]
    report [format "%-30s %7s %11s %12s %10s %9s %7.1f" $part [expr {$part eq "flops, data" ? "" : $count}] \
        [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] \
        [expr {100.0 * $total / max($cell_power, 1e-12)}]]
    if {$part in $clock_parts} {
        lassign $clock_total clock_count clock_internal clock_switching clock_leakage
        set clock_total [list [expr {$clock_count + $count}] [expr {$clock_internal + $internal}] \
            [expr {$clock_switching + $switching}] [expr {$clock_leakage + $leakage}]]
    }
}
lassign $clock_total count internal switching leakage
set clock_power [expr {$internal + $switching + $leakage}]
report [format "%-30s %7d %11s %12s %10s %9s %7.1f" "clock network" $count [milliwatts $internal] [milliwatts $switching] \
    [milliwatts $leakage] [milliwatts $clock_power] [expr {100.0 * $clock_power / max($cell_power, 1e-12)}]]
lassign $cell_columns internal switching leakage
report [format "%-30s %7d %11s %12s %10s %9s %7.1f" "standard cells" $cell_count \
    [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $cell_power] 100.0]

# Clock nets
report ""
report [format "%-30s %7s %10s %10s %10s %10s" "clock nets driven by" nets "wire pF" "pin pF" "wire mW" "pin mW"]
set wire_sum 0.0
set pin_sum 0.0
foreach part $clock_parts {
    lassign [dict get $net_split $part] nets wire_cap pin_cap wire_power pin_power
    set wire_sum [expr {$wire_sum + $wire_power}]
    set pin_sum [expr {$pin_sum + $pin_power}]
    report [format "%-30s %7d %10.3f %10.3f %10s %10s" $part $nets [expr {$wire_cap * 1e12}] [expr {$pin_cap * 1e12}] \
        [milliwatts $wire_power] [milliwatts $pin_power]]
}
report [format "%-30s %7s %10s %10s %10s %10s" "clock network" "" "" "" [milliwatts $wire_sum] [milliwatts $pin_sum]]

# Leakage by class and flavour
report ""
report [format "%-30s %10s %10s %10s %10s" "leakage mW" RVT LVT SLVT all]
foreach group {"clock network" flops "hold buffers" logic} {
    set values {}
    set sum 0.0
    foreach vt {R L SL} {
        set value [expr {[dict exists $leakage_by [list $group $vt]] ? [dict get $leakage_by [list $group $vt]] : 0.0}]
        lappend values [milliwatts $value]
        set sum [expr {$sum + $value}]
    }
    report [format "%-30s %10s %10s %10s %10s" $group {*}$values [milliwatts $sum]]
}

# Clock cells by kind, size and flavour
report ""
report [format "%-30s %-8s %-6s %-6s %7s %9s" "clock cells" kind size Vt cells "total mW"]
foreach key [lsort [dict keys $clock_masters]] {
    lassign $key part master
    if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
        set kind $master
        set size ""
        set vt ""
    }
    lassign [dict get $clock_masters $key] count power
    report [format "%-30s %-8s %-6s %-6s %7d %9s" $part $kind $size [string map {SL SLVT L LVT R RVT} $vt] $count [milliwatts $power]]
}

# Hold buffers by class
report ""
report [format "hold buffers by the pins they delay: scan %d, data %d, SRAM %d, other %d, untraced %d (%d reach more than one class)" \
    [dict get $hold_classes scan] [dict get $hold_classes data] [dict get $hold_classes sram] [dict get $hold_classes other] \
    [dict get $hold_classes untraced] [dict get $hold_classes mixed]]

# Checks: the parts against the session's own total, and that total
# against sign-off's standard cells on the same database and window.
# POWER_REFERENCE is that sign-off run's report.json, or none.
report ""
report [format "parts add up to %s mW, the session reports %s mW for the standard cells (%.2f uW apart)" \
    [milliwatts $part_total] [milliwatts $cell_power] [expr {abs($part_total - $cell_power) * 1e6}]]
if {$cell_power <= 0 || abs($part_total - $cell_power) > max($sum_tolerance * $cell_power, $sum_floor)} {
    failure [format "the parts give %s mW against the session's %s mW" [milliwatts $part_total] [milliwatts $cell_power]]
}
if {![info exists ::env(POWER_REFERENCE)]} {
    failure "POWER_REFERENCE is not set: give sign-off's report.json or none"
} elseif {$::env(POWER_REFERENCE) eq "none"} {
    report "no sign-off figure to compare with"
} elseif {![file readable $::env(POWER_REFERENCE)]} {
    failure "sign-off report $::env(POWER_REFERENCE) is missing"
} else {
    set file [open $::env(POWER_REFERENCE)]
    set text [read $file]
    close $file
    set reference 0.0
    foreach key {clock_power_mw sequential_power_mw combinational_power_mw} {
        if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $text -> value]} {
            failure "no $key in $::env(POWER_REFERENCE)"
            set value 0.0
        }
        set reference [expr {$reference + $value}]
    }
    set difference_pct [expr {100.0 * ($cell_power * 1e3 - $reference) / max($reference, 1e-9)}]
    report [format "sign-off's standard cells %.3f mW (%s), this session %s mW, %+.2f%% (limit %.1f%%)" \
        $reference $::env(POWER_REFERENCE) [milliwatts $cell_power] $difference_pct $reference_tolerance_pct]
    if {abs($difference_pct) > $reference_tolerance_pct} {
        failure [format "this session's %s mW lies %+.2f%% from sign-off's %.3f mW" [milliwatts $cell_power] $difference_pct $reference]
    }
}
if {[llength $failures] > 0} {
    report "POWER PARTS FAIL"
    exit 1
}
report "POWER PARTS PASS"
