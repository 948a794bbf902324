# ECO settings of the routed ddr5_einj

# SRAM clock leads on the routed block. A delay buffer of the lead is the
# root delay chain's BUFx4f into its twin, 14.8 ps at SS in run r13. The
# ECO trims a pin that lies further than the window from its target.
set sram_lead_step_ps 15
set sram_trim_window_ps 8
set sram_trim_step_ps 15

# Timing ECO on extracted wires. New nets have no parasitics until the next
# extraction, hence the margins.
set eco_setup_margin_ps 10
set eco_hold_margin_ps 5

# Nets that sign-off's routing check flagged after the last detailed route
# of run r13 (an M3 corner spacing), routed again by the ECO
set eco_reroute_nets {net8021 _34367_}


# Detailed-route attempts of an ECO, each after the wires of one more
# untouched net that lacked pin access were destroyed
set eco_route_attempts 6

# Threshold swaps on the routed database, instance and master. Sign-off
# timed the port path from mc_dfi_address[29] into decode_open_reg at
# -0.84 ps at SS on the clean build of commit 1d2f059, where the flow's own
# timing read +5.7 ps, because sign-off counts the input delay from a later
# register of the tree. SLVT for the last gate gives 22.9 ps, and the
# path's hold slack at FF goes from 52.7 to 47.4 ps.
set eco_vt_swaps {_96179_ OR3x1_ASAP7_75t_SL}
