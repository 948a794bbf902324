# Settings of the clock trim ECO of ddr5_einj (first built for release 1.1)

# The ECO edits the final database in ECO_START_DIR: the layout flow's
# folder of the release that make v2 builds, or release 1.0's by default
set eco_start_dir [expr {[info exists ::env(ECO_START_DIR)] ? $::env(ECO_START_DIR) : "build/ddr5_einj"}]
set eco_thread_count 4

# Corners at which the SRAM group is judged, each timed in a session of its
# own, and the planned offset of the group at each, in ps from the mean
# latency of the flops without an offset (specification, offset schedule)
set eco_corners {ss tt ff}
set eco_sram_plan {ss -70.0 tt -51.0 ff -40.0}
# Every member must lie within the limit of plan at each corner; the trim
# aims within the target, because the incremental route moves the figure
set eco_sram_limit_ps 20.0
set eco_sram_target_ps 15.0
# Delay buffers that the trim may add at one pin
set eco_sram_max_added 4
# Planned offset of the decode slot group at each corner (specification,
# offset schedule), and the delay buffers that the trim may add behind the
# slot gate. Every member must lie within the SRAM group's limit of plan,
# and the trim aims within the same target.
set eco_decode_plan {ss -60.0 tt -44.0 ff -35.0}
set eco_decode_max_added 2
# Name prefix of the ECO's delay buffers
set eco_trim_prefix eco1_sram_trim

# Port groups: the worst path of each is timed and compared with sign-off's
set eco_port_groups {
    controller_inputs {-from {mc_dfi_address* mc_dfi_cs_n* mc_dfi_parity* mc_dfi_wrdata*}}
    phy_outputs       {-to {phy_dfi_address* phy_dfi_cs_n* phy_dfi_parity* phy_dfi_wrdata*}}
    mc_alert          {-to {mc_dfi_alert_n*}}
    phy_alert         {-from {phy_dfi_alert_n*}}
    ahb_inputs        {-from {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}}
    ahb_outputs       {-to {ahb_hrdata* ahb_hreadyout ahb_hresp}}
    trace_input       {-from {trc_ready}}
    trace_outputs     {-to {trc_valid trc_data*}}
}
# A port group whose worst setup path at SS has less slack than this gets
# faster gates along that path, found by query
set eco_port_margin_ps 2.0

# Repair after the trim, only where the trim left a negative slack
set eco_setup_margin_ps 0.0
set eco_hold_margin_ps 2.0

# Fill cells within this box around a new cell are taken out before the
# new cells are legalized, and the gaps are filled again after
set eco_fill_clear_um {8.0 1.08}

# A clock leaf whose slowest sink edge at SS passes this gets a twin buffer
# beside its far sinks. The clock-pin slew limit is 60 ps at TT, and the
# store clock's leaves read about 2.6 ps slower at SS than at TT (run r21).
set eco_leaf_slew_ps 58.0

# A buffer whose net brings a pin within this share of the 320 ps slew
# limit is made stronger by the trim stage
set eco_slew_margin_pct 10.0

# A register without an offset later than this at SS on the start's
# extracted wires loses the tree's delay buffer nearest above it, where the
# skew allows (specification: at most 350 ps of insertion; the margin
# covers the change that the incremental route and extraction bring)
set eco_late_register_ps 345.0
