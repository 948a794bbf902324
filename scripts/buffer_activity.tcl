# Buffer and inverter activity from their drivers, for a dump of another database

proc buffer_kind {master} {
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    return ""
}

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    set port [get_ports -quiet [get_full_name $net]]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        return [sta::get_port_pin $port]
    }
    return ""
}

# Activity at an input pin: its driver's, found up the chain of buffers and
# inverters to the first driver that is neither
proc input_activity {pin} {
    set net [$pin net]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq ""} {
        return ""
    }
    set driver_inst [$driver instance]
    if {$driver_inst ne "NULL" && [buffer_kind [get_property $driver_inst ref_name]] ne ""} {
        return [derived_activity $driver_inst]
    }
    return [lrange [get_property $driver activity] 0 1]
}

proc derived_activity {inst} {
    global derived settings
    set name [get_full_name $inst]
    if {[dict exists $derived $name]} {
        return [dict get $derived $name]
    }
    set activity {0.0 0.0}
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            lappend outputs $pin
        } elseif {$direction eq "input"} {
            set input [input_activity $pin]
            if {$input ne ""} {
                set activity $input
                lappend settings $pin {*}$input
            }
        }
    }
    lassign $activity density duty
    if {[buffer_kind [get_property $inst ref_name]] eq "inverter"} {
        set duty [expr {1.0 - $duty}]
    }
    foreach pin $outputs {
        lappend settings $pin $density $duty
    }
    dict set derived $name [list $density $duty]
    return [list $density $duty]
}

# Every value is found before any is set, because each set makes the timer
# propagate all activities again at the next query
set derived [dict create]
set settings {}
set buffer_count 0
foreach inst [sta::network_leaf_instances] {
    if {[buffer_kind [get_property $inst ref_name]] ne ""} {
        incr buffer_count
        derived_activity $inst
    }
}
foreach {pin density duty} $settings {
    sta::set_power_pin_activity $pin $density $duty
}
puts "buffer activity: $buffer_count buffers and inverters take their activity from their drivers"
