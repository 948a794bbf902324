# Min-delay timing model of ddr5_einj for chip integration, one corner a session
source flow/load.tcl
set corner $::env(VIEW_CORNER)
if {![dict exists $view_corner_libs $corner]} {
    utl::error FLW 60 "no corner $corner among [dict keys $view_corner_libs]"
}
set views_dir $build_dir/views
set max_file $views_dir/${design}_$corner.lib
set min_file $views_dir/${design}_${corner}_min.lib
file delete $min_file $min_file.tmp

# Max library text. Every line must be a group's head or end, a simple or a
# complex attribute, so that no table is left behind in a line we do not read.
if {![file readable $max_file]} {
    utl::error FLW 61 "max library $max_file not found"
}
set stream [open $max_file]
set lines [split [read $stream] \n]
close $stream
if {![regexp {^/\*.*\*/$} [lindex $lines 0]]} {
    utl::error FLW 61 "$max_file:1: no title comment"
}
set library_line ""
set output_pins {}
set arcs {}
set stack {}
set line_number 0
foreach line $lines {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
        continue
    }
    if {[regexp {^([A-Za-z_0-9]+)\s*\((.*)\)\s*\{$} $line -> type argument]} {
        if {$type eq "library"} {
            set library_line $line_number
            if {[string trim $argument {" }] ne "${design}_$corner"} {
                utl::error FLW 61 "$max_file:$line_number: library $argument, not ${design}_$corner"
            }
        }
        lappend stack [dict create type $type name [string trim $argument {" }] line $line_number attributes {} tables {} timing {}]
        continue
    }
    if {$line eq "\}"} {
        if {[llength $stack] == 0} {
            utl::error FLW 61 "$max_file:$line_number: unbalanced brace"
        }
        set group [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[llength $stack] == 0} {
            continue
        }
        set parent [lindex $stack end]
        set type [dict get $group type]
        set attributes [dict get $group attributes]

        # A table closes into its timing group, a timing group into its pin
        if {[dict get $parent type] eq "timing"} {
            if {![dict exists $attributes values]} {
                utl::error FLW 61 "$max_file:$line_number: $type without values"
            }
            set indices {}
            if {[dict exists $attributes index_1]} {
                set indices [split [string map {"\"" "" " " ""} [dict get $attributes index_1]] ,]
            }
            set values [split [string map {"\"" "" " " ""} [dict get $attributes values]] ,]
            dict set parent tables $type [dict create indices $indices values $values line [dict get $attributes values_line]]
            lset stack end $parent
        } elseif {$type eq "timing"} {
            if {[dict get $parent type] ne "pin"} {
                utl::error FLW 61 "$max_file:$line_number: timing group outside a pin"
            }
            dict set group attributes $attributes
            set timing [dict get $parent timing]
            lappend timing $group
            dict set parent timing $timing
            lset stack end $parent
        } elseif {$type eq "pin" && [dict exists $attributes direction] && [dict get $attributes direction] eq "output"} {
            set pin [dict get $group name]
            if {![dict exists $attributes capacitance]} {
                utl::error FLW 61 "$max_file:[dict get $group line]: output $pin without capacitance"
            }
            dict set output_pins $pin [dict get $attributes capacitance]

            # Clock to output is the only timing an output may carry
            foreach timing [dict get $group timing] {
                set timing_attributes [dict get $timing attributes]
                set timing_type [expr {[dict exists $timing_attributes timing_type] ? [dict get $timing_attributes timing_type] : "none"}]
                if {$timing_type ne "rising_edge" || ![dict exists $timing_attributes related_pin]} {
                    utl::error FLW 62 "$max_file:[dict get $timing line]: $pin has a $timing_type arc, and only rising_edge arcs get a shortest path"
                }
                set tables [dict get $timing tables]
                if {[lsort [dict keys $tables]] ne {cell_fall cell_rise fall_transition rise_transition}} {
                    utl::error FLW 62 "$max_file:[dict get $timing line]: clock-to-output arc of $pin with tables [dict keys $tables]"
                }
                dict for {table settings} $tables {
                    set indices [dict get $settings indices]
                    if {[llength $indices] == 0 || [llength $indices] != [llength [dict get $settings values]]} {
                        utl::error FLW 62 "$max_file:[dict get $settings line]: $table of $pin with [llength $indices] indices and [llength [dict get $settings values]] values"
                    }
                    if {$indices ne [dict get $tables cell_rise indices]} {
                        utl::error FLW 62 "$max_file:[dict get $settings line]: tables of $pin on different indices"
                    }
                }
                dict lappend arcs $pin [dict create clock [string trim [dict get $timing_attributes related_pin] {" }] tables $tables]
            }
        }
        continue
    }
    # The model writer leaves the semicolon off the cell's area
    if {[regexp {^([A-Za-z_0-9]+)\s*:\s*([^;]*?)\s*;$} $line -> key value]
            || [regexp {^(area)\s*:\s*([0-9.]+)$} $line -> key value]
            || [regexp {^([A-Za-z_0-9]+)\s*\((.*)\)\s*;$} $line -> key value]} {
        if {[llength $stack] == 0} {
            utl::error FLW 61 "$max_file:$line_number: attribute outside the library"
        }
        set group [lindex $stack end]
        dict set group attributes $key [string trim $value]
        if {$key eq "values"} {
            dict set group attributes values_line $line_number
        }
        lset stack end $group
        continue
    }
    utl::error FLW 61 "$max_file:$line_number: unparsed line: $line"
}
if {[llength $stack] != 0} {
    utl::error FLW 61 "$max_file: [llength $stack] groups left open at the end"
}
if {$library_line eq "" || [dict size $arcs] == 0} {
    utl::error FLW 61 "$max_file: no library group or no output with a clock-to-output arc"
}

# Block timing at this corner alone, as the max library was written: final
# database, the views' parasitics and then the views' constraints, with no
# derate and no uncertainty
set corner_libs [dict filter $view_corner_libs key $corner]
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/${design}_views.sdc
read_libraries
read_db $build_dir/6_final.odb
read_spef $views_dir/$design.spef
setup_design
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# Crossings are bounded by set_max_delay, so the timer finds no common
# period between the functional clocks and says so for every search
suppress_message STA 1010

# Every output of the block in the library, and no other
set ports {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} {
        dict set ports [get_full_name $port] $port
    }
}
foreach pin [dict keys $output_pins] {
    if {![dict exists $ports $pin]} {
        utl::error FLW 63 "$max_file: output $pin is no output of the block"
    }
}
set clocks {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set clocks [get_full_name $source] $clock
    }
}

# An output without an arc must have no clocked path in the block either
set without_arcs 0
dict for {pin port} $ports {
    if {![dict exists $output_pins $pin]} {
        utl::error FLW 63 "$max_file: block output $pin is missing"
    }
    if {[dict exists $arcs $pin]} {
        continue
    }
    if {[llength [find_timing_paths -path_delay min_max -to $port -group_path_count 1]] > 0} {
        utl::error FLW 63 "$max_file: $pin has no arc, but the block has a path to it"
    }
    incr without_arcs
}

# Shortest and longest clock to output at each table index. The index is
# the total load on the pin, so the port takes the index less the pin's own
# capacitance. A load set after the parasitics is only timed once they are
# read again.
set indices [dict get [lindex [dict values $arcs] 0 0] tables cell_rise indices]
dict for {pin arc_list} $arcs {
    foreach arc $arc_list {
        if {[dict get $arc tables cell_rise indices] ne $indices} {
            utl::error FLW 64 "$max_file: $pin has other table indices than the first output"
        }
        set related [dict get $arc clock]
        if {![dict exists $clocks $related]} {
            utl::error FLW 64 "$max_file: $pin is timed from $related, which is no clock source"
        }
    }
}
set shortest {}
set margin_widest {0.0 ""}
set above_max {}
set reports {}
for {set k 0} {$k < [llength $indices]} {incr k} {
    set index [lindex $indices $k]
    dict for {pin arc_list} $arcs {
        set load [expr {$index - [dict get $output_pins $pin]}]
        if {$load < 0} {
            utl::error FLW 64 "$pin: own capacitance [dict get $output_pins $pin] fF over the table index $index fF"
        }
        set_load $load [dict get $ports $pin]
    }
    read_spef $views_dir/$design.spef

    set delay_widest {0.0 ""}
    set transition_widest {0.0 ""}
    dict for {pin arc_list} $arcs {
        set port [dict get $ports $pin]
        foreach arc $arc_list {
            set tables [dict get $arc tables]
            set related [dict get $arc clock]
            set clock [dict get $clocks $related]
            set clock_name [get_name $clock]
            foreach edge {rise fall} {
                foreach delay {min max} {
                    set ends [find_timing_paths -path_delay $delay -rise_from $clock -${edge}_to $port -group_path_count 1]
                    if {[llength $ends] == 0} {
                        utl::error FLW 65 "no $delay path from $clock_name to $pin ($edge) at $index fF"
                    }
                    set end [lindex $ends 0]
                    set start_clock [get_property $end startpoint_clock]
                    if {$start_clock eq "" || [get_name $start_clock] ne $clock_name} {
                        utl::error FLW 65 "the $delay path to $pin ($edge) does not start at a $clock_name register"
                    }
                    set arrival($delay) [expr {[$end data_arrival_time] * 1e12}]
                }
                dict lappend shortest [list $pin $related cell_$edge] $arrival(min)
                dict lappend shortest [list $pin $related ${edge}_transition] [get_property $port slew_min_$edge]

                # Longest path and its slew against the max table
                set where "$pin $edge"
                set difference [expr {abs($arrival(max) - [lindex [dict get $tables cell_$edge values] $k])}]
                if {$difference >= [lindex $delay_widest 0]} {
                    set delay_widest [list $difference $where]
                }
                set difference [expr {abs([get_property $port slew_max_$edge] - [lindex [dict get $tables ${edge}_transition values] $k])}]
                if {$difference >= [lindex $transition_widest 0]} {
                    set transition_widest [list $difference $where]
                }

                set margin [expr {$arrival(max) - $arrival(min)}]
                if {$margin < 0} {
                    utl::error FLW 66 "shortest path over the longest at $where at $index fF"
                }
                if {$margin > [lindex $margin_widest 0]} {
                    set margin_widest [list $margin "$where at $index fF"]
                }
                set excess [expr {$arrival(min) - [lindex [dict get $tables cell_$edge values] $k]}]
                if {$excess > 0 && ([llength $above_max] == 0 || $excess > [lindex $above_max 0])} {
                    set above_max [list $excess "$where at $index fF"]
                }
            }
        }
    }
    puts [format "views_liberty_min %s: at %.2f fF the longest path is within %.2f ps of the max table (%s), its slew within %.2f ps (%s)" \
        $corner $index {*}$delay_widest {*}$transition_widest]
    lappend reports [list $index {*}$delay_widest {*}$transition_widest]
}
puts [format "views_liberty_min %s: %d outputs with arcs, %d without, shortest path up to %.2f ps under the longest (%s)" \
    $corner [dict size $arcs] $without_arcs {*}$margin_widest]
if {[llength $above_max] > 0} {
    puts [format "views_liberty_min %s: the shortest path lies up to %.2f ps over the max table (%s)" $corner {*}$above_max]
}

# The max library takes the port's net into its driver's table, which holds
# at light load only, so the session is held to the max library at the
# lightest index and the heavier ones are reported above.
set limit 2.0
lassign [lindex $reports 0] index delay_difference delay_where transition_difference transition_where
if {$delay_difference > $limit || $transition_difference > $limit} {
    utl::error FLW 67 [format "at %.2f fF the longest path is %.2f ps off the max table (%s) and its slew %.2f ps (%s), over %.1f ps, so this session does not time the block as the max library was written" \
        $index $delay_difference $delay_where $transition_difference $transition_where $limit]
}

# Min library: the max library's text with the shortest path's tables
lset lines 0 "/* Min-delay timing model of $design at $corner, generated by flow/views_liberty_min.tcl from the final database */"
set library_index [expr {$library_line - 1}]
lset lines $library_index [regsub {\(.*\)} [lindex $lines $library_index] "(${design}_${corner}_min)"]
dict for {pin arc_list} $arcs {
    foreach arc $arc_list {
        dict for {table settings} [dict get $arc tables] {
            set figures [dict get $shortest [list $pin [dict get $arc clock] $table]]
            set values [join [lmap value $figures {format %.5f $value}] ,]
            set line_index [expr {[dict get $settings line] - 1}]
            lset lines $line_index [regsub {values\(.*\);} [lindex $lines $line_index] "values(\"$values\");"]
        }
    }
}
set stream [open $min_file.tmp w]
puts -nonewline $stream [join $lines \n]
close $stream
file rename -force $min_file.tmp $min_file
puts "views_liberty_min $corner: wrote $min_file"
