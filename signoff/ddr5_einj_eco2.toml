# Sign-off configuration of ddr5_einj release 1.2: the grid ECO (eco/grid.tcl)
# on the final database of release 1.1. The limits come from the
# specification and are the same as release 1.0's.
include = ["signoff/ddr5_einj.limits.toml", "signoff/ddr5_einj_block.toml"]
name = "ddr5_einj-eco2"

# The ECO's build folder, release 1.1's, whose final database is its
# start, and release 1.0's, whose synthesized netlist is the reference
[vars]
build = "build/ddr5_einj_eco2"
previous = "build/ddr5_einj_eco1"
start = "build/ddr5_einj"

[files]
synth = "$start/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Power and static drop at full load: the workload run's stream window, as
# the testbench marks it
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The ECO adds supply metal on M6 to M9 and routes some signal nets again.
# Cells, fill, ports, pins and every connection stay.
[frozen]
start = "$previous/6_final.odb"
keep = ["logic", "netlist", "clock_tree", "ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 1.2 is a metal-only grid ECO on the released database of 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 81 signal nets that the new pads meet, and the neighbours that the
# router moved (86 in all in its first build)
[[goal]]
figure = "nets_rerouted"
max = 86

# Scan shift simulation of the ECO's database catches a chain that skips a flop
[[fault]]
name = "scan_broken_link"
build = "env SCAN_FAULT_DB=$build/6_final.odb openroad -no_init -exit tests/cases/scan_broken_link.tcl"
command = "scripts/scan_shift_sim $build/6_final.odb $build/scan_chains.txt"
needs = ["$build/6_final.odb", "$build/scan_chains.txt"]
says = "SCAN FAIL"

# Hand-off views kept in the repository, copied from the ECO build after make views
[[rebuilt]]
committed = "views/ddr5_einj.lef"
built = "$build/views/ddr5_einj.lef"

[[rebuilt]]
committed = "views/ddr5_einj_*.lib"
built = "$build/views/ddr5_einj_*.lib"

[[rebuilt]]
committed = "views/ddr5_einj_offsets.txt"
built = "$build/views/ddr5_einj_offsets.txt"
