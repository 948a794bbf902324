# Flow settings for ddr5_einj in ASAP7, by stage

set design ddr5_einj
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set thread_count 4

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavours: the first gives flops, ties and buffers
set vt_list {R L SL}
set corner_libs {
    ss {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
        SIMPLE_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib}
    ff {AO_VT_FF_nldm_211120.lib.gz INVBUF_VT_FF_nldm_220122.lib.gz OA_VT_FF_nldm_211120.lib.gz
        SIMPLE_VT_FF_nldm_211120.lib.gz SEQ_VT_FF_nldm_220123.lib}
}

# The fakeram Liberty is a typical view only, so it serves every corner
set macro_masters {fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap master $macro_masters {string cat $lef_dir/$master.lef}]
set macro_libs [lmap master $macro_masters {string cat $lib_dir/$master.lib}]

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, so flops
# must come out as DFFHQN for the scan swap to SDFH. The RTL instantiates its
# own clock gates, which stay.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

# Synthesis
set clock_period_ps 1111
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set abc_driver_cell BUFx2_ASAP7_75t_R
set abc_load_ff 3.898
set flop_pattern DFFHQN*

# Floorplan. The outline was derived at RTL freeze from the frozen netlist
# and stays fixed from then on. The core height is a multiple of 2.16 um
# (eight rows, 45 M4 tracks), so macros flush with either core edge sit on
# the M4 track grid.
set die_box {0 0 136.89 205.20}
set core_box {2.16 2.16 134.73 203.04}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo 1.08
set pin_channel 6.0
set macro_halo 1.0

# Macros by master and hierarchy: the last number in an instance path is
# its index (u_retry.u_history1.u_macro, u_retry.u_store.g_lane[3].u_lane.u_sram.u_macro)
set history_pattern history
set store_pattern store
set fifo_master fakeregfile_128x64
set macro_orientations {R0 MY}

# Pins: the DFI band is 48 to 132 um of a 180 um edge, scaled to the real height
set dfi_band {0.2667 0.7333}
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_width 0.024
set pin_depth 0.240
set north_pin_start_gap 4.0
set west_prefix mc_dfi_
set east_prefix phy_dfi_
set east_middle_pins {dfi_clk dfi_rst_n}
set north_pin_patterns {ahb_* hclk hresetn trc_* scan_*}

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
set supply_pin_layer M9

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M5 reaches M8 through stacked vias whose M6 pad is as tall as the M8 strap
# is wide, and M6 may be at most 0.64 um wide (M6.W.2, 109 errors at 1.2 um
# in run r06)
set m8_strap {width 0.544 spacing 1.0 pitch 21.6 offset 2.300}
set m9_strap {width 1.2 spacing 1.0 pitch 21.6 offset 5.000}
set m5_m8_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
# The platform gives M8 and M9 no resistance: these are the extraction rules'
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.62
set gpl_overflow 0.10
set setup_margin_ps 0
set port_buffer_cell BUFx4_ASAP7_75t_R
# Hold in shift mode for the inputs that only that mode times: six BUFx2 are
# about 70 ps at FF and 150 ps at SS
set input_delay_ports {scan_in* dfi_rst_n hresetn trc_rst_n}
set input_delay_cell BUFx2_ASAP7_75t_R
set input_delay_count 6
set routability_rc_target 1.12

# Scan: the swap follows the floorplan, the stitch follows global placement
set scan_chain_count 16
set test_port_names {scan_mode scan_en}
set scan_swap_script flow/scan_swap.tcl
set scan_stitch_script flow/scan_stitch.tcl

# Hand-off views. The timing models and the offset schedule also cover TT,
# whose libraries carry the SS names with TT in their place.
set view_corners {ss tt ff}
set view_corner_libs [dict create \
    ss [dict get $corner_libs ss] \
    tt [string map {_SS_ _TT_} [dict get $corner_libs ss]] \
    ff [dict get $corner_libs ff]]

# A release's own settings, for a build that names them
if {[info exists ::env(RELEASE_SETTINGS)]} {
    source $::env(RELEASE_SETTINGS)
}
