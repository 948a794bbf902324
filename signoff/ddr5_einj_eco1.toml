# Sign-off configuration of ddr5_einj release 1.1: the clock ECO (eco/) on the
# final database of release 1.0. The limits come from the specification and
# are the same as release 1.0's.
include = ["signoff/ddr5_einj.limits.toml", "signoff/ddr5_einj_block.toml"]
name = "ddr5_einj-eco1"

# The ECO's build folder, and release 1.0's, whose synthesized netlist and
# final database are the ECO's references
[vars]
build = "build/ddr5_einj_eco1"
start = "build/ddr5_einj"

[files]
synth = "$start/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The ECO adds delay buffers in front of three SRAM clock pins and changes
# nothing else. The new cells are additions, which the frozen placement
# does not count as moves, so no exception is listed.
[frozen]
start = "$start/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a clock ECO on the released database of 1.0, whose views chip integration already holds"

# The ECO's size, bounded to what the trim needs: one delay buffer at each
# of three SRAM clock pins, and the nets at those pins (eco/edit.tcl lists them)
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

# Scan shift simulation of the ECO's database catches a chain that skips a flop
[[fault]]
name = "scan_broken_link"
build = "env SCAN_FAULT_DB=$build/6_final.odb openroad -no_init -exit tests/cases/scan_broken_link.tcl"
command = "scripts/scan_shift_sim $build/6_final.odb $build/scan_chains.txt"
needs = ["$build/6_final.odb", "$build/scan_chains.txt"]
says = "SCAN FAIL"
