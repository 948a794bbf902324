# Timing models of ddr5_einj against the block's own timing, port group by port group
# openroad -no_init -exit scripts/view_check.tcl (CORNER runs one corner, LIBERTY_FILE and MIN_LIBERTY_FILE give its max and min models)
source flow/settings.tcl

set views_dir $build_dir/views
set work_dir [expr {[info exists ::env(VIEW_CHECK_DIR)] ? $::env(VIEW_CHECK_DIR) : "$build_dir/view_check"}]
file mkdir $work_dir

# Largest difference allowed between the model and the block, in ps. Output
# arcs are tables over load, read by linear interpolation at the 4 fF load
# plus the pin's own capacitance, which gave up to 0.6 ps at SS.
set tolerance 1.0
set output_load 4

# Port groups with the clock that times them. Resets are bounded by
# set_max_delay and not by a register check, so they are left out.
set port_groups {
    controller {clock dfi_clk inputs {mc_dfi_*} outputs {}}
    phy {clock dfi_clk inputs {} outputs {phy_dfi_*}}
    alerts {clock dfi_clk inputs {phy_dfi_alert_n*} outputs {mc_dfi_alert_n*}}
    ahb {clock hclk inputs {ahb_*} outputs {ahb_*}}
    trace {clock trc_clk inputs {trc_ready} outputs {trc_valid trc_data*}}
    scan {clock scan_clk inputs {scan_in* scan_en scan_mode} outputs {scan_out*}}
}
# Functional mode holds scan_mode and scan_en low, so no scan port has an arc
set groups_without_arcs {scan}
set model_clocks {dfi_clk hclk trc_clk}

# Every corner in a session of its own
if {![info exists ::env(CORNER)]} {
    set failed {}
    foreach corner $view_corners {
        set ::env(CORNER) $corner
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed] > 0} {
        puts "view_check: failed at $failed"
        exit 1
    }
    puts "view_check: all passed at $view_corners"
    exit 0
}
set corner $::env(CORNER)
set liberty [expr {[info exists ::env(LIBERTY_FILE)] ? $::env(LIBERTY_FILE) : "$views_dir/${design}_$corner.lib"}]
set min_liberty [expr {[info exists ::env(MIN_LIBERTY_FILE)] ? $::env(MIN_LIBERTY_FILE) : "$views_dir/${design}_${corner}_min.lib"}]
set side [expr {[info exists ::env(VIEW_SIDE)] ? $::env(VIEW_SIDE) : "block"}]
set wrapper_file $work_dir/wrapper_$corner.v
set clocks_file $work_dir/clocks_$corner.tcl

# Ports of each group, by direction
proc group_ports {group} {
    global port_groups
    set ports {}
    foreach direction {inputs outputs} {
        foreach pattern [dict get $port_groups $group $direction] {
            foreach port [get_ports -quiet $pattern] {
                set wanted [expr {$direction eq "inputs" ? "input" : "output"}]
                if {[get_property $port direction] eq $wanted} {
                    lappend ports $port
                }
            }
        }
    }
    return $ports
}

# Model and block are timed alike: no derate, no uncertainty, the port at
# delay 0 from an ideal clock edge, the same load on every output
proc set_check_constraints {} {
    global port_groups output_load
    unset_timing_derate
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set_load $output_load [all_outputs]
    dict for {group settings} $port_groups {
        set clock [get_clocks -quiet [dict get $settings clock]]
        if {$clock eq ""} {
            continue
        }
        foreach port [group_ports $group] {
            if {[get_property $port direction] eq "input"} {
                unset_input_delay $port
                set_input_delay 0 -clock $clock $port
            } else {
                unset_output_delay $port
                set_output_delay 0 -clock $clock $port
            }
        }
    }
}

# Setup and hold an input needs, and clock to output, in ps from the clock
# edge at the block's pin: the worst path of each port, one per capture clock
proc port_figures {} {
    global port_groups
    set figures {}
    dict for {group settings} $port_groups {
        foreach port [group_ports $group] {
            set name [get_full_name $port]
            set values {}
            if {[get_property $port direction] eq "input"} {
                foreach {kind delay} {setup max hold min} {
                    foreach end [find_timing_paths -from $port -path_delay $delay] {
                        set data [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
                        dict lappend values $kind [expr {(($kind eq "setup" ? $data : -$data) + [$end margin]) * 1e12}]
                    }
                }
            } else {
                foreach {kind delay} {cto_max max cto_min min} {
                    foreach end [find_timing_paths -to $port -path_delay $delay] {
                        dict lappend values $kind [expr {[$end data_arrival_time] * 1e12}]
                    }
                }
            }
            dict for {kind list} $values {
                set pick [expr {$kind eq "cto_min" ? "min" : "max"}]
                dict set figures $name $kind [tcl::mathfunc::$pick {*}$list]
            }
        }
    }
    return $figures
}

proc write_figures {file_name figures} {
    set stream [open $file_name w]
    puts $stream $figures
    close $stream
}

# Model side, in OpenSTA: the model alone under a wrapper of the block's
# ports, the max library for setup and the longest clock to output, the min
# library for hold and the shortest
if {$side eq "model"} {
    read_liberty -max $liberty
    read_liberty -min $min_liberty
    read_verilog $wrapper_file
    link_design ${design}_wrapper
    source $clocks_file
    set_propagated_clock [all_clocks]
    set_check_constraints
    write_figures $work_dir/model_$corner.txt [port_figures]
    exit 0
}

# Block side: this corner's libraries, the final database and its parasitics
source flow/load.tcl
# Crossings are bounded by set_max_delay, so the timer finds no common
# period between the functional clocks and says so for every search
suppress_message STA 1010
set corner_libs [dict filter $view_corner_libs key $corner]
if {[dict size $corner_libs] != 1} {
    puts "FAIL input:$corner: no libraries for corner $corner"
    exit 1
}
foreach model [list $liberty $min_liberty] {
    if {![file exists $model]} {
        puts "FAIL input:$corner: model $model not found"
        exit 1
    }
}
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/${design}_views.sdc
read_libraries
read_db $build_dir/6_final.odb
setup_design

# The check's constraints go in ahead of the parasitics, because a load set
# after read_spef is not timed with them until the SPEF is read again
set_check_constraints
read_spef $views_dir/$design.spef
puts "view_check $corner: [file tail $liberty] and [file tail $min_liberty] against 6_final.odb with $design.spef"

# Wrapper and clocks for the model side
set buses {}
set directions {}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
        continue
    }
    set name [get_full_name $port]
    set base $name
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $base {}
    }
    dict set directions $base [get_property $port direction]
}
set wrapper [open $wrapper_file w]
puts $wrapper "module ${design}_wrapper ("
puts $wrapper "    [join [dict keys $buses] {, }]"
puts $wrapper ");"
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $wrapper "[dict get $directions $base] ${range}${base};"
}
puts $wrapper "$design u_block ("
puts $wrapper [join [lmap base [dict keys $buses] {string cat "    ." $base " (" $base ")"}] ",\n"]
puts $wrapper ");"
puts $wrapper "endmodule"
close $wrapper
set clocks [open $clocks_file w]
foreach clock [all_clocks] {
    puts $clocks [format "create_clock -name %s -period %.3f \[get_ports %s\]" \
        [get_name $clock] [sta::time_sta_ui [$clock period]] [get_full_name [lindex [$clock sources] 0]]]
}
close $clocks

# Clock tree latency over the register clock pins, as the model's clock
# tree paths count it
sta::worst_slack_cmd max
set block_tree {}
foreach clock $model_clocks {
    set early {}
    set late {}
    foreach pin [sta::all_registers -clock_pins -clock $clock] {
        set vertex [lindex [$pin vertices] 0]
        foreach {list_name side_name} {early min late max} {
            set paths [$vertex path_iterator rise $side_name]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                    lappend $list_name [expr {[$path arrival] * 1e12}]
                }
            }
            $paths finish
        }
    }
    if {[llength $early] > 0} {
        dict set block_tree $clock min [tcl::mathfunc::min {*}$early]
        dict set block_tree $clock max [tcl::mathfunc::max {*}$late]
    }
}
set block_figures [port_figures]

# Model side in its own OpenSTA session
set ::env(VIEW_SIDE) model
file delete $work_dir/model_$corner.txt
if {[catch {exec sta -no_init -no_splash -exit [info script] > $work_dir/model_$corner.log 2>@1}] \
        || ![file exists $work_dir/model_$corner.txt]} {
    puts "FAIL model:$corner: the model session failed, see $work_dir/model_$corner.log"
    exit 1
}
set stream [open $work_dir/model_$corner.txt]
set model_figures [read $stream]
close $stream

# Clock tree paths of the model, rising edge, read from its text because
# the timer gives no access to them
set stream [open $liberty]
set model_text [read $stream]
close $stream
set model_tree {}
set tree_pattern {timing_type : KIND_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.e]+)"\)}
foreach clock $model_clocks {
    set start [string first "pin(\"$clock\")" $model_text]
    if {$start < 0} {
        continue
    }
    set pin_text [string range $model_text $start [string first "\n    \}" $model_text $start]]
    foreach kind {min max} {
        if {[regexp [string map [list KIND $kind] $tree_pattern] $pin_text -> value]} {
            dict set model_tree $clock $kind $value
        }
    }
}
write_figures $work_dir/block_$corner.txt $block_figures

set failures 0
proc check {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Each group: worst figure of model and block, and the largest difference
puts [format "%-10s %-8s %6s %9s %9s %8s  %s" group figure ports model block "max diff" "at port"]
dict for {group settings} $port_groups {
    set names [lmap port [group_ports $group] {get_full_name $port}]
    set without_arcs [expr {$group in $groups_without_arcs}]
    foreach kind {setup hold cto_max cto_min} {
        set pick [expr {$kind eq "cto_min" ? "min" : "max"}]
        set count 0
        set missing {}
        set worst_model ""
        set worst_block ""
        set widest 0.0
        set widest_port ""
        foreach name $names {
            set in_model [dict exists $model_figures $name $kind]
            set in_block [dict exists $block_figures $name $kind]
            if {$in_model != $in_block} {
                lappend missing "$name ([expr {$in_model ? {model only} : {block only}}])"
                continue
            }
            if {!$in_model} {
                continue
            }
            incr count
            set model_value [dict get $model_figures $name $kind]
            set block_value [dict get $block_figures $name $kind]
            set worst_model [expr {$worst_model eq "" ? $model_value : [tcl::mathfunc::$pick $worst_model $model_value]}]
            set worst_block [expr {$worst_block eq "" ? $block_value : [tcl::mathfunc::$pick $worst_block $block_value]}]
            if {abs($model_value - $block_value) >= $widest} {
                set widest [expr {abs($model_value - $block_value)}]
                set widest_port $name
            }
        }
        set directions [expr {$kind in {cto_max cto_min} ? "outputs" : "inputs"}]
        if {[llength [dict get $settings $directions]] == 0} {
            continue
        }
        puts [format "%-10s %-8s %6d %9s %9s %8.2f  %s" $group $kind $count \
            [expr {$worst_model eq "" ? "-" : [format %.2f $worst_model]}] \
            [expr {$worst_block eq "" ? "-" : [format %.2f $worst_block]}] $widest $widest_port]
        set item $group:$kind:$corner
        if {$without_arcs} {
            check $item [expr {$count == 0 && [llength $missing] == 0}] "$count ports with a figure, none expected"
        } elseif {$count == 0} {
            check $item 0 "no port with a figure in either, [llength $missing] in one only"
        } else {
            check $item [expr {[llength $missing] == 0 && $widest <= $tolerance}] \
                [format "%d ports, largest difference %.2f ps at %s, limit %.1f ps, %d in one only%s" \
                $count $widest $widest_port $tolerance [llength $missing] \
                [expr {[llength $missing] ? " [lrange $missing 0 3]" : ""}]]
        }
    }
}

# The model side takes setup from the max model and hold from the min model,
# so the other arcs of each meet the block only through this. The min model
# must be the max model line for line outside the clock-to-output tables.
set stream [open $min_liberty]
set min_lines [split [read $stream] \n]
close $stream
set max_lines [split $model_text \n]
set differences {}
set timing_type ""
set number 0
foreach max_line $max_lines min_line $min_lines {
    incr number
    regexp {^\s*timing_type\s*:\s*(\S+);} $max_line -> timing_type
    if {$max_line eq $min_line || $number <= 2} {
        continue
    }
    if {$timing_type ne "rising_edge" || ![regexp {^\s*values\(} $max_line] || ![regexp {^\s*values\(} $min_line]} {
        lappend differences $number
    }
}
check liberty:min_model:$corner [expr {[llength $max_lines] == [llength $min_lines] && [llength $differences] == 0}] \
    [format "%d lines in the min model, %d in the max, %d differ outside the clock-to-output tables%s" \
    [llength $min_lines] [llength $max_lines] [llength $differences] \
    [expr {[llength $differences] ? " (lines [lrange $differences 0 3])" : ""}]]

# Clock tree paths
foreach clock $model_clocks {
    foreach kind {min max} {
        set item clock:$clock:$kind:$corner
        if {![dict exists $model_tree $clock $kind] || ![dict exists $block_tree $clock $kind]} {
            check $item 0 "no clock tree path in [expr {[dict exists $model_tree $clock $kind] ? {the block} : {the model}}]"
            continue
        }
        set model_value [dict get $model_tree $clock $kind]
        set block_value [dict get $block_tree $clock $kind]
        check $item [expr {abs($model_value - $block_value) <= $tolerance}] \
            [format "model %.2f ps, block %.2f ps over its register clock pins, limit %.1f ps" $model_value $block_value $tolerance]
    }
}

if {$failures > 0} {
    puts "view_check $corner: $failures failed"
    exit 1
}
puts "view_check $corner: all passed"
exit 0
