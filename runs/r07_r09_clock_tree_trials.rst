r07 to r09: clock tree trials on the r06 findings
==================================================

Three runs through the clock tree stage, each from a placement of commit
e1d2d39 with setup repair in placement. They were judged at the tree, before
routing, as r06 showed that the final extracted insertion lies within about
20 ps of the tree's own figure (412 ps after the tree, 403 ps extracted).

r07 swapped the LVT BUFx4/8/12 tree buffers for the fast LVT kind (BUFx4f,
6f, 12f, 16f), which the Liberty tables give about a quarter less delay at the
same load (BUFx12 28.3 ps, BUFx12f 21.3 ps at 11.5 fF and 10 ps input slew,
SS). The gain was smaller than that, because the tree builder still inserted
delay buffers to balance the gated branches against the register tree.

r08 took the same kind in SLVT and raised the leaf cluster from 20 to 30
sinks and 20 to 30 um, which takes a level out of the register tree. This
met the insertion limit with margin. The SRAM pins, hung with a cost of
latency error plus 1 ps/um, landed on taps up to 114 um away and missed their
target by 50 to 88 ps on the first try, so the offset came out at -49.7 ps
against -70 planned.

r09 added the root delay chains for shift mode (13 buffers behind each of
the hclk and trc_clk muxes, 146 ps to 313 ps against the dfi_clk mean of
308 ps) and a wire model for hanging pins (0.6 ps/um plus 25 ps for the SRAM
branch buffer). The SRAM and decode groups then came out 31 and 26 ps too
early, because the pins hung on trunk nets loaded them and slowed every flop
below, which raised the nominal mean by 14 ps after the targets were set.
The run stopped after the tree, since flow/cts.tcl was edited while it ran;
the trim loop that answers it was tested in r10.

=====  =====================  ========  =======  =====  ======  ========
Run    Tree                   Mean SS   Max SS   Skew   SRAM    Decode
=====  =====================  ========  =======  =====  ======  ========
r06    LVT BUFx4/8/12         377.2     412.2    82.8   -57.4   -55.8
r07    LVT BUFx*f             353.1     386.9    75.4   -59.0   -70.2
r08    SLVT BUFx*f, 30 sinks  313.6     335.2    54.5   -49.7   -60.5
r09    r08 + root chains      323.0     350.3    64.8   -101.5  -85.7
=====  =====================  ========  =======  =====  ======  ========

Figures in ps at SS after the tree and its repair, with placement
parasitics. The plan is -70 ps for the SRAM group and -60 ps for decode.
