# Timing ECO on the routed ddr5_einj: SRAM lead trim, setup and hold repair
# on extracted parasitics, then a reroute of what changed
source flow/load.tcl
source flow/settings_layout.tcl
source flow/clock_tree.tcl
source flow/settings_eco.tcl
set_thread_count $layout_thread_count
set ::clock_tree_built 1
load_stage $build_dir/5_3_sram_leads.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set progress [open $build_dir/progress.txt a]
puts $progress "\n5_4_eco [clock format [clock seconds] -format %H:%M:%S]"

proc report_value {command} {
    sta::redirect_string_begin
    {*}$command
    return [lindex [sta::redirect_string_end] end]
}

proc log_figures {stage} {
    global progress
    set line [format "%s: setup wns %s ps tns %s ps, hold wns %s ps tns %s ps" $stage \
        [report_value {report_wns -max}] [report_value {report_tns -max}] \
        [report_value {report_wns -min}] [report_value {report_tns -min}]]
    puts $line
    puts $progress $line
    flush $progress
}

foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_3_sram_leads.spef
}
set groups [clock_groups {ss ff}]
puts $progress "clock groups before, extracted (ps):\n[format_clock_groups $groups]"
log_figures "before, extracted"

# Masters before the repair, to find what it resized
set masters {}
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}
set instances_before [dict keys $masters]

remove_fillers
global_route -start_incremental

# SRAM pins more than the trim window off their target get delay buffers
# in front of the pin, or lose the last delay buffer of their lead
set nominal [lindex [dict get $groups nominal ss] 1]
set target [expr {$nominal + $sram_offset_ps}]
set touched {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set clock [$inst findITerm clk]
    set latency [clock_latency [get_pins [iterm_name $clock]] dfi_clk ss]
    set miss [expr {$latency - $target}]
    set action "kept"
    if {$miss < -$sram_trim_window_ps} {
        set count [expr {max(1, int(round(-$miss / $sram_trim_step_ps)))}]
        lappend touched [$clock getNet]
        delay_pin $clock $count sram_trim
        set action "$count delay buffers added"
    } elseif {$miss > $sram_trim_window_ps} {
        set last [[[$clock getNet] getFirstOutput] getInst]
        if {[string match sram_lead_delay_* [$last getName]]} {
            set input_net [[$last findITerm A] getNet]
            set output_net [[$last findITerm Y] getNet]
            $clock disconnect
            odb::dbInst_destroy $last
            if {[$output_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$output_net getWire]
            }
            odb::dbNet_destroy $output_net
            $clock connect $input_net
            lappend touched $input_net
            set action "last delay buffer taken out"
        } else {
            set action "late, no delay buffer to take out"
        }
    }
    puts $progress [format "%s: %.1f ps against %.1f ps at SS, %s" [$inst getName] $latency $target $action]
}

# Setup first, then hold with the margin that covers the reroute
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent
log_figures "after repair, new nets unextracted"

# Only new and resized cells move
set moving {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
        lappend moving $inst
    }
}
set statuses {}
foreach inst [$block getInsts] {
    if {$inst ni $moving} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set before_locations [dict create]
foreach inst $moving {
    dict set before_locations $inst [$inst getLocation]
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend touched $net
        }
    }
}

# Nets that sign-off's routing check flagged on the last route. Their
# pins are taken off and put back, so that global routing takes them as
# changed and gives them new guides.
foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend touched $net
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $progress "eco: [llength $moving] new or resized cells, [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/5_4_eco_congestion.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose

close $progress
write_stage $build_dir/5_4_eco_placed.odb
