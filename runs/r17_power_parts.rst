Run r17: standard-cell power at full load by part, and a clock tree stage estimate
==================================================================================

Before the clock network is built again for power, this run splits the standard
cells' full-load power of release 1.2 into the parts that a new tree can
change. The database is the final one of run r16 (``build/ddr5_einj_eco2``:
``6_final.v``, ``6_final.spef``), with the workload dump that r16's
``idle_power`` wrote for the stream window (768.8 to 1177.7 ns, 368 dfi_clk
cycles). ``make power-parts`` (``scripts/power_parts.tcl``) times it at TT
with the functional constraints and every pin annotated from the dump.

Its total is 36.695 mW against sign-off's 36.723 mW of standard cells in
r16 (clock 18.479, sequential 10.543, combinational 7.701 in its
``report.json``), which is 0.08% low. The script fails beyond 2%. The parts
add up to the session's total within 0.3 uW, which is the rounding of the
timer's own single-precision sum.

How the parts are found
-----------------------

The clock network is walked from the clock ports to the register and macro
clock pins. Cells above the root muxes (the scan_clk tree) and every cell
between the dfi_clk mux and the first gate count as root and trunk. That
first gate, or ``free_branch_buffer``, is a hub gate, and every gate below
it is a leaf gate, so the P1 stage gates under the free-register buffer are
leaf gates. Padding chains, SRAM leads and the hclk and trc_clk root chains
are taken by the names that the tree stage, the SRAM lead stage and the
clock ECO give them. What remains below a hub gate is branch and leaf
buffers, including the tree builder's dummy loads (``clkload*``).

The flops are timed a second time with every pin but CLK held still
(activity 0). What is left of their internal power is the clock pin's part,
and the rest of it, with the switching of the QN nets, is the data part.
Hold buffers are classed with the rule of ``scripts/cell_report.tcl``, but
a buffer that reaches more than one class goes by its least hold slack at
TT, while the cell report uses FF. That gives 4,245 buffers on scan
shift-in against the cell report's 4,265.

This run found that ``idle_power`` reads 35.965 mW at full load because its
session keeps the clocks ideal, so the tree takes zero slews. With the
clocks propagated from the start, as sign-off has them, the clock cells
draw 0.98 mW more and the flops 0.23 mW less. A figure once taken with
ideal clocks does not change when the clocks are propagated later in the
same session, so ``scripts/power_session.tcl`` reads the constraints with
the tree marked as built.

Parts on the release 1.2 database
---------------------------------

=============================  ======  ========  =========  =======  ======  =====
Part                           Cells   Internal  Switching  Leakage  Total   Share
                                       mW        mW         mW       mW      %
=============================  ======  ========  =========  =======  ======  =====
Root muxes and trunk           16      0.057     0.062      0.001    0.119   0.3
Hub gates                      40      0.072     0.084      0.000    0.156   0.4
Padding chains                 919     6.990     2.481      0.051    9.522   25.9
Branch and leaf buffers        2,241   5.659     2.424      0.125    8.208   22.4
Leaf gates                     218     0.114     0.041      0.001    0.156   0.4
SRAM leads                     30      0.099     0.115      0.001    0.215   0.6
hclk and trc_clk root chains   28      0.021     0.006      0.000    0.027   0.1
hclk and trc_clk trees         51      0.029     0.019      0.003    0.051   0.1
Flops, clock pin               12,938  5.771     0.000      0.004    5.774   15.7
Flops, data                            3.312     1.449      0.000    4.761   13.0
Hold buffers, scan shift-in    4,245   0.246     0.114      0.000    0.361   1.0
Hold buffers, other pins       2,231   0.386     0.219      0.000    0.605   1.6
Logic                          45,753  2.746     3.947      0.046    6.738   18.4
Clock network                  3,543   13.041    5.233      0.181    18.455  50.3
Standard cells                 68,710  25.501    10.962     0.232    36.695  100.0
=============================  ======  ========  =========  =======  ======  =====

The largest shares are the padding chains (9.52 mW, 25.9%), the branch and
leaf buffers (8.21 mW, 22.4%), the logic (6.74 mW, 18.4%), the flops' clock
pins (5.77 mW, 15.7%) and their data (4.76 mW, 13.0%). The clock network
takes half of the standard cells, and 71% of that is the internal power of
its own cells. The padding buffers sit right below the hub gates, which are
open at full load, so each of the 919 draws 10.4 uW, twice as much as an
average branch buffer (1,436 BUFx16f for 7.77 mW). The dummy loads take
0.44 mW. Both hold-buffer parts together are 0.97 mW, and the scan shift-in
ones 0.36 mW of that, so a new chain order can gain at most about 1% here.

The switching of the clock nets is mostly pin capacitance:

=============================  =====  =======  ======  =======  ======
Nets driven by                 Nets   Wire pF  Pin pF  Wire mW  Pin mW
=============================  =====  =======  ======  =======  ======
Root muxes and trunk           12     0.053    0.126   0.010    0.052
Hub gates                      40     0.097    0.104   0.042    0.042
Padding chains                 919    1.816    4.367   0.686    1.794
Branch and leaf buffers        1,432  5.090    9.512   0.604    1.821
Leaf gates                     218    0.425    0.552   0.018    0.023
SRAM leads                     30     0.062    0.200   0.027    0.088
hclk and trc_clk root chains   28     0.008    0.033   0.001    0.005
hclk and trc_clk trees         34     0.060    0.243   0.004    0.016
Clock network                                          1.391    3.841
=============================  =====  =======  ======  =======  ======

Every clock buffer of the tree is BUFx16f SLVT (2,395 of them, the
scan_clk and hclk and trc_clk trees included). The SRAM leads are BUFx12f
and BUFx4f SLVT, the root chains BUFx4f SLVT, and the gates ICGx4 and
ICGx5 LVT. The full count by kind, size and flavour is at the end of
``power_parts.txt``. The clock network's leakage is 0.180 mW in SLVT cells,
and the standard cells' leakage is 0.232 mW in all.

Estimate at the clock tree stage
--------------------------------

``scripts/stage_power DATABASE OUT_DIR`` (``make stage-power
STAGE_ODB=...``) writes the netlist of a database whose tree is built but
not routed, dumps the workload on it with ``idle_power --dump workload``,
and times it in openroad with the flow's set-up at TT, placement wires and
clock wires on M5. It gives the same parts in
``OUT_DIR/stage_power_<stage>.txt``. On release 1.0's ``4_cts_shift.odb``
(from r16) against the routed final database of release 1.0 (r16, the same
script with ``POWER_REFERENCE=none``, since the 1.0 configuration averages
over the whole run):

=============================  =============  ==========  ======
Part (mW)                      4_cts_shift    6_final     Change
=============================  =============  ==========  ======
Root muxes and trunk           0.118          0.119       -0.001
Hub gates                      0.198          0.156       +0.042
Padding chains                 9.609          9.522       +0.087
Branch and leaf buffers        8.227          8.208       +0.019
Leaf gates                     0.154          0.156       -0.002
SRAM leads                     0.000          0.207       -0.207
hclk and trc_clk parts         0.080          0.078       +0.002
Flops, clock pin and data      10.550         10.534      +0.016
Hold buffers                   0.859          0.966       -0.107
Logic                          6.655          6.737       -0.082
Clock network                  18.386         18.447      -0.061
Standard cells                 36.451         36.686      -0.235
=============================  =============  ==========  ======

The estimate lies 0.64% under the routed figure. The SRAM leads, the hold
buffers of the global-route stage and the routed repairs come after the
tree stage and account for 0.40 mW. The clock parts that exist at both
stages read 0.15 mW (0.8%) high on placement wires, mostly on the nets
from the hub gates and in the padding chains. One call of ``make
stage-power`` took 657 s: 1 s for the netlist, 555 s for the Verilator
build (two jobs) and the two workload runs, and 101 s for the power session
at four threads.

A dump from another database
-----------------------------

With ``--vcd FILE`` (``STAGE_VCD``) the estimate takes the workload dump of
another database of the same netlist, which saves the Verilator build and
brings a call down to about 100 s. A new tree or repair reuses names such
as ``clkbuf_*``, ``clkload*`` and ``hold*`` for other nets, so the session
then takes every buffer's and inverter's activity from its driver
(``scripts/buffer_activity.tcl``). Logic, flops, gates and ports keep the
dump's activity, which is exact for them because the netlist is frozen.

This was tried on a tree of its own. Release 1.0's placed database (r16) was
given leaf clusters of 20 sinks instead of 40 and built with copies of
``flow/clock_build.tcl`` and ``flow/cts.tcl`` in a scratch folder, up to
``4_cts.odb`` (before shift-mode hold repair):

=============================================  ========  ======
Activity                                       Total mW  Time
=============================================  ========  ======
Its own workload dump                          37.857    729 s
Dump of release 1.0's final database           37.857    111 s
The same dump without the buffers taken again  37.704    115 s
=============================================  ========  ======

Every part agreed to the last digit between the first two rows. In the
third, the tree builder's dummy loads took the activity of other cells of
the same name. On release 1.0's ``4_cts_shift.odb`` the dump of the 1.2
final database gives the same 36.451 mW as its own dump, in 98 s. The
20-sink trial also shows that the smaller clusters cost power here: its
clock network reads 19.839 mW against 18.386 mW for the 40-sink tree, with
1,086 padding buffers against 919.

What was not run
----------------

The estimate has been held to a routed figure on release 1.0's tree alone.
Sign-off has no stream-window figure for release 1.0, so its final
database was compared with the estimate only. Every figure here comes from
a zero-delay simulation and counts no glitches, as sign-off's do.
