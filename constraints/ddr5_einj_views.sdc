# ddr5_einj functional mode for the timing models (ps, fF)

# The functional constraints with ideal drivers at the ports. The model
# writer keeps a port's driving cell in every arc it derives (27 ps at
# dfi_clk at SS), and the chip times its own driver into the model's pin
# capacitance, so the driver would be counted twice. OpenSTA cannot remove a
# driving cell once set, so the command does nothing while the functional
# SDC is read.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] ddr5_einj_func.sdc]
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
