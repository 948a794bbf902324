# Flow settings for ddr5_einj from the clock tree to the GDS, by stage

set layout_thread_count 8

# Clock tree. Buffers are the fast SLVT kind (BUFx*f), to keep the far
# corner under 350 ps at SS: LVT BUFx12 gave 412 ps (run r06) and LVT BUFx*f
# 383 ps (r07). Larger leaf clusters take a level out of the tree. Clock
# wires are estimated on M5, where the trunks run.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_sink_cluster_size 40
set clock_sink_cluster_diameter 40
set clock_tree_options {}
set clock_roots {dfi_clk u_dfi_clock_mux.u_cell hclk u_ahb_clock_mux.u_cell trc_clk u_trace_clock_mux.u_cell}
# Root muxes stand this far inside the core, clear of the row-end taps
set root_mux_inset 2.0
# The P1 gates take their enable straight from the controller ports, so
# they hang on the free-register branch near P1 rather than at the hub,
# where their clock came 210 ps earlier and the enable missed setup by
# 227 ps at SS (run r13 tree)
set off_hub_gates {u_pipe.gated_group*.u_gate_p1.u_cell}
set leaf_gate_wrapper_cell ICGx2_ASAP7_75t_L
set leaf_gate_cell ICGx4_ASAP7_75t_L
# Gates on the dfi_clk root stand in four columns at the middle of the registers
set root_gate_pitch 1.62

# Scheduled offsets at SS, in ps from the mean latency of the flops without
# an offset. The macro clock pins are left off the tree builder's net and
# hung on the built tree, where a tap of the right latency lies near.
set sram_master fakeram_256x64
set sram_offset_ps -70
set decode_gate u_decode.u_slot_gate.u_cell
set decode_offset_ps -60
# A hung pin lands later than its tap's driver by the wire to it, about
# 0.6 ps/um at SS (run r08)
set tap_wire_ps_per_um 0.6
set tap_distance_weight 0.2
# Taps within 60 um only, and never a root net: a long wire on a trunk
# slowed every flop below it by up to 40 ps (run r11, first tree)
set tap_max_distance 60

# After the tree every branch is padded to the latency that this share of
# the registers reaches, by delay buffers behind the gate or buffer that
# heads each early subtree. The pad buffer is the tree's own, because the
# last one drives the subtree's wire: BUFx4f there overshot by 30 ps. It
# gives about 17 ps at SS.
set pad_percentile 99.5
# A gate inside a branch whose registers average later than this share of
# all registers, by more than the tolerance, moves to an earlier tap first
set late_gate_percentile 95.0
set late_gate_tolerance_ps 10
# A gate whose latest register lies this far past that share moves too, by
# the excess, so that a gate with a wide spread below it does not set the
# pad target
set late_register_limit_ps 1000
set pad_buffer BUFx16f_ASAP7_75t_SL
set pad_chain_buffer $pad_buffer
set pad_below_ps 0
set delay_step_ps 17
set fine_delay_step_ps $delay_step_ps
set legalize_padding 0

# Scan chains stay in the stitch's order through the tree
set scan_restitch 0
set balance_rounds 2

# In shift mode scan_clk drives all three trees, so hclk and trc_clk, whose
# trees are small, get a delay chain behind their root mux that brings them
# to the dfi_clk mean. Their crossings into dfi_clk then keep hold in shift.
set balanced_roots {hclk u_ahb_clock_mux.u_cell trc_clk u_trace_clock_mux.u_cell}
set root_delay_buffer BUFx4f_ASAP7_75t_SL

# Repair on global-route wires. Extracted setup came out 10 ps worse than
# the global-route estimate in run r10, hence the setup margin there.
set route_setup_margin_ps 15
set slew_margin_pct 15
set cap_margin_pct 15

# Hold repair
# The limit counts instances. 15% of them as BUFx2 is about 7% of the cell
# area, under the 8% that the specification allows for hold buffers.
set hold_margin_ps 10
set hold_buffer_percent 15

# Shift-mode hold repair. The functional timing after it may fall short of
# the timing before it only by the detailed placer's small moves and the
# reroute of what moved: on global-route wires of run r13 that cost 4.1 ps
# of setup WNS, which extraction usually gives back, so 5 ps are allowed.
set func_check_tolerance_ps 5.0

# Global routing. Lower layers lose more capacity because M1 pins and the
# M2 rails crowd them.
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 100

# Detailed routing
set droute_end_iteration 30

# Fill in every threshold flavour, because a gap takes the implant of the
# cells beside it
set fill_masters {}
foreach vt $vt_list {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}

# GDS: standard-cell layouts from the platform; the fakeram and fakeregfile
# macros have none and stay empty cells
set cell_gds_files [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set empty_cell_pattern {^fake(ram|regfile)_}

# A release's own settings, for a build that names them
if {[info exists ::env(RELEASE_SETTINGS)]} {
    source $::env(RELEASE_SETTINGS)
}
