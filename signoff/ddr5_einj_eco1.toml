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

# The ECO changes the clock leads of the SRAM macros and nothing else of the
# logic: delay buffers only, so the frozen logic allows them
[frozen]
start = "$start/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
except = ["eco1_sram_trim_*"]
reason = "eco1_sram_trim_*: the ECO's delay buffers in front of the SRAM clock pins, which it places beside each pin"

# The ECO's size, bounded to what the trim needs: the delay buffers that
# eco/edit.tcl chose, each with its input and output net routed again
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# Scan shift simulation of the ECO's database catches a chain that skips a flop
[[fault]]
name = "scan_broken_link"
build = "env SCAN_FAULT_DB=$build/6_final.odb openroad -no_init -exit tests/cases/scan_broken_link.tcl"
command = "scripts/scan_shift_sim $build/6_final.odb $build/scan_chains.txt"
needs = ["$build/6_final.odb", "$build/scan_chains.txt"]
says = "SCAN FAIL"

# Hand-off views kept in the repository, copied from the ECO's build after make views
[[rebuilt]]
committed = "views/ddr5_einj.lef"
built = "$build/views/ddr5_einj.lef"

[[rebuilt]]
committed = "views/ddr5_einj_*.lib"
built = "$build/views/ddr5_einj_*.lib"

[[rebuilt]]
committed = "views/ddr5_einj_offsets.txt"
built = "$build/views/ddr5_einj_offsets.txt"
