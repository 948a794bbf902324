# Standard-cell power by unit and cell class, sourced by scripts/idle_power
# after the activity is read. Clock buffers are split by the nearest clock
# gate above them, so that the trunk shows apart from the gated branches.

array set keys {}
set scene [sta::parse_scene keys]

proc cell_class {cell_name} {
    switch -regexp -- $cell_name {
        {^(DFF|SDF|DHL|DLL)} {return flop}
        {^ICG} {return gate}
        {^(TAPCELL|FILLER|DECAP)} {return none}
        default {return logic}
    }
}

proc unit_of {name} {
    set name [string trimleft $name "\\"]
    if {[regexp {^(u_[A-Za-z0-9_]+?)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

# Trunk or branch: a clock buffer is "branch" when a gate lies above it
proc upstream_gate {inst} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set input ""
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            set input $pin
        }
        if {$input eq ""} {
            return trunk
        }
        set drivers [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {[llength $drivers] == 0} {
            return trunk
        }
        set driver_inst [get_cells -of_objects [lindex $drivers 0]]
        set cell_name [get_property $driver_inst ref_name]
        if {[string match ICG* $cell_name]} {
            return "below [get_full_name $driver_inst]"
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $cell_name]} {
            return trunk
        }
        set inst $driver_inst
    }
    return trunk
}

set clock_pins [all_registers -clock_pins]
set clock_nets [dict create]
foreach pin $clock_pins {
    set net [get_nets -of_objects $pin]
    dict set clock_nets [get_full_name $net] 1
}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    dict set clock_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "name == CLK"]]] 1
}

# Clock buffers: buffers and inverters whose output net is a clock net,
# followed upwards to the root
set clock_buffers [dict create]
set frontier [dict keys $clock_nets]
while {[llength $frontier] > 0} {
    set next {}
    foreach net_name $frontier {
        foreach driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set cell_name [get_property $inst ref_name]
            if {![regexp {^(BUF|INV|CKINV|HB)} $cell_name]} {
                continue
            }
            set inst_name [get_full_name $inst]
            if {[dict exists $clock_buffers $inst_name]} {
                continue
            }
            dict set clock_buffers $inst_name 1
            foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                lappend next [get_full_name [get_nets -of_objects $input]]
            }
        }
    }
    set frontier $next
}

# Sum by unit and class
set totals [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell_name [get_property $inst ref_name]
    if {[string match fake* $cell_name]} {
        continue
    }
    set class [cell_class $cell_name]
    if {$class eq "none"} {
        continue
    }
    set unit [unit_of $name]
    if {[dict exists $clock_buffers $name]} {
        set place [upstream_gate $inst]
        if {$place eq "trunk"} {
            set class "tree, trunk"
        } else {
            set class "tree, gated"
            set unit [unit_of [lindex $place 1]]
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    foreach key [list [list $unit $class] [list all $class] [list $unit all]] {
        dict incr counts $key
        if {![dict exists $totals $key]} {
            dict set totals $key {0 0 0}
        }
        lassign [dict get $totals $key] dynamic leak sum
        dict set totals $key [list [expr {$dynamic + $internal + $switching}] [expr {$leak + $leakage}] [expr {$sum + $total}]]
    }
}

puts "power breakdown: unit, class, cells, dynamic mW, leakage mW, total mW"
foreach key [lsort [dict keys $totals]] {
    lassign $key unit class
    lassign [dict get $totals $key] dynamic leak sum
    puts [format "power breakdown: %-14s %-13s %7d %9.4f %9.4f %9.4f" $unit $class [dict get $counts $key] \
        [expr {$dynamic * 1e3}] [expr {$leak * 1e3}] [expr {$sum * 1e3}]]
}
