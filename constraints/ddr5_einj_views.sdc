# ddr5_einj functional mode for the timing models (ps, fF)

# The functional constraints with ideal drivers and no load at the ports.
# The model writer keeps a port's driving cell in every arc it derives (27 ps
# at dfi_clk at SS), and the output load in every clock-to-output arc (8 ps at
# SS), while the chip times its own driver into the model's pin capacitance
# and its own load through the model's output tables, so both would be
# counted twice. OpenSTA cannot remove a driving cell or a load once set, so
# the two commands do nothing while the functional SDC is read.
rename set_driving_cell functional_set_driving_cell
rename set_load functional_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source [file join [file dirname [info script]] ddr5_einj_func.sdc]
rename set_driving_cell {}
rename set_load {}
rename functional_set_driving_cell set_driving_cell
rename functional_set_load set_load
