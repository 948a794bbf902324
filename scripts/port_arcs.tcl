# Port arcs of the ddr5_einj timing models beside the block's own shortest and longest clock to output
# openroad -no_init -no_splash -exit scripts/port_arcs.tcl (BUILD_DIR holds 6_final.odb and views/, PORT_ARCS_OUT names the table)
source flow/settings.tcl

set arc_corners {ss tt ff}
set views_dir $build_dir/views
set database $build_dir/6_final.odb
set spef $views_dir/$design.spef

# Output load of the clock-to-output figures, in fF, as in the integration
# notes. The model's tables are read at this load plus the pin's own
# capacitance, which is what the timer gives a model pin with this load.
set output_load 4.0

# The longest and shortest clock to output of the block must equal the max
# and min models' arcs within this, in ps
set model_tolerance 2.0

# Port groups: clock, direction and name patterns
set arc_groups {
    mc_dfi_inputs {clock dfi_clk direction input patterns {mc_dfi_*} label "``mc_dfi_`` inputs"}
    phy_dfi_alert_n {clock dfi_clk direction input patterns {phy_dfi_alert_n*} label "``phy_dfi_alert_n``"}
    ahb_inputs {clock hclk direction input patterns {ahb_*} label "``ahb_`` inputs"}
    trc_ready {clock trc_clk direction input patterns {trc_ready} label "``trc_ready``"}
    phy_dfi_outputs {clock dfi_clk direction output patterns {phy_dfi_*} label "``phy_dfi_`` outputs"}
    mc_dfi_alert_n {clock dfi_clk direction output patterns {mc_dfi_alert_n*} label "``mc_dfi_alert_n``"}
    ahb_outputs {clock hclk direction output patterns {ahb_*} label "``ahb_`` outputs"}
    trc_outputs {clock trc_clk direction output patterns {trc_valid trc_data*} label "``trc_`` outputs"}
}

proc fail {message} {
    puts "port_arcs: $message"
    puts "PORT ARCS FAIL"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

if {![info exists ::env(PORT_ARCS_OUT)]} {
    fail "PORT_ARCS_OUT is not set"
}
set table_file $::env(PORT_ARCS_OUT)
set figures_stem [file rootname $table_file]

# Every corner in an openroad session of its own, because with several
# corners loaded the fast corner is timed with slow delays
if {![info exists ::env(PORT_ARCS_CORNER)]} {
    foreach corner $arc_corners {
        set ::env(PORT_ARCS_CORNER) $corner
        file delete ${figures_stem}_$corner.txt
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            fail "the session at $corner failed"
        }
    }
    unset ::env(PORT_ARCS_CORNER)

    foreach corner $arc_corners {
        set figures($corner) [read_text ${figures_stem}_$corner.txt]
    }
    if {[catch {exec md5sum $database} checksum]} {
        fail "no checksum of $database: $checksum"
    }
    set sources "6_final.odb (MD5 [lindex $checksum 0]) with the views/$design.spef, views/${design}_*.lib and views/${design}_*_min.lib beside it"

    proc cell {corner group kind} {
        global figures
        return [format %.1f [dict get $figures($corner) $group $kind]]
    }

    # Simple reStructuredText table, columns as wide as their widest entry
    proc simple_table {header rows} {
        set widths [lmap entry $header {string length $entry}]
        foreach row $rows {
            set widths [lmap width $widths entry $row {expr {max($width, [string length $entry])}}]
        }
        set rule [join [lmap width $widths {string repeat = $width}] "  "]
        set lines [list $rule]
        foreach row [list $header {} {*}$rows] {
            if {$row eq ""} {
                lappend lines $rule
                continue
            }
            lappend lines [string trimright [join [lmap width $widths entry $row {format %-*s $width $entry}] "  "]]
        }
        lappend lines $rule
        return [join $lines \n]
    }

    # Model figures, max and min
    set rows {}
    dict for {group settings} $arc_groups {
        set label [dict get $settings label]
        if {[dict get $settings direction] eq "input"} {
            set row [list "$label setup / hold"]
            foreach corner $arc_corners {
                lappend row "[cell $corner $group setup] / [cell $corner $group hold]"
            }
        } else {
            set row [list "$label clock to output, max / min"]
            foreach corner $arc_corners {
                lappend row "[cell $corner $group model] / [cell $corner $group model_min]"
            }
        }
        lappend rows $row
    }
    set model_table [simple_table [list "Figure (ps)" {*}[lmap corner $arc_corners {string toupper $corner}]] $rows]

    # Block figures, outputs only
    set rows {}
    set disagreements {}
    set min_disagreements {}
    set widest 0.0
    set widest_gap 0.0
    dict for {group settings} $arc_groups {
        if {[dict get $settings direction] ne "output"} {
            continue
        }
        set row [list [dict get $settings label]]
        foreach corner $arc_corners {
            set difference [dict get $figures($corner) $group widest_difference]
            set widest [expr {max($widest, $difference)}]
            if {$difference > $model_tolerance} {
                lappend disagreements [format "%s at %s: %.2f ps at %s" $group $corner $difference [dict get $figures($corner) $group widest_port]]
            }
            set gap [dict get $figures($corner) $group gap]
            set widest_gap [expr {max($widest_gap, $gap)}]
            if {$gap > $model_tolerance} {
                lappend min_disagreements [format "%s at %s: %.2f ps at %s" $group $corner $gap [dict get $figures($corner) $group gap_port]]
            }
            lappend row "[cell $corner $group longest] / [cell $corner $group shortest]"
        }
        lappend rows $row
    }
    set block_table [simple_table [list "Longest / shortest (ps)" {*}[lmap corner $arc_corners {string toupper $corner}]] $rows]

    set stream [open $table_file w]
    puts $stream $model_table
    puts $stream ""
    puts $stream $block_table
    puts $stream ""
    puts $stream [format "Generated by ``scripts/port_arcs.tcl`` from %s. At every output and corner the longest clock to output agrees with the max model's arc within %.2f ps, and the shortest with the min model's arc within %.2f ps." $sources $widest $widest_gap]
    close $stream
    puts [read_text $table_file]
    if {[llength $disagreements] > 0} {
        fail "the longest path and the model's arc differ by more than $model_tolerance ps: [join $disagreements {; }]"
    }
    if {[llength $min_disagreements] > 0} {
        fail "the shortest path and the min model's arc differ by more than $model_tolerance ps: [join $min_disagreements {; }]"
    }
    puts "port_arcs: written to $table_file"
    puts "PORT ARCS PASS"
    exit 0
}
set corner $::env(PORT_ARCS_CORNER)
set liberty $views_dir/${design}_$corner.lib
set min_liberty $views_dir/${design}_${corner}_min.lib

# Arcs of a Liberty file by pin. Every line must be a group's head or end, a
# simple or a complex attribute, so that no arc is lost to a line that we do
# not read.
proc read_arcs {liberty} {
    set arcs [dict create]
    set stack {}
    set line_number 0
    foreach line [split [read_text $liberty] \n] {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
            continue
        }
        if {[regexp {^([A-Za-z_0-9]+)\s*\((.*)\)\s*\{$} $line -> group_type argument]} {
            lappend stack [dict create type $group_type name [string trim $argument {" }] attributes {}]
            continue
        }
        if {$line eq "\}"} {
            if {[llength $stack] == 0} {
                fail "$liberty:$line_number: unbalanced brace"
            }
            set closed [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set closed_type [dict get $closed type]

            # A table closes into its timing group, a timing group into its pin
            if {$closed_type in {cell_rise cell_fall rise_constraint fall_constraint}} {
                set attributes [dict get $closed attributes]
                if {![dict exists $attributes values]} {
                    fail "$liberty:$line_number: $closed_type without values"
                }
                set values [split [string map {"\"" "" " " ""} [dict get $attributes values]] ,]
                set indices {}
                if {[dict exists $attributes index_1]} {
                    set indices [split [string map {"\"" "" " " ""} [dict get $attributes index_1]] ,]
                }
                if {[llength $indices] > 0 && [llength $indices] != [llength $values]} {
                    fail "$liberty:$line_number: $closed_type with [llength $indices] indices and [llength $values] values"
                }
                if {[llength $indices] == 0 && [llength $values] != 1} {
                    fail "$liberty:$line_number: $closed_type with [llength $values] values and no index"
                }
                set parent [lindex $stack end]
                dict set parent tables $closed_type [list $indices $values]
                lset stack end $parent
            } elseif {$closed_type eq "timing"} {
                set parent [lindex $stack end]
                if {[dict get $parent type] ne "pin"} {
                    fail "$liberty:$line_number: timing group outside a pin"
                }
                # Clock tree paths have no related pin
                set attributes [dict get $closed attributes]
                if {![dict exists $attributes timing_type]} {
                    fail "$liberty:$line_number: timing group without timing_type"
                }
                set related [expr {[dict exists $attributes related_pin] ? [string trim [dict get $attributes related_pin] {" }] : ""}]
                set tables [expr {[dict exists $closed tables] ? [dict get $closed tables] : {}}]
                dict lappend parent timing [list $related [dict get $attributes timing_type] $tables]
                lset stack end $parent
            } elseif {$closed_type eq "pin" && [dict exists $closed timing]} {
                set capacitance [expr {[dict exists $closed attributes capacitance] ? [dict get $closed attributes capacitance] : 0.0}]
                dict set arcs [dict get $closed name] [dict create capacitance $capacitance timing [dict get $closed timing]]
            }
            continue
        }
        # The model writer leaves the semicolon off the cell's area
        if {[regexp {^([A-Za-z_0-9]+)\s*:\s*([^;]*?);?$} $line -> key value] || [regexp {^([A-Za-z_0-9]+)\s*\((.*)\)\s*;$} $line -> key value]} {
            if {[llength $stack] > 0} {
                set current [lindex $stack end]
                dict set current attributes $key [string trim $value]
                lset stack end $current
            }
            continue
        }
        fail "$liberty:$line_number: unparsed line: $line"
    }
    if {[llength $stack] != 0} {
        fail "$liberty: [llength $stack] groups left open at the end"
    }
    if {[dict size $arcs] == 0} {
        fail "$liberty: no pin with a timing group"
    }
    return $arcs
}

# Linear interpolation in a one-dimensional table, extrapolated at the ends
proc table_value {table load} {
    lassign $table indices values
    if {[llength $indices] == 0} {
        return [lindex $values 0]
    }
    set last [expr {[llength $indices] - 2}]
    set i 0
    while {$i < $last && $load > [lindex $indices [expr {$i + 1}]]} {
        incr i
    }
    set x0 [lindex $indices $i]
    set x1 [lindex $indices [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Model figure of one pin: the larger or the smaller of rise and fall over
# its arcs of one kind
proc model_figure {arcs pick pin clock kinds table_names load} {
    set worst ""
    if {![dict exists $arcs $pin]} {
        return ""
    }
    foreach arc [dict get $arcs $pin timing] {
        lassign $arc related type tables
        if {$related ne $clock || $type ni $kinds} {
            continue
        }
        foreach name $table_names {
            if {![dict exists $tables $name]} {
                fail "$pin: $type arc without $name"
            }
            set value [table_value [dict get $tables $name] $load]
            set worst [expr {$worst eq "" ? $value : [tcl::mathfunc::$pick $worst $value]}]
        }
    }
    return $worst
}

set arcs [read_arcs $liberty]
set min_arcs [read_arcs $min_liberty]

# Block timing at this corner alone: libraries, final database, the views'
# parasitics and then the views' constraints, as the model was written
source flow/load.tcl
suppress_message STA 1010
set corner_libs [dict filter $view_corner_libs key $corner]
if {[dict size $corner_libs] != 1} {
    fail "no libraries for corner $corner"
}
foreach path [list $database $spef] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/${design}_views.sdc
read_libraries
read_db $database
read_spef $spef
setup_design

# The model has no derate, and a load set after the parasitics is only
# timed with them once they are read again
unset_timing_derate
set_load $output_load [all_outputs]
read_spef $spef

set figures [dict create]
dict for {group settings} $arc_groups {
    set clock [dict get $settings clock]
    set direction [dict get $settings direction]
    set ports {}
    foreach pattern [dict get $settings patterns] {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend ports $port
            }
        }
    }
    if {[llength $ports] == 0} {
        fail "no $direction port in group $group"
    }

    # Inputs: setup and hold from the model alone
    if {$direction eq "input"} {
        set with_arcs 0
        foreach port $ports {
            set name [get_full_name $port]
            set setup [model_figure $arcs max $name $clock {setup_rising} {rise_constraint fall_constraint} 0]
            set hold [model_figure $arcs max $name $clock {hold_rising} {rise_constraint fall_constraint} 0]
            if {$setup eq "" || $hold eq ""} {
                continue
            }
            incr with_arcs
            dict set figures $group setup [expr {[dict exists $figures $group setup] ? max([dict get $figures $group setup], $setup) : $setup}]
            dict set figures $group hold [expr {[dict exists $figures $group hold] ? max([dict get $figures $group hold], $hold) : $hold}]
        }
        if {$with_arcs == 0} {
            fail "$liberty: no setup and hold arcs to $clock in group $group"
        }
        puts [format "port_arcs %s: %-16s %4d of %4d ports with arcs, setup %.1f ps, hold %.1f ps" $corner $group \
            $with_arcs [llength $ports] [dict get $figures $group setup] [dict get $figures $group hold]]
        continue
    }

    # Outputs: the model's arc at the load, and the block's shortest and
    # longest data arrival at the port from the clock edge at the clock pin
    dict set figures $group widest_difference 0.0
    dict set figures $group widest_port ""
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $arcs $name]} {
            fail "$liberty: output $name has no arc"
        }
        set load [expr {$output_load + [dict get $arcs $name capacitance]}]
        set model [model_figure $arcs max $name $clock {rising_edge} {cell_rise cell_fall} $load]
        set model_min [model_figure $min_arcs min $name $clock {rising_edge} {cell_rise cell_fall} $load]
        if {$model eq "" || $model_min eq ""} {
            fail "$liberty or $min_liberty: output $name has no clock-to-output arc from $clock"
        }
        foreach {kind delay pick} {shortest min min longest max max} {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            if {[llength $ends] == 0} {
                fail "no $delay path to $name at $corner"
            }
            set end [lindex $ends 0]
            set start_clock [get_property $end startpoint_clock]
            if {$start_clock eq "" || [get_name $start_clock] ne $clock} {
                fail "the $delay path to $name does not start at a $clock register"
            }
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            dict set port_figure $kind $arrival
            if {![dict exists $figures $group $kind] || [tcl::mathfunc::$pick [dict get $figures $group $kind] $arrival] == $arrival} {
                dict set figures $group $kind $arrival
                dict set figures $group ${kind}_start [get_full_name [get_property $end startpoint]]
                dict set figures $group ${kind}_port $name
            }
        }
        dict set figures $group model [expr {[dict exists $figures $group model] ? max([dict get $figures $group model], $model) : $model}]
        dict set figures $group model_min [expr {[dict exists $figures $group model_min] ? min([dict get $figures $group model_min], $model_min) : $model_min}]
        set difference [expr {abs([dict get $port_figure longest] - $model)}]
        if {$difference >= [dict get $figures $group widest_difference]} {
            dict set figures $group widest_difference $difference
            dict set figures $group widest_port $name
        }

        # Hold at the chip is checked against each port's own min arc
        set gap [expr {abs($model_min - [dict get $port_figure shortest])}]
        if {![dict exists $figures $group gap] || $gap > [dict get $figures $group gap]} {
            dict set figures $group gap $gap
            dict set figures $group gap_port $name
        }
    }
    puts [format "port_arcs %s: %-16s %4d ports, model %.1f ps, longest %.1f ps (%s to %s), shortest %.1f ps (%s to %s), model against longest within %.2f ps (%s)" \
        $corner $group [llength $ports] [dict get $figures $group model] \
        [dict get $figures $group longest] [dict get $figures $group longest_start] [dict get $figures $group longest_port] \
        [dict get $figures $group shortest] [dict get $figures $group shortest_start] [dict get $figures $group shortest_port] \
        [dict get $figures $group widest_difference] [dict get $figures $group widest_port]]
    puts [format "port_arcs %s: %-16s min model against shortest within %.2f ps (%s)" \
        $corner $group [dict get $figures $group gap] [dict get $figures $group gap_port]]
}

set stream [open ${figures_stem}_$corner.txt w]
puts $stream $figures
close $stream
