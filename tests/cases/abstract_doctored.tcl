# Abstract fault for scripts/abstract_check.py: phy_dfi_wrdata[0] moved 0.5 um
# north, ahb_hsel taken to M4, the last VDD strap dropped and the M3
# obstruction cut back to the west half
# tclsh tests/cases/abstract_doctored.tcl (SOURCE_LEF is read, BAD_LEF written)
set source [open $::env(SOURCE_LEF)]
set text [read $source]
close $source

# The text of one PIN or OBS block, from its first line to its end
proc block_range {text first last} {
    set start [string first $first $text]
    set end [string first $last $text $start]
    if {$start < 0 || $end < 0} {
        error "abstract_doctored: no block from '$first' to '$last'"
    }
    return [list $start [expr {$end + [string length $last] - 1}]]
}

proc edit_block {first last command} {
    global text
    lassign [block_range $text $first $last] start end
    set edited [apply [list block $command] [string range $text $start $end]]
    if {$edited eq [string range $text $start $end]} {
        error "abstract_doctored: '$first' left unchanged"
    }
    set text [string replace $text $start $end $edited]
}

edit_block "  PIN phy_dfi_wrdata\[0\]\n" "  END phy_dfi_wrdata\[0\]\n" {
    regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $block line x1 y1 x2 y2
    string map [list $line [format "RECT  %s %.3f %s %.3f ;" $x1 [expr {$y1 + 0.5}] $x2 [expr {$y2 + 0.5}]]] $block
}
edit_block "  PIN ahb_hsel\n" "  END ahb_hsel\n" {
    string map {"LAYER M5 ;" "LAYER M4 ;"} $block
}
edit_block "  PIN VDD\n" "  END VDD\n" {
    regsub {\n\s+RECT[^\n]*;(\n\s+END\n)} $block {\1}
}
edit_block "\n    LAYER M3 ;\n" "\n    LAYER M4 ;\n" {
    regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $block line x1 y1 x2 y2
    string map [list $line [format "RECT  %s %s %.3f %s ;" $x1 $y1 [expr {$x2 / 2}] $y2]] $block
}

set bad [open $::env(BAD_LEF) w]
puts -nonewline $bad $text
close $bad
