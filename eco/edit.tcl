# Clock trim ECO of ddr5_einj (first built for release 1.1): the edit on the layout flow's final database
#
# The count of delay buffers in front of each SRAM clock pin is chosen for
# SS, TT and FF together, from the figures that eco/measure.tcl took on the
# extracted wires of the start, and buffers are added or taken out in front
# of the pins; the decode slot group gets the count of pad buffers behind its
# slot gate that leaves every member nearest its plan. The edit then mends
# what that leaves: a port group whose worst setup path has less than its
# margin gets faster gates along that path, found by query, and timing
# repair runs only where a slack went negative. Only the new and resized
# cells move, and only the nets that they touch lose their wires.
#
# Inputs: ECO_MEASURE (figures of the start), ECO_START_DIR; output
# $build_dir/eco1_placed.odb and $build_dir/eco1_changes.txt.
if {![info exists ::env(SDC_FILE)]} {
    set ::env(SDC_FILE) constraints/ddr5_einj_func.sdc
}
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
source eco/settings.tcl
source eco/common.tcl
set_thread_count $eco_thread_count
set progress [open $build_dir/progress.txt a]
puts $progress "\neco1_edit [clock format [clock seconds] -format %H:%M:%S]"

proc note {line} {
    global progress
    puts $line
    puts $progress $line
    flush $progress
}

proc report_value {command} {
    sta::redirect_string_begin
    {*}$command
    return [lindex [sta::redirect_string_end] end]
}

# The flow's two corners; the parasitics before the constraints, as
# sign-off reads them
read_libraries
read_db $eco_start_dir/6_final.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $eco_start_dir/6_final.spef
}
set ::clock_tree_built 1
setup_design
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message STA 1010

set file [open $::env(ECO_MEASURE)]
set measured [read $file]
close $file

proc log_figures {stage} {
    note [format "%s: setup wns %s ps tns %s ps, hold wns %s ps tns %s ps" $stage \
        [report_value {report_wns -max}] [report_value {report_tns -max}] \
        [report_value {report_wns -min}] [report_value {report_tns -min}]]
}
log_figures "start, extracted"

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Delay count at each macro. A count k adds k delay buffers in front of the
# pin, or takes out -k of the lead's own. Each corner's miss moves by the
# delay of its buffers there; the count with the smallest worst miss over the
# three corners wins, and the smaller change among equals.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set all_steps {}
foreach corner $eco_corners {
    set values {}
    dict for {name sram} [dict get $measured $corner sram] {
        lappend values {*}[dict get $sram steps]
    }
    if {[llength $values] == 0} {
        utl::error ECO 10 "no delay buffer in any SRAM lead to take the step from at $corner"
    }
    dict set all_steps $corner [median $values]
}

set removed_nets {}
set created {}
set plan {}
foreach inst [sram_macros] {
    set name [$inst getName]
    set clock [$inst findITerm clk]
    set chain [lead_delay_buffers $clock]
    set best ""
    for {set count [expr {-[llength $chain]}]} {$count <= $eco_sram_max_added} {incr count} {
        set worst 0.0
        set binding ""
        set predicted {}
        foreach corner $eco_corners {
            set sram [dict get $measured $corner sram $name]
            set miss [dict get $sram miss]
            set steps [dict get $sram steps]
            if {$count < 0} {
                foreach step [lrange $steps 0 [expr {-$count - 1}]] {
                    set miss [expr {$miss - $step}]
                }
            } else {
                set step [expr {[llength $steps] > 0 ? [tcl::mathop::+ {*}$steps] / [llength $steps] : [dict get $all_steps $corner]}]
                set miss [expr {$miss + $count * $step}]
            }
            lappend predicted $corner [format %.1f $miss]
            if {abs($miss) > $worst} {
                set worst [expr {abs($miss)}]
                set binding $corner
            }
        }
        if {$best eq "" || $worst < [lindex $best 1] - 0.05
                || (abs($worst - [lindex $best 1]) <= 0.05 && abs($count) < abs([lindex $best 0]))} {
            set best [list $count $worst $binding $predicted]
        }
    }
    lassign $best count worst binding predicted
    set before [lmap corner $eco_corners {format "%s %.1f" $corner [dict get $measured $corner sram $name miss]}]
    note [format "%s: off plan before [join $before {, }] ps; count %+d, predicted %s ps, worst %.1f ps at %s" \
        $name $count [join $predicted " "] $worst $binding]
    if {$worst > $eco_sram_target_ps} {
        utl::error ECO 11 "$name: no delay count puts the pin within $eco_sram_target_ps ps of plan at every corner; $binding binds at [format %.1f $worst] ps"
    }
    dict set plan $name $count
    if {$count > 0} {
        # delay_pin drops the buffers on the macro pin, so they start at the
        # lead's last cell, which stands clear of the macro
        set previous [[[$clock getNet] getFirstOutput] getInst]
        set first [llength $created]
        delay_pin $clock $count $eco_trim_prefix
        for {set index $first} {$index < $first + $count} {incr index} {
            set new [$block findInst ${eco_trim_prefix}_$index]
            $new setLocation {*}[$previous getLocation]
            lappend created $new
        }
    } elseif {$count < 0} {
        # The delay buffer nearest the pin goes first
        for {set step 0} {$step < -$count} {incr step} {
            set last [[[$clock getNet] getFirstOutput] getInst]
            set input_net [[$last findITerm A] getNet]
            set output_net [[$last findITerm Y] getNet]
            $clock disconnect
            odb::dbInst_destroy $last
            if {[$output_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$output_net getWire]
            }
            odb::dbNet_destroy $output_net
            $clock connect $input_net
            lappend removed_nets $input_net
        }
    }
}
# Decode slot group. The tree stage places it on placement wires; on
# release 2.3's extracted wires the group came 14 to 17 ps ahead of plan at
# every corner, its earliest member 21.4 ps off at SS against the 20 ps
# limit. Delay buffers behind the slot gate (delay_output: the tree's pad
# buffer last, chain buffers before it) move every member alike. A count's
# delay at SS is the flow's single-pad step and a chain step for each more
# buffer, scaled to the other corners by their nominal means; the count
# with the smallest worst member miss over the three corners wins, the
# smaller among equals.
set best ""
for {set count 0} {$count <= $eco_decode_max_added} {incr count} {
    set delay_ss [expr {$count == 0 ? 0.0 : $fine_delay_step_ps + ($count - 1) * $delay_step_ps}]
    set worst 0.0
    set binding ""
    set predicted {}
    foreach corner $eco_corners {
        set decode [dict get $measured $corner decode]
        set delay [expr {$delay_ss * [dict get $measured $corner nominal] / [dict get $measured ss nominal]}]
        set misses [lmap side {min max} {expr {[dict get $decode $side] + $delay - [dict get $decode plan]}}]
        lappend predicted $corner [format "%.1f..%.1f" {*}$misses]
        foreach miss $misses {
            if {abs($miss) > $worst} {
                set worst [expr {abs($miss)}]
                set binding $corner
            }
        }
    }
    if {$best eq "" || $worst < [lindex $best 1] - 0.05} {
        set best [list $count $worst $binding $predicted]
    }
}
lassign $best decode_count worst binding predicted
set before [lmap corner $eco_corners {
    set decode [dict get $measured $corner decode]
    format "%s %.1f..%.1f" $corner [expr {[dict get $decode min] - [dict get $decode plan]}] \
        [expr {[dict get $decode max] - [dict get $decode plan]}]
}]
note [format "decode group: members off plan before [join $before {, }] ps; count %+d, predicted %s ps, worst %.1f ps at %s" \
    $decode_count [join $predicted " "] $worst $binding]
if {$worst > $eco_sram_target_ps} {
    utl::error ECO 12 "decode group: no delay count puts every member within $eco_sram_target_ps ps of plan at every corner; $binding binds at [format %.1f $worst] ps"
}
if {$decode_count > 0} {
    delay_output [[$block findInst $decode_gate] findITerm GCLK] $decode_count eco1_decode_delay
}

# Decode slot gate. Where the flow hung it on the root tree (release 2.1)
# it no longer sits below its branch gate, so its enable takes the branch
# gate's enable too and the slot registers load exactly as the RTL's two
# gates in series let them.
set slot_gate [$block findInst $decode_gate]
set decode_branch_gate [$block findInst u_decode.u_branch_gate.u_cell]
set slot_root [[branch_root_net [$slot_gate findITerm CLK]] getFirstOutput]
if {$slot_root eq "NULL" || [$slot_root getInst] ne $decode_branch_gate} {
    set slot_enable [[$slot_gate findITerm ENA] getNet]
    set branch_enable [[$decode_branch_gate findITerm ENA] getNet]
    set enable_and [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_SL] decode_slot_enable_and]
    set enable_net [odb::dbNet_create $block decode_slot_enable]
    [$slot_gate findITerm ENA] disconnect
    [$enable_and findITerm A] connect $slot_enable
    [$enable_and findITerm B] connect $branch_enable
    [$enable_and findITerm Y] connect $enable_net
    [$slot_gate findITerm ENA] connect $enable_net
    $enable_and setLocation {*}[$slot_gate getLocation]
    $enable_and setPlacementStatus PLACED
    note "decode slot gate on the root tree: its enable ANDed with [$branch_enable getName] of [$decode_branch_gate getName]"
}

# Late registers. The tree stage pads early branches up to its pad target on
# placement wires, and on extracted wires a padded branch can come later
# than the specification's insertion allows. Where a register without an
# offset lies past eco_late_register_ps at SS, the tree's delay buffer
# (branch_delay_*) nearest above it within its branch is taken out and its
# sinks hang on the net that fed it, provided that no register below it
# then comes earlier than the earliest register of the tree, so the skew
# does not grow. A buffer above an SRAM pin or the decode slot group stays,
# since those groups keep their own plan. The registers below take the
# buffer's delay off their latency, and each later register is judged on
# those figures.
set offset_pins {}
foreach inst [sram_macros] {
    dict set offset_pins [$inst findITerm clk] 1
}
foreach iterm [branch_registers [[$slot_gate findITerm GCLK] getNet]] {
    dict set offset_pins $iterm 1
}
update_arrivals
set late_latency {}
foreach pin [sta::all_registers -clock_pins -clock dfi_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $offset_pins $iterm]} {
        continue
    }
    set latency [clock_latency $pin dfi_clk ss]
    if {$latency ne ""} {
        dict set late_latency $iterm $latency
    }
}
set late_floor [tcl::mathfunc::min {*}[dict values $late_latency]]
set late_before [tcl::mathfunc::max {*}[dict values $late_latency]]
set late_pads {}
set late_kept {}
foreach {iterm value} [lsort -real -decreasing -stride 2 -index 1 $late_latency] {
    if {[dict get $late_latency $iterm] <= $eco_late_register_ps} {
        continue
    }
    # nearest tree delay buffer above the register, through buffers only
    set pad ""
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            break
        }
        if {[regexp {^branch_delay_[0-9]+$} [$driver getName]] && ![dict exists $late_pads $driver]} {
            set pad $driver
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$pad eq "" || [dict exists $late_kept $pad]} {
        continue
    }
    set below [branch_registers [[$pad findITerm Y] getNet]]
    set pad_in [clock_latency [get_pins [$pad getName]/A] dfi_clk ss]
    set pad_out [clock_latency [get_pins [$pad getName]/Y] dfi_clk ss]
    if {$pad_in eq "" || $pad_out eq ""} {
        utl::error ECO 13 "late registers: no SS clock arrival at [$pad getName]"
    }
    set delay [expr {$pad_out - $pad_in}]
    set earliest ""
    set blocked 0
    foreach sink $below {
        if {[dict exists $offset_pins $sink]} {
            set blocked 1
            break
        }
        if {[dict exists $late_latency $sink]} {
            set value [dict get $late_latency $sink]
            if {$earliest eq "" || $value < $earliest} {
                set earliest $value
            }
        }
    }
    if {$blocked || $earliest eq "" || $earliest - $delay < $late_floor} {
        dict set late_kept $pad 1
        continue
    }
    dict set late_pads $pad [list [[$pad getMaster] getName] $delay [llength $below]]
    foreach sink $below {
        if {[dict exists $late_latency $sink]} {
            dict set late_latency $sink [expr {[dict get $late_latency $sink] - $delay}]
        }
    }
}
set late_after [tcl::mathfunc::max {*}[dict values $late_latency]]
set late_feeds {}
set late_removed {}
dict for {pad figures} $late_pads {
    set name [$pad getName]
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $pad} {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $pad
    if {[$output_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$output_net getWire]
    }
    odb::dbNet_destroy $output_net
    lappend late_feeds [$input_net getName]
    lappend late_removed [list $name {*}$figures]
}
foreach name [lsort -unique $late_feeds] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend removed_nets $net
    }
}
note [format "late registers: latest %.1f ps at SS (floor %.1f ps), %d tree delay buffers taken out, %d kept, predicted latest %.1f ps" \
    $late_before $late_floor [llength $late_removed] [dict size $late_kept] $late_after]
foreach removed $late_removed {
    lassign $removed name master delay count
    note [format "late registers: %s (%s, %.1f ps at SS) taken out above %d sinks" $name $master $delay $count]
}

# Clock leaves with a slow edge. The far half of the sinks of a leaf
# buffer whose slowest clock pin passes the slew bound moves to a twin of
# that buffer beside them, fed from the same net.
set slow_leaves {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $eco_leaf_slew_ps} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ni $slow_leaves} {
            lappend slow_leaves $net
        }
    }
}
foreach net $slow_leaves {
    set leaf [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        note "clock leaf [$net getName]: driven by [$leaf getName], not a buffer, left as it is"
        continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y]
        }
    }
    set sinks [lsort -integer -decreasing -index 1 $sinks]
    set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    set twin [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$leaf findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        lassign $sink iterm distance x y
        $iterm disconnect
        $iterm connect $twin_net
        incr sum_x $x
        incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    lappend removed_nets $net
    note "clock leaf [$net getName]: [llength $far] of [llength $sinks] sinks moved to [$twin getName]"
}

# The new nets carry no parasitics until the final extraction
log_figures "after the trim, new nets without wires"

# Port groups: where sign-off's timing at SS (the measured figures, one
# corner loaded, parasitics before constraints) leaves less than the margin,
# the gates of the worst path of that group take the SLVT flavour, from the
# endpoint back, until this session's slack has gained the shortfall
proc slvt_master {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] || $flavour eq "SL"} {
        return ""
    }
    return [[ord::get_db] findMaster ${stem}SL]
}
set swapped {}
foreach {group selection} $eco_port_groups {
    set slack [dict get $measured ss ports $group max slack]
    if {$slack >= $eco_port_margin_ps} {
        continue
    }
    set ports [get_ports [lindex $selection 1]]
    set end [lindex [find_timing_paths -path_delay max [lindex $selection 0] $ports -group_path_count 1 -sort_by_slack] 0]
    set start_slack [expr {[$end slack] * 1e12}]
    set goal [expr {$start_slack + $eco_port_margin_ps - $slack}]
    set cells {}
    foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst in $cells} {
            continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend cells $inst
    }
    set now $start_slack
    foreach inst $cells {
        set master [slvt_master [[$inst getMaster] getName]]
        if {$master eq "" || $master eq "NULL"} {
            continue
        }
        $inst swapMaster $master
        lappend swapped [$inst getName]
        set end [lindex [find_timing_paths -path_delay max [lindex $selection 0] $ports -group_path_count 1 -sort_by_slack] 0]
        set now [expr {[$end slack] * 1e12}]
        if {$now >= $goal} {
            break
        }
    }
    note [format "port group %s: %.2f ps at SS in sign-off's reading, %.2f ps here; %d gates to SLVT, %.2f ps here now" \
        $group $slack $start_slack [llength $swapped] $now]
}

# Drivers of nets near the slew limit. Sign-off holds every pin at every
# corner to the libraries' 320 ps, and on release 2.2's first final database
# one buffer's net of 91 loads came to 334.7 ps at FF (317.8 ps at SS). A
# buffer that drives a pin within eco_slew_margin_pct of the limit takes the
# strongest buffer of its flavour.
set_max_transition [sta::time_sta_ui [expr {320e-12 * (1.0 - $eco_slew_margin_pct / 100.0)}]] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers {}
set slew_pins [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report]
if {[llength $slew_pins] > 400} {
    utl::error FLW 40 "slew: [expr {[llength $slew_pins] / 2}] pins near the limit, more than a trim should touch"
}
foreach {line pin_name} $slew_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    dict set slew_drivers [[$net getFirstOutput] getInst] 1
}
foreach inst [dict keys $slew_drivers] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^BUFx(?:2|3|4f?|5|6f|8|10|12f?)_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        note "slew: [$inst getName] ($master_name) drives a pin near the limit and is left as it is"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$flavour]
    note "slew: [$inst getName] $master_name to BUFx16f_ASAP7_75t_$flavour"
}
set_max_transition [sta::time_sta_ui 320e-12] [current_design]

# Repair only where the trim left a negative slack
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$setup_wns < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
if {$hold_wns < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent
}
log_figures "after repair, new nets without wires"

# New and resized cells. A threshold swap keeps the footprint and the pins,
# so such a cell neither moves nor needs new wires.
set added {}
set resized {}
set swapped_only {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        set old [[ord::get_db] findMaster [dict get $masters $name]]
        if {[$old getWidth] == [[$inst getMaster] getWidth]} {
            lappend swapped_only $inst
        } else {
            lappend resized $inst
        }
    }
}
set moving [concat $added $resized]

# Fill beside the moving cells makes room for them
lassign $eco_fill_clear_um clear_x clear_y
set clear_x [expr {int($clear_x * $dbu)}]
set clear_y [expr {int($clear_y * $dbu)}]
set fill_removed 0
foreach inst $moving {
    lassign [$inst getLocation] x y
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ni $fill_masters} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMax] > $x - $clear_x && [$box xMin] < $x + $clear_x + [[$inst getMaster] getWidth]
                && [$box yMax] > $y - $clear_y && [$box yMin] < $y + $clear_y + [[$inst getMaster] getHeight]} {
            odb::dbInst_destroy $other
            incr fill_removed
        }
    }
}

set statuses {}
foreach inst [$block getInsts] {
    if {$inst ni $moving} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}

set touched $removed_nets
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build_dir/eco1_congestion.rpt

set fill_before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DECAP|FILLER)}]]
filler_placement -prefix ECO1_FILL_ $fill_masters
set fill_after [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DECAP|FILLER)}]]
global_connect
check_placement -verbose

# The change list, for the record and the frozen check's exceptions
set file [open $build_dir/eco1_changes.txt w]
puts $file "# Changes of the clock trim ECO, written by eco/edit.tcl"
dict for {name count} $plan {
    puts $file "trim $name $count"
}
puts $file "decode_delay $decode_count"
foreach inst $added {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
    puts $file "resized [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]"
}
foreach removed $late_removed {
    puts $file "removed [lindex $removed 0] [lindex $removed 1]"
}
foreach inst $swapped_only {
    puts $file "swapped [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]"
}
foreach net $touched {
    puts $file "rerouted [$net getName]"
}
puts $file "fill removed $fill_removed, placed [expr {$fill_after - $fill_before}]"
close $file
note "eco1: [llength $added] cells added, [llength $resized] resized, [llength $late_removed] taken out, [llength $swapped_only] threshold swaps,\
    [llength $touched] nets to route again, $fill_removed fill cells cleared and [expr {$fill_after - $fill_before}] placed"
close $progress
write_db $build_dir/eco1_placed.odb
