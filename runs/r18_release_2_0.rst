Run r18: release 2.0, a clock network built for power at full load
===================================================================

Release 2.0 is release 1.0's netlist and floorplan through the flow again,
with the power grid of release 1.2 built in the flow's own grid stage and a
clock network designed from the breakdown of run r17. Release 1.1's SRAM
trim then runs on the routed database, as in release 1.1. The settings that
differ from release 1.0 are in ``flow/settings_2_0.tcl``; with them unset
the tree stages of release 1.0 give byte-identical databases (checked on
``4_0_tree.odb``, ``4_1_tree.odb`` and ``4_cts.odb`` against run r16's
build). The build folders are ``build/ddr5_einj_v2_flow`` (the flow) and
``build/ddr5_einj_v2`` (the trim, the final database and the views), and the
sign-off configuration is ``signoff/ddr5_einj_v2.toml``.

What the breakdown asked for
----------------------------

Run r17 split the 36.7 mW of standard cells of release 1.2 at full load.
The clock network took 18.5 mW: the pads 9.5 mW in 919 BUFx16f, the branch
and leaf buffers 8.2 mW (0.44 mW of it the tree builder's dummy loads), the
gates and the rest under 0.8 mW. The flops' clock pins took 5.8 mW and
their data 4.8 mW, the logic 6.7 mW, and the hold buffers 1.0 mW. So the
pads came first, then the dummy loads, and the leaf buffers were tried.

Trials at the tree stage
------------------------

Each trial ran the tree stages on placement wires at four threads, from
release 1.0's placement (A) or from the 2.0 placement with the new grid (the
rest). Figures are the nominal group at SS after the offset rounds, before
the hold repair unless said. The clock cells' power is OpenSTA's at SS with
every clock at full activity, only to compare trees.

=====  ==================================  ======  =====  =====  =====  =========  ==========  ==========
Trial  Change                              Target  Mean   Max    Skew   Decode     Clock       Result
                                           (ps)    (ps)   (ps)   (ps)   (ps)       cells (mW)
=====  ==================================  ======  =====  =====  =====  =========  ==========  ==========
r16    release 1.0's tree (4_cts)          336.4   329.9  346.1  39.3   -59.5      11.80       reference
A      BUFx2 LVT chains, no dummy loads,   309.8   297.8  339.7  71.2   -30.6      8.24        decode out
       target 20 ps lower                                                                      of plan
B      A at release 1.0's target           334.0   312.5  338.1  52.0   -52.0      8.13        max 346.4
                                                                                               after hold
                                                                                               repair
C      B with leaf derate 0.3              382.1   344.5  374.0  65.3   -67.3      n/a         over 350
D      leaf derate 0.1, late gates at      324.8   306.8  333.4  56.0   -45.8      n/a         latest
       85%, target 10 ps lower                                                                 decode -37
E      D without the derate                318.2   301.3  319.8  47.9   -34.9      n/a         decode out
                                                                                               of plan
G      E, target 3 ps lower, second pad    325.2   311.3  336.4  56.8   -48.6      n/a         latest
       round of BUFx16f, pads legalized                                                        decode -41
G2     G at release 1.0's target, scan     328.2   314.3  339.4  54.9   -51.2      7.82        built
       chains ordered by arrival
=====  ==================================  ======  =====  =====  =====  =========  ==========  ==========

Trial A first hung the FIFO's write clock on a net inside a pad chain, whose
BUFx2 then drove 54 um of wire and the macro pin, and the latest register
moved from 339.7 to 364.3 ps. Taps inside pad chains are now skipped. In
trial B the hold repair's legalization moved the pads, which had stood at
their gate, and the latest registers came 8.3 ps later. In G2 the pads are
legalized after each round and the latest register moved by 0.3 ps through
the hold repair.

The decode group bounds the target from below. Its slot registers reach no
less than about 262 ps at SS, and each must lie at least 40 ps ahead of the
nominal mean, while with 25 ps pad steps the mean falls about 21 ps below
the target. Trials D, E and G lowered the target to bring the latest
register under 340 ps. D and E left their latest decode register 37.1 and
26.7 ps ahead of the mean, and G 41.0 ps, which routing takes under 40.

The scan chains of G2 were ordered again after the tree (run r16c): 12,938
shift-in pins, 1,172 hops between leaf nets against 8,945, and 51 hops at FF
whose capture clock comes over 5 ps after its launch against 1,395. The
links grew from 34.9 to 41.1 mm. The hold repair after the tree placed
2,198 buffers, against 5,286 on release 1.0's tree.

The shift-mode hold repair after the tree found 82 misses at FF before its
repair (17 in release 1.0), most at port inputs, where the wider spread of
this tree leaves less hold. Its buffers on ``mc_dfi_address[27]`` slowed a
functional path into ``decode_open_reg`` to -47.8 ps on placement wires, and
the functional check after the repair stopped the first build at -39.4 ps
against -4.7 ps before. The 2.0 settings allow that check 50 ps, because the
setup repair on global-route wires takes the loss up: it ended at -6.8 ps.

The stage estimate of run r17 on G2's ``4_cts_shift.odb`` (placement wires,
TT, the workload dump of release 1.2 with buffers taking their driver's
activity) read 29.98 mW of standard cells against 36.45 mW on release 1.0's
same stage: pads 4.17 mW (9.52 in release 1.2), branch and leaf buffers
7.48 mW (8.21), hold buffers on shift-in 0.02 mW (0.36).

The built release
-----------------

The flow from the grid stage to the GDS took 109 minutes at the flow's
thread counts (detailed routing 28 minutes, the two routed-database ECO
stages 27 and 15 minutes), the SRAM trim 26 minutes and the views 10
minutes with three jobs. The clock groups on the flow's final database
(SS, extracted), and the trim:

::

    nominal  ss      12413    316.8    285.5    347.2     61.7      0.0
    nominal  ff      12413    208.7    183.0    229.1     46.1      0.0
    decode   ss        305    265.8    260.7    275.0     14.3    -51.0
    sram     ss          7    247.4    239.4    252.8     13.4    -69.4
    eco1: 2 cells added, 0 resized, 0 threshold swaps, 4 nets to route again

From the tree stage to the extracted layout the latest register moved from
339.1 to 347.2 ps, most of it in global routing (356.2 ps on its wires).
Release 1.0 moved by 3.6 ps there.

``signoff run signoff/ddr5_einj_v2.toml -j 6 --record`` at commit 0b584f6:

::

    PASS  frozen       4 of 4 items passed, 224 s
    PASS  slack        36 of 36 items passed, 400 s
    PASS  power        5 of 5 items passed, 806 s
    PASS  equiv        6 of 6 items passed, 842 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 374 s
    SIGNOFF PASS ddr5_einj-v2: 31 passed; not applicable: antenna, levels, record

==============================  ============  ============
Figure                          Release 1.2   Release 2.0
==============================  ============  ============
Power at full load (mW)         89.22         82.72
Standard cells (mW)             36.72         30.22
Clock group (mW)                18.48         12.29
Sequential (mW)                 10.54         10.56
Combinational (mW)              7.70          7.37
Setup at SS (ps)                +6.8          +11.3
Hold, worst (ps)                +4.0          +5.0
Drop at full load, VDD / VSS    1.87 / 1.64%  1.86 / 1.50%
Insertion at SS, max (ps)       349.7         347.2
Skew at SS (ps)                 40.0          61.7
Cells placed                    68,710        64,160
Hold buffers                    6,476         2,972
SLVT share                      8.5%          7.7%
Idle over full load             4.3%          3.9%
==============================  ============  ============

The standard cells draw 6.50 mW less, 17.7% of release 1.2's, against the
10% that the release asked for. The stage estimate had read 29.98 mW at the
tree stage, 0.8% under the routed figure. The abstract is byte-identical to
release 1.2's, and every own script passes on the 2.0 database (the
clock report, cell report, path report, port arcs, view check at every load
index, abstract check, LEF comparison, four-state runs, gating check, scan
shift and idle power, each with its bad input).

``make power-parts`` on the 2.0 database (against this run's sign-off
report, 30.201 mW against 30.221 mW) splits the saving:

=============================  ===========  ===========  ======  ======
Part (mW at TT, full load)     Release 1.2  Release 2.0  Cells   Cells
                                                         1.2     2.0
=============================  ===========  ===========  ======  ======
Padding chains                 9.522        4.113        919     665
Branch and leaf buffers        8.208        7.468        2,241   1,431
Hub gates, trunk, leaf gates   0.431        0.411        274     270
SRAM leads, hclk and trc_clk   0.293        0.279        109     86
Flops, clock pin               5.774        5.778        12,938  12,938
Flops, data                    4.761        4.775
Hold buffers, scan shift-in    0.361        0.019        4,245   227
Hold buffers, other pins       0.605        0.633        2,231   2,745
Logic                          6.738        6.725        45,753  45,798
Standard cells                 36.695       30.201       68,710  64,160
=============================  ===========  ===========  ======  ======

The pads give 5.4 mW, the tree without dummy loads 0.7 mW and the scan
order 0.3 mW. The flops and the logic are unchanged.

The drop at full load sits where release 1.2 had it: the worst VDD
terminal is the FIFO macro's (13.04 mV), whose share lies in the M5 and M6
straps (38%), the M5 to M8 stacks (19%), the M8 straps (17%) and the
macro's own M4 pins and vias (23%), by ``make ir-split`` on this run's IR
files. ``make port-compare`` holds the SRAM trim's port figures to
sign-off's within its tolerance on the 2.0 database, and its shifted input
is caught.

``signoff run signoff/ddr5_einj_v2.toml --release -j 6`` (own output
folder, same database, views and configuration, the pending row of the
insertion goal present) then gave ``SIGNOFF PASS ddr5_einj-v2: 32 passed``,
the record check 23 of 23.

What stays open
---------------

The insertion at SS is 347.2 ps, under the specification's 350 ps but over
the release's goal of 340 ps. The three attempts were trials E and G and the
built tree. E reached 319.8 ps on placement wires but left its latest
decode register only 26.7 ps ahead of the mean. G reached 336.4 ps with the
latest decode register 41.0 ps ahead, which the 2.1 ps that the built tree
lost there through routing would have taken under 40. The built tree, at
release 1.0's target, reached 339.4 ps on placement wires and lost 8 ps in
global routing.
The row stands in ``signoff/pending``. A finer pad step would let the mean
rise towards the target without the latest register, and so let the target
fall; that is the next attempt.

``make signoff`` builds release 2.0 beside the 1.x chain, but it has not run
from a clean checkout. Release 2.0 was built stage by stage with make in a
build folder whose release 1.0 to 1.2 stages came from run r16.
