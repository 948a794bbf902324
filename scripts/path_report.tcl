# Worst paths of the routed ddr5_einj by class, in full, for the run records
# openroad -no_init -exit scripts/path_report.tcl (FINAL_ODB, SPEF_FILE, CORNER override the inputs),
# which writes paths_CORNER.rpt beside the database
source flow/settings.tcl

set report_corners {ss ff}

# Each corner is timed in an openroad session of its own, and CORNER runs
# one corner alone
if {![info exists ::env(CORNER)]} {
    set failed {}
    foreach corner $report_corners {
        set ::env(CORNER) $corner
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            lappend failed $corner
        }
    }
    if {[llength $failed] > 0} {
        puts "path_report: failed at $failed"
        exit 1
    }
    puts "path_report: every class has a path at $report_corners"
    exit 0
}
set corner $::env(CORNER)

if {![info exists ::env(SDC_FILE)]} {
    set ::env(SDC_FILE) constraints/ddr5_einj_func.sdc
}
source flow/load.tcl
set_thread_count 2

set failures 0
proc fail {item detail} {
    global failures
    puts "FAIL $item: $detail"
    incr failures
}

proc finish {} {
    global failures corner
    if {$failures > 0} {
        puts "path_report $corner: $failures failed"
        exit 1
    }
    puts "path_report $corner: done"
    exit 0
}

if {$corner ni $report_corners} {
    fail input:$corner "no path classes for corner $corner"
    finish
}
set corner_libs [dict create $corner [dict get $corner_libs $corner]]

set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "[file rootname $database].spef"}]
if {![file exists $database]} {
    fail input:$corner "$database not found"
    finish
}
if {$spef ne "placement" && ![file exists $spef]} {
    fail input:$corner "parasitics $spef not found"
    finish
}

read_libraries
read_db $database
set ::clock_tree_built 1

# The extracted parasitics are read before the constraints, as sign-off
# reads them, so that each port budget takes its reference register from
# the extracted clock arrivals. A warning while the SPEF is read means a
# net or pin that the database does not have, so the parasitics are from
# another layout.
if {$spef eq "placement"} {
    set parasitics "placement estimates"
    setup_design
    estimate_parasitics -placement
} else {
    set parasitics [file tail $spef]
    utl::teeStringBegin
    read_spef $spef
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
    if {$warnings > 0} {
        fail parasitics:$corner "[file tail $spef], $warnings warnings while reading"
    }
    setup_design
}

# The clocks are asynchronous to each other and their crossings are
# bounded by set_max_delay, so the timer's search for a common period says nothing
suppress_message STA 1010

# Startpoints and endpoints by query. The shadow state is the open flags
# and the rows, which the loop reads and updates in one cycle. Paths end at
# D pins, because a scan hop to SI is no part of any class at SS.
set shadow_state {}
set shadow_inputs {}
set store_macros {}
set store_captures {}
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin name] ne "D"} {
        continue
    }
    lappend data_pins $pin
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match u_shadow.open_q* $name] || [string match u_shadow.row_bank*.row_q* $name]} {
        lappend shadow_state $cell
        lappend shadow_inputs $pin
    } elseif {[string match u_retry.u_store.g_lane*.u_lane.stored_q* $name]} {
        lappend store_captures $cell
    }
}
foreach cell [all_registers -cells] {
    if {[string match u_retry.u_store.g_lane*.u_lane.u_sram.u_macro [get_full_name $cell]]} {
        lappend store_macros $cell
    }
}
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]

# Classes: name, delay, startpoints, endpoints (* for every one) and a title
set classes(ss) [list \
    shadow_loop max $shadow_state $shadow_inputs \
        "setup from the shadow state (open flags and rows) back to it" \
    shadow_update max * $shadow_inputs \
        "setup into the shadow state from any startpoint" \
    write_store_read max $store_macros $data_pins \
        "setup from the write store macros" \
    replay_compare max $store_captures $data_pins \
        "setup from the write store read capture registers into the replay compare" \
    clock_gate_enable max * $gate_enables \
        "clock gating setup at the ENA pins of the clock gates" \
]
set classes(ff) [list \
    hold min * * \
        "hold at every endpoint" \
    hold_data min * $data_pins \
        "hold at the D pins of the flops" \
]

# The worst port path of each group: setup at SS, hold at FF
set port_groups [list \
    controller_inputs [get_ports {mc_dfi_address* mc_dfi_cs_n* mc_dfi_parity* mc_dfi_wrdata*}] * \
        "controller inputs into the block" \
    phy_outputs * [get_ports {phy_dfi_address* phy_dfi_cs_n* phy_dfi_parity* phy_dfi_wrdata*}] \
        "PHY outputs out of the block" \
    mc_alert * [get_ports mc_dfi_alert_n*] \
        "ALERT_n to the controller" \
    phy_alert [get_ports phy_dfi_alert_n*] * \
        "ALERT_n from the PHY" \
    ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] * \
        "AHB inputs" \
    ahb_outputs * [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}] \
        "AHB outputs" \
    trace_input [get_ports trc_ready] * \
        "trace ready input" \
    trace_outputs * [get_ports {trc_valid trc_data*}] \
        "trace outputs" \
]
foreach {group from to title} $port_groups {
    lappend classes(ss) port_$group max $from $to "setup of the $title"
    lappend classes(ff) port_$group min $from $to "hold of the $title"
}

# The worst path of a class over every path group, reported on its own
set report_file [file dirname $database]/paths_$corner.rpt
set report [open $report_file w]
puts $report "Worst paths of [file tail $database] at $corner with $parasitics, func mode"
foreach {class delay from to title} $classes($corner) {
    if {[llength $from] == 0 || [llength $to] == 0} {
        fail $class:$corner "no [expr {[llength $from] == 0 ? "startpoint" : "endpoint"}] found, $title"
        continue
    }
    set selection {}
    if {$from ne "*"} {
        lappend selection -from $from
    }
    if {$to ne "*"} {
        lappend selection -to $to
    }
    if {[catch {find_timing_paths -path_delay $delay {*}$selection -group_path_count 1} ends]} {
        set ends {}
    }
    if {[llength $ends] == 0} {
        fail $class:$corner "no path, $title"
        continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0]
    lassign $worst slack path_end
    set endpoint [[$path_end vertex] pin]
    set selection [expr {$from eq "*" ? {} : [list -from $from]}]
    sta::redirect_string_begin
    report_checks -path_delay $delay {*}$selection -to $endpoint -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout} -digits 1
    set text [sta::redirect_string_end]
    puts $report "\n== $class: $title"
    puts $report [string trimright $text]
    set startpoint [lindex [regexp -inline -line {^Startpoint: (\S+)} $text] 1]
    puts [format "PATH %s:%s: slack %.1f ps, %s to %s" $class $corner [expr {$slack * 1e12}] \
        $startpoint [get_full_name $endpoint]]
}
close $report
puts "path_report $corner: wrote $report_file"

finish
