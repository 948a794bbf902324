# Release 2.0 of ddr5_einj: the settings that differ from release 1.0, by stage

# Power grid. An M8 strap of each supply every 10.8 um, as release 1.2 has
# it, because at full load the drop with a 21.6 um pitch came within 0.2% of
# the 3% limit (run r16). The M9 straps, and so the supply pins, stay.
set m8_strap {width 0.544 spacing 1.0 pitch 10.8 offset 2.300}

# Clock tree. The tree builder picks the strongest buffer that meets the
# load unless its cap limit is derated, and it hangs dummy loads on light
# clusters to even them out. Both cost power at every edge.
set clock_tree_options {-dont_use_dummy_load}

# Padding. A chain of small LVT buffers sets the delay, about 25 ps a stage
# at SS, and only the last, which drives the subtree, is the tree's own
# BUFx16f. A BUFx16f stage took 10 uW at TT against 1.2 uW for a BUFx2.
set pad_chain_buffer BUFx2_ASAP7_75t_L
set delay_step_ps 25

# The second round pads with single BUFx16f at 17 ps, so that the nominal
# mean lies near the target, and each round's pads are legalized before
# the next measurement. With 25 ps steps alone the mean fell 21 ps below
# the target, and legalizing only after hold repair moved the latest
# registers by 8 ps (CTS-stage trials of run r18).
set fine_delay_step_ps 17
set legalize_padding 1

# Late gates aim at the 85th percentile rather than the 95th, so that
# fewer registers come after the pad target. The target stays at release
# 1.0's percentile, because a lower one takes the nominal mean too far
# down for the decode group, whose slot registers reach no less than about
# 262 ps at SS and must each lie 40 to 80 ps ahead of the mean (3 ps lower
# left the latest of them 41.0 ps ahead on placement wires).
set late_gate_percentile 85.0

# A late gate is also one whose latest register lies more than 15 ps past
# the 85th percentile. On release 2.5's tree the store lanes' gates, whose
# registers spread about 25 ps below them, averaged under the tolerance but
# put their latest registers at 349 ps after the first moves, which set the
# pad target at 347.1 ps (run r30's tree stage, first version)
set late_register_limit_ps 15

# Scan chains ordered again by clock arrival once the tree is built, before
# the hold repair (flow/scan_restitch.tcl). On release 1.0's tree the repair
# then placed 2,141 hold buffers in place of 5,286, 231 of them on shift-in
# hops in place of 3,132 (run r16c).
set scan_restitch 1

# Shift-mode hold repair. The wider spread of this tree leaves more shift
# hold misses at port inputs, and the repair's buffers there slowed a
# functional path from mc_dfi_address into the decode by 43 ps (-47.8 ps
# at SS on placement wires, run r18). The functional setup repair on
# global-route wires and the ECO on extracted wires take that up, so the
# check after each shift repair allows this much. On release 2.1's netlist
# two such buffers on mc_dfi_address[16] took the path into decode_open 59
# ps down, to -62.6 ps on placement wires.
set func_check_tolerance_ps 80.0

# Threads. The layout stages of releases 2.2 to 2.5 run on 12 threads. A
# stage repeats exactly only at the thread count it ran with.
set layout_thread_count 12
