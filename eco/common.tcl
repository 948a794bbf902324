# Queries shared by the sessions of the clock trim ECO (first built for release 1.1)

proc sram_macros {} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The delay buffers of an SRAM clock lead, nearest the pin first: the
# buffers between the pin and the lead buffer, which release 1.0 named
# sram_lead_delay_* (lead stage) and sram_trim_* (trim), and this ECO names
# with its own prefix
proc lead_delay_buffers {clock} {
    global root_delay_buffer
    set chain {}
    set net [$clock getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne $root_delay_buffer || [regexp {^sram_lead_[0-9]+_0$} [$inst getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}
