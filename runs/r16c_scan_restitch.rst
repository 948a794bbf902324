r16c: scan chains ordered by clock arrival on the r16 tree
==========================================================

Release 1.0 stitches its 16 chains right after global placement, as a
serpentine through bands of rows, before the clock tree exists. Most
shift-in hops therefore join flops on different leaf nets whose clock
arrivals differ, and the hold repair after the tree spends most of its
buffers on them: 5,286 buffers on the r16 tree, of which 3,132 drive shift-in
pins only. This run tried ``flow/scan_restitch.tcl``, a stage that opens
every shift-in pin once the tree is built and setup-repaired, and stitches
the chains again by clock arrival. Its input was r16's ``4_1_tree.odb`` of
``ddr5_einj`` (release 1.0), copied, which is the database that the tree
stage writes right before its hold repair.

How the chains are ordered
--------------------------

The stage times the database as the hold repair after the tree does:
placement wires, clock wires on M5, propagated clocks, SS and FF. Flops on
one leaf net form a group, since the timer credits back their shared clock
path. Groups fall into bins of 10 ps of mean clock arrival at FF, and the
bins are taken latest first, so that a hop from one bin to the next runs from
a later launch to an earlier capture. Within a bin the groups follow a short
path over their centres (nearest neighbour, then 2-opt), and the flops of
each group a short path from where the last group ended towards the next
group's centre.

The stitch's rules are kept, and its code is shared through
``flow/scan_rules.tcl``. The stitch itself is unchanged by that: on a global
placement of r16's ``2_pdn.odb`` it writes a database byte-identical to r16's
``3_1_global.odb``. Each domain keeps its chain count and is cut into
chains of equal length. A synchronizer's first stage is followed by its own
second stage, and no chain ends on a crossing capture. The scan-in and
scan-out gates stay, moved to the new chain ends, and the setup repair of
the tree stage runs once more, because the new links load other QN nets.
The stage then writes the chain list again in the stitch's format.

Results
-------

Both columns are on r16's tree database. The hold figures come from a
session that loads the database as ``flow/cts.tcl`` does, reads hold at SS
and FF with the functional constraints, and runs the flow's repair
(``repair_timing -hold -hold_margin 10 -max_buffer_percent 15``) on 2
threads. Shift-mode hold is read with the measuring part of
``flow/shift_hold.tcl`` on the database after that repair and a detailed
placement, before any shift-mode repair. In the 1.0 column that database is
r16's ``4_cts.odb``. Hold is given as worst slack, total and endpoints below
zero, in ps, with the endpoints on shift-in pins in parentheses. Links are
measured from QN pin to SI pin.

=========================================  ==========================  ==========================
Figure                                     1.0 stitch                  Restitch
=========================================  ==========================  ==========================
Links, total                               35,288 um                   40,740 um
Longest link                               48.4 um                     62.9 um
Links over 20 um / over 40 um              5 / 1                       58 / 7
Hops between leaf nets                     8,773                       1,166
Capture over 5 ps later, SS / FF           1,516 / 1,184               99 / 53
Synchronizer pairs apart                   23 of 27                    0 of 27
Setup before hold repair (WNS, TNS)        0, 0                        0, 0
Hold at SS before repair                   -72.5, -5,356.3, 504 (118)  -18.2, -3,776.1, 394 (0)
Hold at FF before repair                   -66.5, -17,485.6, 1,360     -28.3, -9,754.3, 584 (40)
                                           (811)
Endpoints under the 10 ps margin at FF     3,504 (2,643)               1,074 (218)
Hold buffers                               5,286                       2,141
Driving shift-in pins only                 3,132                       231
Driving shift-in and other pins            523                         9
Driving D pins only                        601                         838
Other (logic, macros, ports)               1,030                       1,063
Hold repair time                           142 s                       44 s
Shift hold at SS before shift repair       -55.6, -75.5, 2             -45.3, -69.1, 2
Shift hold at TT before shift repair       -64.3, -164.7, 11           -58.0, -163.8, 13
Shift hold at FF before shift repair       -70.7, -355.8, 17           -66.4, -354.5, 18
=========================================  ==========================  ==========================

After the functional repair, hold was +33.5 ps at SS and +10.0 ps at FF
in both columns, with setup still at 0. In shift mode every miss in both
columns is on a D pin (the synchronizer first stages of ``u_event`` and
``u_ahb``, and AHB registers by less than 1.1 ps), none on a shift-in pin. The buffer classes follow each new buffer's output through buffers
and inverters only, so they are not the classes of ``scripts/cell_report.tcl``,
which follows three levels of logic and counts a mixed buffer where its least
slack lies. ``scripts/scan_shift_sim`` passed on the restitched database and
on the same database after the hold repair (16 chains, 12,938 flops).

The stage took 148 s on 4 threads, with a peak of 1.9 GB.

Trials and findings
-------------------

The bin width was tried at 5, 10 and 20 ps. At 5 ps the repair inserted
2,111 buffers (195 on shift-in pins only), but a sparse late bin gave a link
of 149.8 um and setup fell to -174.7 ps before the stage's own setup repair.
At 20 ps it inserted 2,180 (247). The flow keeps 10 ps.

The first order walked the groups of a bin by nearest neighbour only. Its
stragglers gave a longest link of 137.6 um, and one of them left the
functional path from ``u_regs.counter_q[128]_reg`` 128 ps short of setup at
SS, its QN net loaded with 25.7 fF. The
2-opt path over the group centres brought the longest link to 62.9 um. The
links that remain still left setup at -13.2 ps (TNS -170.0 ps) over 32
endpoints, which the stage's setup repair closed with 27 buffers, 7 resized
cells and 3 pin swaps.

The stitch after global placement forms a first stage's segment only when
the first stage comes before its second stage in the order of the
instances. In release 1.0, 23 of the 27 pairs were left apart. The
restitch starts no segment at a second stage, so every pair stays
together. The 1.0 stitch is left as it is, since its results must not change.

The tree stage's database has a six-buffer delay chain and a port buffer on
each reset input, which did not exist when the stitch ran. Followed to the
stitch's depth of six cells, the reset synchronizers' first stages were no
longer found as crossing captures (106 instead of 109). The restitch follows
reset pins 24 buffers or inverters deep and finds the same 109 captures and
27 pairs as the stitch.

What was not run
----------------

Routing, extraction and sign-off of a restitched database were not run, nor
functional hold at TT or power. The tree in release 2.0 differs from r16's,
so these figures show what the order gains on the 1.0 tree only.
