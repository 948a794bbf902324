# Min-delay timing model of ddr5_einj, and with VIEW_MAX_TABLES=block the max model too, one corner a session
source flow/load.tcl
set corner $::env(VIEW_CORNER)
if {![dict exists $view_corner_libs $corner]} {
    utl::error FLW 60 "no corner $corner among [dict keys $view_corner_libs]"
}
set views_dir $build_dir/views
set max_file $views_dir/${design}_$corner.lib
set min_file $views_dir/${design}_${corner}_min.lib
file delete $min_file $min_file.tmp

# With VIEW_MAX_TABLES=writer the max library is the one that
# flow/views_liberty.tcl wrote in a session before. With block this session
# writes it, keeps the writer's text in liberty_writer/ and gives the max
# library the longest path at every load index, as the min one the shortest.
set max_tables [expr {[info exists ::env(VIEW_MAX_TABLES)] ? $::env(VIEW_MAX_TABLES) : "writer"}]
if {$max_tables ni {writer block}} {
    utl::error FLW 68 "VIEW_MAX_TABLES is $max_tables, not writer or block"
}
set source_file $max_file
if {$max_tables eq "block"} {
    set source_file $build_dir/liberty_writer/${design}_$corner.lib
    file delete $max_file $max_file.tmp $source_file
}

# Block at this corner alone, as flow/views_liberty.tcl reads it
set corner_libs [dict filter $view_corner_libs key $corner]
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/${design}_views.sdc
read_libraries
read_db $build_dir/6_final.odb
read_spef $views_dir/$design.spef
setup_design

if {$max_tables eq "block"} {
    file mkdir [file dirname $source_file]
    write_timing_model -library_name ${design}_$corner -cell_name $design $source_file.tmp
    set model [open $source_file w]
    puts $model "/* Timing model of $design at $corner, written by write_timing_model in flow/views_liberty_min.tcl from the final database */"
    set written [open $source_file.tmp]
    fcopy $written $model
    close $written
    close $model
    file delete $source_file.tmp
}

# Max library text. Every line must be a group's head or end, a simple or a
# complex attribute, so that no table is left behind in a line we do not read.
if {![file readable $source_file]} {
    utl::error FLW 61 "max library $source_file not found"
}
set stream [open $source_file]
set lines [split [read $stream] \n]
close $stream
if {![regexp {^/\*.*\*/$} [lindex $lines 0]]} {
    utl::error FLW 61 "$source_file:1: no title comment"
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
                utl::error FLW 61 "$source_file:$line_number: library $argument, not ${design}_$corner"
            }
        }
        lappend stack [dict create type $type name [string trim $argument {" }] line $line_number attributes {} tables {} timing {}]
        continue
    }
    if {$line eq "\}"} {
        if {[llength $stack] == 0} {
            utl::error FLW 61 "$source_file:$line_number: unbalanced brace"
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
                utl::error FLW 61 "$source_file:$line_number: $type without values"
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
                utl::error FLW 61 "$source_file:$line_number: timing group outside a pin"
            }
            dict set group attributes $attributes
            set timing [dict get $parent timing]
            lappend timing $group
            dict set parent timing $timing
            lset stack end $parent
        } elseif {$type eq "pin" && [dict exists $attributes direction] && [dict get $attributes direction] eq "output"} {
            set pin [dict get $group name]
            if {![dict exists $attributes capacitance]} {
                utl::error FLW 61 "$source_file:[dict get $group line]: output $pin without capacitance"
            }
            dict set output_pins $pin [dict get $attributes capacitance]

            # Clock to output is the only timing an output may carry
            foreach timing [dict get $group timing] {
                set timing_attributes [dict get $timing attributes]
                set timing_type [expr {[dict exists $timing_attributes timing_type] ? [dict get $timing_attributes timing_type] : "none"}]
                if {$timing_type ne "rising_edge" || ![dict exists $timing_attributes related_pin]} {
                    utl::error FLW 62 "$source_file:[dict get $timing line]: $pin has a $timing_type arc, and only rising_edge arcs get a shortest path"
                }
                set tables [dict get $timing tables]
                if {[lsort [dict keys $tables]] ne {cell_fall cell_rise fall_transition rise_transition}} {
                    utl::error FLW 62 "$source_file:[dict get $timing line]: clock-to-output arc of $pin with tables [dict keys $tables]"
                }
                dict for {table settings} $tables {
                    set indices [dict get $settings indices]
                    if {[llength $indices] == 0 || [llength $indices] != [llength [dict get $settings values]]} {
                        utl::error FLW 62 "$source_file:[dict get $settings line]: $table of $pin with [llength $indices] indices and [llength [dict get $settings values]] values"
                    }
                    if {$indices ne [dict get $tables cell_rise indices]} {
                        utl::error FLW 62 "$source_file:[dict get $settings line]: tables of $pin on different indices"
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
            utl::error FLW 61 "$source_file:$line_number: attribute outside the library"
        }
        set group [lindex $stack end]
        dict set group attributes $key [string trim $value]
        if {$key eq "values"} {
            dict set group attributes values_line $line_number
        }
        lset stack end $group
        continue
    }
    utl::error FLW 61 "$source_file:$line_number: unparsed line: $line"
}
if {[llength $stack] != 0} {
    utl::error FLW 61 "$source_file: [llength $stack] groups left open at the end"
}
if {$library_line eq "" || [dict size $arcs] == 0} {
    utl::error FLW 61 "$source_file: no library group or no output with a clock-to-output arc"
}

# Block timing as the max library was written, with no derate and no
# uncertainty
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
        utl::error FLW 63 "$source_file: output $pin is no output of the block"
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
        utl::error FLW 63 "$source_file: block output $pin is missing"
    }
    if {[dict exists $arcs $pin]} {
        continue
    }
    if {[llength [find_timing_paths -path_delay min_max -to $port -group_path_count 1]] > 0} {
        utl::error FLW 63 "$source_file: $pin has no arc, but the block has a path to it"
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
            utl::error FLW 64 "$source_file: $pin has other table indices than the first output"
        }
        set related [dict get $arc clock]
        if {![dict exists $clocks $related]} {
            utl::error FLW 64 "$source_file: $pin is timed from $related, which is no clock source"
        }
    }
}
set table_name [expr {$max_tables eq "block" ? "writer's table" : "max table"}]
set shortest {}
set longest {}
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
                dict lappend longest [list $pin $related cell_$edge] $arrival(max)
                dict lappend longest [list $pin $related ${edge}_transition] [get_property $port slew_max_$edge]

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
    puts [format "views_liberty_min %s: at %.2f fF the longest path is within %.2f ps of the %s (%s), its slew within %.2f ps (%s)" \
        $corner $index [lindex $delay_widest 0] $table_name [lindex $delay_widest 1] {*}$transition_widest]
    lappend reports [list $index {*}$delay_widest {*}$transition_widest]
}
puts [format "views_liberty_min %s: %d outputs with arcs, %d without, shortest path up to %.2f ps under the longest (%s)" \
    $corner [dict size $arcs] $without_arcs {*}$margin_widest]
if {[llength $above_max] > 0} {
    puts [format "views_liberty_min %s: the shortest path lies up to %.2f ps over the %s (%s)" $corner [lindex $above_max 0] $table_name [lindex $above_max 1]]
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

# Each model is the max library's text with the block's tables
proc write_model {file_name title library_name figures} {
    global lines library_line arcs
    set model_lines $lines
    lset model_lines 0 $title
    set library_index [expr {$library_line - 1}]
    lset model_lines $library_index [regsub {\(.*\)} [lindex $model_lines $library_index] "($library_name)"]
    dict for {pin arc_list} $arcs {
        foreach arc $arc_list {
            dict for {table settings} [dict get $arc tables] {
                set values [join [lmap value [dict get $figures [list $pin [dict get $arc clock] $table]] {format %.5f $value}] ,]
                set line_index [expr {[dict get $settings line] - 1}]
                lset model_lines $line_index [regsub {values\(.*\);} [lindex $model_lines $line_index] "values(\"$values\");"]
            }
        }
    }
    set stream [open $file_name w]
    puts -nonewline $stream [join $model_lines \n]
    close $stream
}

set min_title "/* Min-delay timing model of $design at $corner, generated by flow/views_liberty_min.tcl from the final database */"
if {$max_tables eq "writer"} {
    write_model $min_file.tmp $min_title ${design}_${corner}_min $shortest
    file rename -force $min_file.tmp $min_file
    puts "views_liberty_min $corner: wrote $min_file"
    exit 0
}
write_model $min_file.tmp $min_title ${design}_${corner}_min $shortest
write_model $max_file.tmp "/* Timing model of $design at $corner with output tables timed on the block, generated by flow/views_liberty_min.tcl from the final database */" \
    ${design}_$corner $longest

# Both models read back: each table value within 1 ps of the block's own
# timing at its index, and the max clock to output nowhere under the min one.
# Transitions are only reported, because the port's min slew can exceed its
# max slew by a fraction of a picosecond where the shortest path arrives
# with a slower edge.
set limit 1.0
set read_back {}
foreach {kind file_name figures} [list max $max_file $longest min $min_file $shortest] {
    set stream [open $file_name.tmp]
    set written_lines [split [read $stream] \n]
    close $stream
    set widest {0.0 ""}
    dict for {pin arc_list} $arcs {
        foreach arc $arc_list {
            dict for {table settings} [dict get $arc tables] {
                set key [list $pin [dict get $arc clock] $table]
                set line [lindex $written_lines [expr {[dict get $settings line] - 1}]]
                if {![regexp {^\s*values\("([^"]*)"\);$} $line -> text]} {
                    utl::error FLW 69 "$file_name:[dict get $settings line]: no values of $table of $pin"
                }
                set values [split $text ,]
                if {[llength $values] != [llength $indices]} {
                    utl::error FLW 69 "$file_name:[dict get $settings line]: $table of $pin has [llength $values] values for [llength $indices] indices"
                }
                foreach value $values figure [dict get $figures $key] index $indices {
                    set difference [expr {abs($value - $figure)}]
                    if {$difference >= [lindex $widest 0]} {
                        set widest [list $difference "$pin $table at $index fF"]
                    }
                    dict set read_back $kind $key $index $value
                }
            }
        }
    }
    if {[lindex $widest 0] > $limit} {
        utl::error FLW 69 [format "%s: %s is %.2f ps off the block's timing, over %.1f ps" $file_name [lindex $widest 1] [lindex $widest 0] $limit]
    }
    puts [format "views_liberty_min %s: %s model read back, every table value within %.5f ps of the block (%s)" $corner $kind {*}$widest]
}
set gap_least {}
dict for {key by_index} [dict get $read_back max] {
    set kind [expr {[string match cell_* [lindex $key 2]] ? "delay" : "transition"}]
    dict for {index value} $by_index {
        set gap [expr {$value - [dict get $read_back min $key $index]}]
        if {$kind eq "delay" && $gap < 0} {
            utl::error FLW 69 [format "%s: %s of %s at %.2f fF is %.2f ps under the min model's" $max_file [lindex $key 2] [lindex $key 0] $index [expr {-$gap}]]
        }
        if {![dict exists $gap_least $kind] || $gap < [lindex [dict get $gap_least $kind] 0]} {
            dict set gap_least $kind [list $gap "[lindex $key 0] [lindex $key 2] at $index fF"]
        }
    }
}
puts [format "views_liberty_min %s: max model over the min model by at least %.2f ps in clock to output (%s) and %.3f ps in transition (%s)" \
    $corner {*}[dict get $gap_least delay] {*}[dict get $gap_least transition]]

file rename -force $min_file.tmp $min_file
file rename -force $max_file.tmp $max_file
puts "views_liberty_min $corner: wrote $min_file and $max_file"
