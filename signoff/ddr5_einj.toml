# Sign-off configuration of ddr5_einj release 1.0; the limits come from the
# specification. Release 1.1, the clock ECO on this database, has its own
# configuration, which holds the hand-off views.
include = ["signoff/ddr5_einj.limits.toml", "signoff/ddr5_einj_block.toml"]

# The flow's build folder; another run's folder by -D build=...
[vars]
build = "build/ddr5_einj"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Scan shift simulation catches a chain that skips a flop. Point both paths at the
# database that make signoff gives to the simulation if it is not 3_place.odb.
[[fault]]
name = "scan_broken_link"
build = "openroad -no_init -exit tests/cases/scan_broken_link.tcl"
command = "scripts/scan_shift_sim $build/3_place.odb $build/scan_chains.txt"
needs = ["$build/3_place.odb", "$build/scan_chains.txt"]
says = "SCAN FAIL"
