r13: coarse clock gates, a clock tree from a hub, shift-mode hold repair
=======================================================================

Run r12 failed three targets: idle power (30.3% of full load against 15%),
shift-mode hold at the input ports (-17.5 ps at TT), and single SRAM clock
pins against their planned offset (24.5 ps off, limit 20). This record
covers the changes made for them and the trials that decided the clock tree.
The figures of the run itself are in the tables at the end.

Idle power of r12, by unit
--------------------------

``scripts/idle_power`` now breaks its figure down by unit and cell class
(``scripts/power_breakdown.tcl``). On r12's extracted database, standard
cells at TT, idle run::

    class                     cells    idle mW   workload mW
    clock buffers, no gate      294      4.009       4.008
    above them (trunk)
    clock buffers below a      1172      0.119       4.831
    gate
    flops (clock pins and     12744      3.901      11.102
    data)
    clock gates                 219      0.075       0.148
    logic                     52251      0.217       7.418

    flops and gates by unit   idle mW
    u_retry                    2.007    (2,498 flops)
    pipe stage registers       0.953    (top-level names, P1 to P5)
    u_trigger                  0.191
    u_event                    0.190
    u_alert                    0.166
    u_decode                   0.106
    u_regs                     0.077
    u_wrinj                    0.057
    u_ahb                      0.054

So the trunk, 294 BUFx16f with no gate above them, drew half of the idle
figure, and the retry tracker's flops a quarter. Leaf gates below the trunk
cannot help with the first, which is why every unit's branch now starts
with a coarse gate near the root.

RTL changes after freeze
------------------------

Every unit's branch starts with a coarse gate (``einj_branch_gate``) whose
enable is a register loaded in the cycle before. The rule that makes a closed
edge safe is stated in the specification (section "Clock gating and idle").
The retry tracker and the SRAM group follow the tracker's recording and an
open check, the trigger entries their register writes, the P1 CA and write
data stages a change at the ports. The gating table in the specification
lists every branch. Synthesis went from 57,197 to 58,309 cells and 12,744 to
12,938 flops (8,260.4 to 8,435.6 um2); most of the new flops are copies that
Yosys had merged across units and cannot merge across different gated
clocks.

``scripts/gating_check`` runs every bench test twice, once with the coarse
gates working and once with them held open, and compares every output at
every clock edge. All ten tests give the same ports; with the enables taken
one cycle late (``make gating-check-late``) all ten differ. The reference
build also carries the bench's gate probes, which assert that every coarse
enable is 0 through the 600-cycle idle window and opens in the cycle the
first command after it needs.

Clock tree trials
-----------------

The trials ran on r12's placed database with one coarse gate added by script
to each unit, before the new RTL existed. Figures are SS on placement wires.

===========================================================  ==============================
Tree                                                         Latency at SS (ps)
===========================================================  ==============================
r12 tree, no coarse gates (for reference)                    302.8 mean, 333.3 max, skew 70.5
gates where placement put them, the builder's balancing      about 396 mean, up to 500
gates beside the mux, free registers on the root net         gates at 190, branches 280 to
                                                             423, free registers 393
gates and a free-register buffer at a hub, no balancing      gates at 128, branch means 244
                                                             to 346
as above, a root buffer at the mux and x5 coarse gates       gates at 111, branch means up
                                                             to 322
as above, padded from the top of each branch                 332.2 mean, 354.8 max, skew 38.9
===========================================================  ==============================

The tree builder pads every branch to its deepest with delay buffers above
the gates. With the gates spread out those buffers gave 396 ps and kept
switching in idle. At the hub, with the builder's balancing off and the
project's own padding behind each gate, the mean came back to 332 ps.

The netlist of r13 itself then needed three more changes to the tree
stage. The P1 gates take their enables from the controller ports and missed
setup by 227 ps at the hub, so they hang on the free-register branch. The
retry tracker's slot-field gate (294 registers) and, once there, the P1
gates came 30 ps after all other registers, so a gate inside a branch whose
registers average later than the 95th percentile by more than 10 ps moves
to an earlier tap of its own branch before the padding. Gates below the
free-register buffer are padded from its top only, since padded from both
they took the delay twice.

SRAM offsets per pin: three attempts
------------------------------------

The specification wants every SRAM clock pin within 20 ps of its planned
offset (-70 ps at SS, -40 ps at FF) at each corner.

#. Run r12: each pin hung on the tap of the built tree nearest its target.
   The group mean met the plan (-68.0 / -47.9 ps), single pins lay up to
   24.5 ps (SS) and 23.0 ps (FF) off.
#. Run r13, clock-tree stage: one copy of the SRAM group gate per macro at
   the hub, each padded or hung on an earlier trunk tap until its macro met
   the target. At the tree the group read -69.4 ps at SS with every pin
   within 16 ps, but only -20.9 ps at FF, because the lead is made of the
   copies' long wires, which shrink far less than cells at FF. On
   global-route wires the same copies came -114.4 ps at SS: the routed long
   wires are faster than the tree stage's clock-wire estimate.
#. Run r13, a stage after global routing (``flow/offsets_grt.tcl``, taken
   out again): pads behind each copy on global-route wires. Padded once, a
   net that had lost its global route timed as if it had no wire, so the
   second round overshot (spread 94 ps). Routed between rounds, the group
   read -51.4 ps at SS with pins from -68.3 to -31.5 ps, and the repair of
   setup and hold that must follow a clock move stopped on EST-0104
   ("inconsistent parasitics state") after an incremental and after a full
   global route. The final run therefore carries the tree stage's copies.

What limits it: the lead is built from wire, so its FF figure cannot follow
a plan made for a lead built from cells, and the tree stage's wire estimate
does not hold on routed long wires. The next attempt would build each copy's
lead from cells (buffers at the macro end) and tune it on extracted wires as
an ECO.

The run
-------

RTL of the coarse gating (merged at 5b65cfb) from synthesis to GDS and
views, then ``signoff run -j 8 --record`` and the project's own scripts. The
tree and later stages ran on the flow of commit c352851; the stages before
the tree ran on an earlier commit whose flow files differ from it only in the
views' library list. Times are on 8 threads with other runs beside them.

=====================  ===========================================  =========
Stage                  Figures                                      Time
=====================  ===========================================  =========
Synthesis              58,309 cells, 12,938 flops, 8,435.6 um2      1.4 min
Floorplan, grid        fixed die 136.89 x 205.20 um, 54.7%          1.5 min
Placement              58,789 cells, 56.0%; WNS -6.1 ps             13.5 min
Clock tree             39 gates and the free-register buffer at     12.8 min
                       the hub; 818 + 91 pads; at SS 329.9 mean,
                       346.1 max, skew 39.3; 5,286 hold buffers;
                       WNS -72.1 ps (hold buffers on decode slot
                       outputs)
Shift-mode hold        -55.6 / -64.3 / -70.7 ps at SS / TT / FF     5.8 min
after the tree         to +18.3 / +12.5 / +9.8; 679 buffers
Global route           overflow 0; WNS -103.0 ps before repair,     8.2 min
                       -7.3 after; hold 0
Shift-mode hold        +23.7 / +16.4 / +9.9 ps after it; func       5.0 min
after global route     setup WNS -7.3 to -11.3 ps
Detailed route         0 violations reported; 14.0 GB               25.9 min
Final, extracted       flow: WNS -20.7 ps, hold -2.9 ps; 6,416      3.1 min
                       hold buffers, 4.3% of cell area
Views                  LEF, netlist, SPEF, SDC by mode, Liberty     7.5 min
                       at SS, TT and FF, offset schedule
=====================  ===========================================  =========

Clock groups on the extracted database (``scripts/clock_report.tcl``)::

    corner  insertion max / mean  skew   SRAM offset (range)          decode offset
    ss      349.8 / 331.6         40.0   -114.6 (-152.1 to -90.5)     -57.1
    tt      276.3 / 258.7         36.6   -82.1 (-112.2 to -63.5)      -45.8
    ff      237.9 / 220.7         36.4   -65.6 (-92.0 to -48.2)       -40.7
    clock pin slew at TT: 192.9 ps at the write-store macro 0 clock pin

Idle power on the tree stage's netlist without parasitics (TT)::

    idle       1.455 mW   trunk 0.802, flops 0.301, gated tree 0.236,
                          logic 0.101, gates 0.016
    workload  31.577 mW   ratio 4.6%, limit 15%

Sign-off verdicts (``signoff run -j 8 --record``)::

    OPEN  slack    33 of 36 items; setup/func/SS -0.0207 ns, 9 endpoints;
                   hold/func/FF and hold/shift/FF -0.0029 ns, 11 endpoints
    FAIL  routing  5 of 6 items; 1 M3 Corner_Spacing violation
    PASS  every other check (lock, rebuilt, placement, size, grid, structure,
          design, parasitics, electrical, crossings, corners, lvs, macros,
          coverage, equiv, bench, power, gatesim, exceptions, clocks,
          constrained, sdc, ir 2.20% / 1.80%, drc, rtl, mutants, goals, faults)

What failed or went unchecked: setup and hold at the extracted database
need an ECO that was not run; the SRAM offsets and one SRAM clock pin's slew
miss (see above); the idle power script on the final netlist with SPEF
gives 1.548 mW idle against 35.819 mW, 4.3%, and passes.
