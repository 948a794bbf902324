# Timing models of ddr5_einj against the block's own timing, port group by port group
# openroad -no_init -exit scripts/view_check.tcl (CORNER runs one corner, LIBERTY_FILE and MIN_LIBERTY_FILE give its max and min models,
# VIEW_MAX_TABLES=block also checks every load index of the output tables)
source flow/settings.tcl

set views_dir $build_dir/views
set work_dir [expr {[info exists ::env(VIEW_CHECK_DIR)] ? $::env(VIEW_CHECK_DIR) : "$build_dir/view_check"}]
file mkdir $work_dir

# Largest difference allowed between the model and the block, in ps. Output
# arcs are tables over load, read by linear interpolation at the 4 fF load
# plus the pin's own capacitance, which gave up to 0.6 ps at SS.
set tolerance 1.0
set output_load 4

# Where the build's max models were timed on the block at every load index
# (flow/views_liberty_min.tcl with VIEW_MAX_TABLES=block), both models'
# output tables are also held to the block at each index. The writer's own
# max tables hold at light load only, so with writer the check stays at the
# one load above.
set max_tables [expr {[info exists ::env(VIEW_MAX_TABLES)] ? $::env(VIEW_MAX_TABLES) : "writer"}]
if {$max_tables ni {writer block}} {
    puts "FAIL input: VIEW_MAX_TABLES is $max_tables, not writer or block"
    exit 1
}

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

# Clock to output and slew of each output at each edge, in ps, where the
# output has a path at that edge
proc output_figures {} {
    global port_groups
    set figures {}
    dict for {group settings} $port_groups {
        foreach pattern [dict get $settings outputs] {
            foreach port [get_ports -quiet $pattern] {
                if {[get_property $port direction] ne "output"} {
                    continue
                }
                set name [get_full_name $port]
                foreach edge {rise fall} {
                    foreach {kind delay pick} {cto_max max max cto_min min min} {
                        set arrivals {}
                        foreach end [find_timing_paths -${edge}_to $port -path_delay $delay] {
                            lappend arrivals [expr {[$end data_arrival_time] * 1e12}]
                        }
                        if {[llength $arrivals] > 0} {
                            dict set figures $name $edge $kind [tcl::mathfunc::$pick {*}$arrivals]
                            dict set figures $name $edge slew_$delay [get_property $port slew_${delay}_$edge]
                        }
                    }
                }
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

    # The same loads as the block at each index: the pin's own capacitance
    # and the port's load add up to the index, so the tables are read at
    # their own points
    if {$max_tables eq "block"} {
        source $work_dir/loads_$corner.tcl
        set ports {}
        foreach port [get_ports *] {
            dict set ports [get_full_name $port] $port
        }
        set by_index {}
        dict for {index loads} $index_loads {
            dict for {name load} $loads {
                set_load $load [dict get $ports $name]
            }
            dict set by_index $index [output_figures]
        }
        write_figures $work_dir/model_loads_$corner.txt $by_index
    }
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
set stream [open $liberty]
set model_text [read $stream]
close $stream

# Block at every load index of the output tables. The indices and each
# output's own capacitance come from the max model's text, which must give
# every output of the block one capacitance and every table the same
# indices.
if {$max_tables eq "block"} {
    set index_lists [lsort -unique [regexp -all -inline {index_1\("[^"]*"\)} $model_text]]
    if {[llength $index_lists] != 1} {
        puts "FAIL input:$corner: [llength $index_lists] different table indices in [file tail $liberty], one expected"
        exit 1
    }
    regexp {"([^"]*)"} [lindex $index_lists 0] -> index_text
    set indices [split [string map {" " ""} $index_text] ,]
    set capacitances {}
    foreach {match name capacitance} [regexp -all -inline \
            {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;\s*capacitance\s*:\s*([-0-9.eE+]+);} $model_text] {
        dict set capacitances $name $capacitance
    }
    set index_loads {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![dict exists $capacitances $name]} {
            puts "FAIL input:$corner: no capacitance of output $name in [file tail $liberty]"
            exit 1
        }
        foreach index $indices {
            dict set index_loads $index $name [expr {$index - [dict get $capacitances $name]}]
        }
    }
    set stream [open $work_dir/loads_$corner.tcl w]
    puts $stream [list set index_loads $index_loads]
    close $stream

    # A load set after the parasitics is only timed once they are read again
    set block_loads {}
    dict for {index loads} $index_loads {
        foreach port [all_outputs] {
            set_load [dict get $loads [get_full_name $port]] $port
        }
        read_spef $views_dir/$design.spef
        dict set block_loads $index [output_figures]
    }
    write_figures $work_dir/block_loads_$corner.txt $block_loads
}

# Model side in its own OpenSTA session
set ::env(VIEW_SIDE) model
file delete $work_dir/model_$corner.txt $work_dir/model_loads_$corner.txt
if {[catch {exec sta -no_init -no_splash -exit [info script] > $work_dir/model_$corner.log 2>@1}] \
        || ![file exists $work_dir/model_$corner.txt]
        || ($max_tables eq "block" && ![file exists $work_dir/model_loads_$corner.txt])} {
    puts "FAIL model:$corner: the model session failed, see $work_dir/model_$corner.log"
    exit 1
}
set stream [open $work_dir/model_$corner.txt]
set model_figures [read $stream]
close $stream

# Clock tree paths of the model, rising edge, read from its text because
# the timer gives no access to them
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

# Every load index: each output's clock to output and slew at each edge, the
# max model against the block's longest path and the min model against its
# shortest, and the max model's clock to output nowhere under the min one's
if {$max_tables eq "block"} {
    set stream [open $work_dir/model_loads_$corner.txt]
    set model_loads [read $stream]
    close $stream
    set kinds {cto_max cto_min slew_max slew_min}
    set outputs {}
    dict for {group settings} $port_groups {
        set names {}
        foreach port [group_ports $group] {
            if {[get_property $port direction] eq "output"} {
                lappend names [get_full_name $port]
            }
        }
        dict set outputs $group $names
    }

    # Largest difference at each index over every output, and the least
    # margin of the max model over the min one
    puts [format "%-9s %8s %8s %8s %8s %8s" "load fF" {*}$kinds "max-min"]
    foreach index [dict keys $block_loads] {
        set row {}
        foreach kind $kinds {
            set widest 0.0
            dict for {group names} $outputs {
                foreach name $names {
                    foreach edge {rise fall} {
                        if {[dict exists $model_loads $index $name $edge $kind] && [dict exists $block_loads $index $name $edge $kind]} {
                            set widest [expr {max($widest, abs([dict get $model_loads $index $name $edge $kind] - [dict get $block_loads $index $name $edge $kind]))}]
                        }
                    }
                }
            }
            lappend row [format %.2f $widest]
        }
        set least ""
        dict for {group names} $outputs {
            foreach name $names {
                foreach edge {rise fall} {
                    if {[dict exists $model_loads $index $name $edge cto_max] && [dict exists $model_loads $index $name $edge cto_min]} {
                        set gap [expr {[dict get $model_loads $index $name $edge cto_max] - [dict get $model_loads $index $name $edge cto_min]}]
                        set least [expr {$least eq "" ? $gap : min($least, $gap)}]
                    }
                }
            }
        }
        puts [format "%-9.2f %8s %8s %8s %8s %8s" $index {*}$row [expr {$least eq "" ? "-" : [format %.2f $least]}]]
    }

    # Each group over every index
    dict for {group names} $outputs {
        if {[llength [dict get $port_groups $group outputs]] == 0} {
            continue
        }
        set without_arcs [expr {$group in $groups_without_arcs}]
        foreach kind [concat $kinds cto_order] {
            set count 0
            set counted {}
            set missing {}
            set widest 0.0
            set least ""
            set where ""
            foreach index [dict keys $block_loads] {
                foreach name $names {
                    foreach edge {rise fall} {
                        set place [format "%s %s at %.2f fF" $name $edge $index]
                        if {$kind eq "cto_order"} {
                            if {![dict exists $model_loads $index $name $edge cto_max] || ![dict exists $model_loads $index $name $edge cto_min]} {
                                continue
                            }
                            incr count
                            dict set counted $name 1
                            set gap [expr {[dict get $model_loads $index $name $edge cto_max] - [dict get $model_loads $index $name $edge cto_min]}]
                            if {$least eq "" || $gap < $least} {
                                set least $gap
                                set where $place
                            }
                            continue
                        }
                        set in_model [dict exists $model_loads $index $name $edge $kind]
                        set in_block [dict exists $block_loads $index $name $edge $kind]
                        if {$in_model != $in_block} {
                            lappend missing "$place ([expr {$in_model ? {model only} : {block only}}])"
                            continue
                        }
                        if {!$in_model} {
                            continue
                        }
                        incr count
                        dict set counted $name 1
                        set difference [expr {abs([dict get $model_loads $index $name $edge $kind] - [dict get $block_loads $index $name $edge $kind])}]
                        if {$difference >= $widest} {
                            set widest $difference
                            set where $place
                        }
                    }
                }
            }
            set item $group:${kind}_loads:$corner
            if {$without_arcs} {
                check $item [expr {$count == 0 && [llength $missing] == 0}] "$count figures at [dict size $block_loads] load indices, none expected"
            } elseif {$count == 0} {
                check $item 0 "no figure in either at [dict size $block_loads] load indices, [llength $missing] in one only"
            } elseif {$kind eq "cto_order"} {
                check $item [expr {$least >= 0}] \
                    [format "%d figures of %d outputs at %d load indices, max model over the min model by at least %.2f ps at %s" \
                    $count [dict size $counted] [dict size $block_loads] $least $where]
            } else {
                check $item [expr {[llength $missing] == 0 && $widest <= $tolerance}] \
                    [format "%d figures of %d outputs at %d load indices, largest difference %.2f ps at %s, limit %.1f ps, %d in one only%s" \
                    $count [dict size $counted] [dict size $block_loads] $widest $where $tolerance [llength $missing] \
                    [expr {[llength $missing] ? " [lrange $missing 0 3]" : ""}]]
            }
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
