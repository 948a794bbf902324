Run r16: release 1.2, static drop at full load and min-delay timing models
=========================================================================

Release 1.1 took its static drop at sign-off's power figure, the average over
the whole workload run, while the stream fills only 21.7% of that run. Release
1.2 takes power and drop over the stream window and gives the chip a min-delay
timing model beside each max one. It is a metal-only ECO on the 1.1 database
with its own sign-off configuration, ``signoff/ddr5_einj_eco2.toml``. The 1.0
and 1.1 databases, flows and configurations stay as they were, and their drop
is still taken at the whole-run average.

Drop at full load on release 1.1
--------------------------------

The 1.2 configuration sets the power window by the bench's own figures
(``from_ns = "workload_start_ns"``, ``to_ns = "workload_end_ns"``, 768.8 to
1177.7 ns). Pointed at the 1.1 database with ``-D
build=build/ddr5_einj_eco1 --only power,ir`` and an output folder of its
own, sign-off gave:

::

    pass total: 89.22 mW on the run test=workload, mode func, corner TT
    note: activity is counted from 768.8 to 1177.7 ns of the run's 1888.3
    pass drop/VDD: 2.8997 % (at most 3), 20.3 mV at branch_delay_882 (70.038, 122.31)
    pass drop/VSS: 2.9371 % (at most 3), 20.6 mV at branch_delay_343 (74.628, 120.96)

Both rails pass, but within 0.2% of the limit. The 89.22 mW are 36.72 mW of
standard cells and 52.50 mW of macros. Sign-off counts each macro at its
Liberty power plus the specification's allowance (4 mW for each 256x64
macro, 3 mW for the FIFO), so a 256x64 macro counts 6.55 mW against the
specification's 4 mW. The locked allowance is kept as it is.

Where the drop sits
-------------------

``scripts/ir_network.tcl`` writes the supply network of the final database
with sign-off's sheet and cut resistances and its instance power, both read
from sign-off's own IR script for that net, and ``scripts/ir_split.py``
solves it with the M9 pins held at the supply. The solution meets sign-off's
voltage at every one of the 160,834 terminals within 0.8 uV. The split is
exact: with a unit current drawn at the worst terminal alone, each
resistor's part is its voltage in the real solution times its current in the
unit one, and the parts add up to the terminal's drop.

==================  ===================  ===================
Part                VDD, mV (share)      VSS, mV (share)
==================  ===================  ===================
M1 and M2 rails     3.74 (18.4%)         3.61 (17.5%)
M2 to M5 stacks     1.39 (6.8%)          1.48 (7.2%)
M5 and M6 straps    10.81 (53.3%)        11.47 (55.8%)
M5 to M8 stacks     2.03 (10.0%)         2.06 (10.0%)
M8 straps           2.09 (10.3%)         1.69 (8.2%)
M8 to M9 vias       0.24 (1.2%)          0.25 (1.2%)
M9 straps           0.00                 0.00
Macro M4 pins       0.00                 0.00
Macro M4 to M5      0.00                 0.00
Total               20.30 (2.900%)       20.56 (2.937%)
==================  ===================  ===================

M9 has no share because sign-off feeds each net over its whole M9 pin
shapes. The worst terminals are pad buffers of the clock tree
(``branch_delay_*``, BUFx16f in SLVT), which the tree stage puts in a cluster
near the hub, about 8 um above an M8 strap. Their current reaches them from
the M5-to-M8 stacks, which stand in one row under each M8 strap, 21.6 um
apart, and it runs along the M5 straps (0.12 um wide, 3.9 ohm/um at sign-off's
0.463 ohm a square) and the M6 straps for up to 10.8 um. That is the largest
share, and the M5 and M6 straps lie below M5's top, but their share depends
on how far the current runs from the stacks. More rows of stacks shorten it
without touching M5 or M6.

.. image:: r16_drop_vdd_1_1.png

VDD drop on the M1 and M2 rails of release 1.1 at full load, black at no
drop, red at 10.3 mV and yellow at 20.6 mV, drawn by ``scripts/ir_split.py``
(``IR_SPLIT_SCALE_MV=20.6``). The macros have no rails and stay black. The
hot spot is the pad buffer cluster.

The fix
-------

``eco/grid.tcl`` copies each M8 strap 10.8 um up, with its stacks down to
every M5 strap and its vias up to the M9 pins. The copy keeps the grid's own
geometry, because the M5 and M6 straps repeat every 5.4 um, so each copied
stack lands between an M6 pair as the original does. The top strap of each
net has no room and is not copied, so 9 of 10 straps a net get a copy
(18 straps, 1,926 shapes). M8 carries supply only. The new stacks' M6 and
M7 pads met the wires of 81 signal nets, which lose their wires and are
routed again with the new shapes as blockages. Cells, fill, ports, pins and
the M9 pins stay where they are, so the chip's grid lands on the same x
positions.

Before routing, the same network tool on the edited database read 1.87% on
VDD and 1.64% on VSS, so no second attempt was needed.

=============  ===================================================  =======
Stage          What it does                                         Minutes
=============  ===================================================  =======
grid           copies, the nets they meet, incremental route        1.3
route          detailed route of those nets (``flow/eco_route.tcl``)  11.2
finish         checks, final database, DEF, netlist, extraction     3.5
=============  ===================================================  =======

::

    eco2: 18 M8 straps copied with their stacks and M9 vias, 81 signal nets to route again
    eco2_routed: route attempt 1, 0 untouched nets routed again, 0 routing violations left

Sign-off on the ECO's first build (``signoff run
signoff/ddr5_einj_eco2.toml -j 6`` with an output folder of its own, before
the views were built) passed every check but ``rebuilt`` (no views yet),
``faults`` (the scan chain list was not yet copied into the ECO's folder, so
the clean run of the fault failed) and ``record`` (no row yet):

::

    pass drop/VDD: 1.8717 % (at most 3), 13.1 mV at u_fifo.u_macro (57.856, 186.384)
    pass drop/VSS: 1.6389 % (at most 3), 11.5 mV at branch_delay_339 (75.816, 119.88)
    frozen: logic, netlist, clock_tree, ports, pins, pin_order, outline, placement, base_layers: 0 changes each
    nets_rerouted 86, cells added, removed, resized and moved 0
    setup_slack_ns=0.006799 hold_slack_ns=0.004038 power_mw=89.224

Make signoff now copies the chain list into both ECO folders ahead of the
sign-off runs. The router moved 5 nets beside the 81, so the goal bounds
``nets_rerouted`` at 86. Setup and hold slack are those of 1.1 (+6.8 and
+4.0 ps).

Split of the drop after the ECO, on that run's IR files:

==================  ===================  ===================
Part                VDD, mV (share)      VSS, mV (share)
==================  ===================  ===================
M1 and M2 rails     0.08 (0.6%)          2.67 (23.2%)
M2 to M5 stacks     0.01 (0.1%)          1.36 (11.8%)
Macro M4 pins       1.52 (11.6%)         0.00
Macro M4 to M5      1.48 (11.3%)         0.00
M5 and M6 straps    5.00 (38.2%)         4.34 (37.8%)
M5 to M8 stacks     2.55 (19.5%)         1.69 (14.8%)
M8 straps           2.23 (17.0%)         1.23 (10.7%)
M8 to M9 vias       0.22 (1.7%)          0.19 (1.7%)
Total               13.10 (1.872%)       11.47 (1.639%)
==================  ===================  ===================

The worst VDD terminal is now the FIFO macro, whose 3.63 mW (3 mW of it the
allowance) enter at one point of its M4 pins. On VSS it is again the pad
buffer cluster.

.. image:: r16_drop_vdd_1_2.png

VDD drop of release 1.2 at full load on the same scale as the picture of
release 1.1.

Min-delay timing models
-----------------------

``flow/views_liberty_min.tcl`` writes ``ddr5_einj_<corner>_min.lib`` beside
each max model, one session a corner. It is the max model's text with every
output's clock-to-output tables timed on the block's shortest path, with the
external load at each table index less the pin's own capacitance and the
SPEF read again after each load. The longest path timed the same way agrees
with the max model within 0.46 ps at 2.88 fF, 1.37 ps at 11.52 fF and
2.51 ps at 23.04 fF, but parts from it at heavy load (38.6 ps at 184.3 fF at
SS), because the model writer adds its output driver's table without the
net's resistance. The generator fails above 2 ps at the lightest index only.
On the release 1.1 database ``scripts/view_check.tcl``, which now reads the
pair with ``read_liberty -max`` and ``-min`` and checks the shortest
clock-to-output too, passed every item at SS, TT and FF, the shortest
clock-to-output within 0.01 ps. With the max model read as the min one it
fails at ``mc_dfi_alert_n[0]`` by 262.0 ps at SS.

The run
-------

Run r16 is ``make signoff`` in a clean clone with the build folder empty at
the start, with four threads a flow stage (eight in detailed routing) and
six for each sign-off run, beside other work. The folder started at commit
ff4cf11, where the release 1.0 stages were built from the RTL in 127
minutes (03:12 to 05:19). Those stages' inputs are the same at every later
commit. ``make signoff`` at e12c6b2 then found them up to date, built the
1.1 ECO (22 minutes), the 1.2 ECO (17 minutes) and the 1.2 views (23
minutes), and ran the three sign-off runs one after the other beside the
own scripts. The whole ``make signoff`` took 154 minutes (05:19 to 07:53). The two ECOs' final DEF files equal those of
the first builds above byte for byte, and so do the 1.2 views.

::

    SIGNOFF PASS ddr5_einj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ddr5_einj-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS ddr5_einj-eco2: 31 passed; not applicable: antenna, levels, record
    PORT COMPARE PASS
    port-compare-shifted: caught
    ir-split-crossed: caught

Every own script passed on the 1.2 database: floorplan check, cell report
(hold buffers 4.32%, SLVT 8.5%), clock report at SS, TT and FF (insertion
349.7 / 276.3 / 237.9 ps, skew 40.0 / 36.5 / 36.4 ps, every SRAM pin within
14.3 ps of plan and every decode sink within 15.0 ps, clock slew 54.7 ps),
path report, port arcs, view check, abstract check, the bad inputs (every
check failed on its bad copy), four-state runs and the lost reset, the
gating check and its late enables, scan shift through all 16 chains, and
idle power (4.3%) with its doctored input. The release 1.1 configuration no
longer holds the views, so its ``rebuilt`` check does not apply. The
drop split of the 1.2 sign-off run equals the one above.

``signoff run signoff/ddr5_einj_eco2.toml --release -j 6`` on the first
build at commit 7224f51, whose database, views and configuration equal
run r16's, gave:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddr5_einj-eco2: 32 passed; not applicable: antenna, levels

CI (``.ci/run`` on a clean clone of 7224f51 with an empty HOME) passed in
20.6 minutes, on a machine loaded by the runs above.

Open
----

- The generator's lumped output table is checked at the lightest index only.
  Outputs loaded beyond about 23 fF must be timed flat.
- The macro figures rest on typical-only SRAM views and are estimates.
