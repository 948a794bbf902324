# Scan fault for the shift simulation: chain 3 skips one flop
# Rewrites the database in SCAN_FAULT_DB (default build/ddr5_einj/3_place.odb)

set database build/ddr5_einj/3_place.odb
if {[info exists ::env(SCAN_FAULT_DB)]} {
    set database $::env(SCAN_FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

# The flop whose scan input a net reaches, through the hold buffers that a
# routed database has on scan hops
proc scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [scan_flop [[$inst findITerm Y] getNet]]
        }
    }
    return ""
}

# Walk chain 3 from its input gate to the tenth flop
set link [[[$block findInst scan_in_gate_3] findITerm Y] getNet]
set links {}
for {set position 0} {$position < 10} {incr position} {
    set flop [scan_flop $link]
    if {$flop eq ""} {
        error "scan_broken_link: chain 3 ends before flop $position"
    }
    lappend links $link
    set link [[$flop findITerm QN] getNet]
}
set previous_link [lindex $links end-1]

# The tenth flop takes the ninth one's scan input, so the ninth drops out
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $previous_link
puts "scan_broken_link: [$flop getName] now shifts from the net [$previous_link getName]"
write_db $database
