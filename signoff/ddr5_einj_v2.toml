# Sign-off configuration of ddr5_einj release 2.0: release 1.0's netlist
# and floorplan built again with the power grid of release 1.2 and a clock
# network designed for power (flow/settings_2_0.tcl), then release 1.1's SRAM
# trim. The limits come from the specification and are the same as release
# 1.0's.
include = ["signoff/ddr5_einj.limits.toml", "signoff/ddr5_einj_block.toml"]
name = "ddr5_einj-v2"

# The release's build folder, release 1.2's, whose final database it
# replaces at the chip, and release 1.0's, whose synthesized netlist is the
# reference
[vars]
build = "build/ddr5_einj_v2"
previous = "build/ddr5_einj_eco2"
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

# A drop-in replacement for release 1.2 at the chip. The scan chains are
# ordered again after the tree, so the shift-in pin of nearly every
# register changes its driver, which the frozen logic item counts (12,184
# registers on the tree-stage database). Logic is left to the equivalence
# check against release 1.0's netlist, which compares functional mode with
# scan_en held at 0.
[frozen]
start = "$previous/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.2 at the chip, whose views chip integration holds"

# Full load at most release 1.2's 89.22 mW less a tenth of its 36.72 mW of
# standard cells (run r16), and the standard cells' own share bounded too
[[goal]]
figure = "power_mw"
max = 85.5

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 33.0

# Scan shift simulation of the release's database catches a chain that skips a flop
[[fault]]
name = "scan_broken_link"
build = "env SCAN_FAULT_DB=$build/6_final.odb openroad -no_init -exit tests/cases/scan_broken_link.tcl"
command = "scripts/scan_shift_sim $build/6_final.odb $build/scan_chains.txt"
needs = ["$build/6_final.odb", "$build/scan_chains.txt"]
says = "SCAN FAIL"

# Hand-off views of release 2.0, copied from its build after make views
[[rebuilt]]
committed = "views/2.0/ddr5_einj.lef"
built = "$build/views/ddr5_einj.lef"

[[rebuilt]]
committed = "views/2.0/ddr5_einj_*.lib"
built = "$build/views/ddr5_einj_*.lib"

[[rebuilt]]
committed = "views/2.0/ddr5_einj_offsets.txt"
built = "$build/views/ddr5_einj_offsets.txt"
