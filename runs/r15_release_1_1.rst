Run r15: release 1.1, the clock ECO on the release 1.0 database
===============================================================

Release 1.0 left one target of the project's own scripts missed. The clock pin of
write-store macro 1 (``u_retry.u_store.g_lane[1]``) lay 20.2 ps early of its
FF plan (-60.2 ps against -40 ps, limit 20 ps), because the ECO stage of the
flow chose each SRAM lead's delay count at SS alone. Chip integration
already holds the 1.0 views, so 1.1 is an ECO on the 1.0 database with its
own sign-off configuration (``signoff/ddr5_einj_eco1.toml``), and the 1.0
database, flow and configuration stay as they were.

Run r15 is ``make signoff`` in a clean clone with the build folder empty at
the start, with four threads a flow stage and six for each sign-off run,
beside other work. The folder
started at commit 9a1864a, where the release 1.0 stages were rebuilt from
the RTL in 125 minutes (20:29 to 22:34). Those stages' inputs are the same
at every later commit. The ECO stages ran at b9bd8e3 (22:41 to 23:03) and
the views at 0738c80 (23:03 to 23:13), and their inputs are the same at
every later commit too. ``make signoff`` then found every stage up to date
and ran the two sign-off runs, the port comparison and the own scripts,
first at 726624d and again at dc107ce after the scan fault was mended
(below). The second ``make signoff`` took 64 minutes (00:24 to 01:28).

The ECO
-------

``eco/`` holds the ECO, run by make into ``build/ddr5_einj_eco1``:

================  ===========================================================  =======
Stage             What it does                                                 Minutes
================  ===========================================================  =======
measure, before   SS, TT and FF each in a session of its own on 1.0's final     3.6
                  extraction: clock groups, each SRAM pin against plan, the
                  lead's buffer-to-buffer step, worst port path of each group
edit              delay count per macro for the three corners together, the     2.2
                  buffers placed, fill cleared beside them, incremental route
route             detailed route of the changed nets (``flow/eco_route.tcl``)   9.5
finish            checks, final database, DEF, netlist, extraction              3.5
measure, after    as before, on the ECO's extraction                            2.6
GDS, views        stream, LEF, Liberty per corner, SDC per mode, offsets        10.6
================  ===========================================================  =======

Each session reads the extracted parasitics before the SDC, as sign-off
does, so ``at_mean_arrival`` picks its reference register from the
extracted clock arrivals. The release 1.0 ECO read the SDC first. The count
at each macro is the one whose worst miss over SS, TT and FF is smallest.
Adding a buffer in front of the pin moves it by one buffer-to-buffer stage
of its lead, 15 to 17 ps at SS, 12 to 13 ps at TT and 10 to 11 ps at FF
The stage into the macro pin is slower, because of the pin's load. A first
trial of the edit on the lead stage's database took that stage as the step,
predicted 39 ps a buffer at SS and found no count within 15 ps, so the step
is now measured from buffer to buffer.

The edit's own lines:

::

    u_retry.u_history0.u_macro: off plan before ss -0.1, tt -8.8, ff -15.9 ps; count +1, predicted ss 14.5 tt 2.2 ff -6.8 ps, worst 14.5 ps at ss
    u_retry.u_history1.u_macro: off plan before ss 3.4, tt -4.6, ff -11.3 ps; count +0, predicted ss 3.4 tt -4.6 ff -11.3 ps, worst 11.3 ps at ff
    u_retry.u_store.g_lane\[0\].u_lane.u_sram.u_macro: off plan before ss -5.0, tt -11.8, ff -17.5 ps; count +1, predicted ss 10.5 tt -0.1 ff -7.9 ps, worst 10.5 ps at ss
    u_retry.u_store.g_lane\[1\].u_lane.u_sram.u_macro: off plan before ss -8.7, tt -14.9, ff -20.2 ps; count +1, predicted ss 9.1 tt -1.3 ff -9.1 ps, worst 9.1 ps at ss
    eco1: 3 cells added, 0 resized, 0 threshold swaps, 6 nets to route again, 115 fill cells cleared and 115 placed
    eco1_routed: route attempt 1, 0 untouched nets routed again, 0 routing violations left

No slack went negative, so no repair ran, and no port group had less than
2 ps at SS, so no gate was swapped. The 1.0 threshold swap on the port path
into ``decode_open_reg`` is in the start database. Macros 0 and 1 of the
write store and history macro 0 were more than 15 ps off at FF, which is
the aim, so each got one buffer; SS then binds at history macro 0. The ECO
added ``eco1_sram_trim_0`` to ``eco1_sram_trim_2`` (BUFx4f_ASAP7_75t_SL) and
routed again the six nets at those pins (``sram_trim_net_2``, ``_6``,
``_7`` and ``eco1_sram_trim_net_0`` to ``_2``).

SRAM clock pins, ps off plan, each corner in a session of its own
(``build/ddr5_einj_eco1/eco1_summary.txt``, written by ``eco/summary.tcl``):

==========================  =====  ======  ======  ======  ======  ======  ======
Pin                         Count  SS was  SS now  TT was  TT now  FF was  FF now
==========================  =====  ======  ======  ======  ======  ======  ======
history macro 0             +1     -0.1    14.2    -8.8    2.0     -15.9   -6.8
history macro 1             0      3.4     3.4     -4.6    -4.6    -11.3   -11.3
write-store macro 0         +1     -5.0    9.2     -11.8   -1.0    -17.5   -8.6
write-store macro 1         +1     -8.7    4.7     -14.9   -4.8    -20.2   -11.9
write-store macro 2         0      9.2     9.2     1.3     1.3     -4.9    -4.9
write-store macro 3         0      9.0     9.0     1.1     1.1     -5.2    -5.2
write-store macro 4         0      2.2     2.2     -4.6    -4.6    -10.4   -10.4
==========================  =====  ======  ======  ======  ======  ======  ======

The flops without an offset did not move: mean, maximum and skew are
331.5, 349.7 and 40.0 ps at SS, 258.7, 276.2 and 36.5 at TT, and 220.7,
237.9 and 36.4 at FF, before and after. Every port group's worst setup and
hold slack at SS, TT and FF is the same before and after to 0.01 ps.

Port paths against sign-off
---------------------------

``eco/port_compare.tcl`` compares the worst setup and hold path of each
port group (controller inputs, PHY outputs, both alerts, AHB inputs and
outputs, trace input and outputs) at SS, TT and FF in the ECO's own timing
with the same figure in sign-off's timing of the same database. On the
release 1.0 database and its sign-off run all 48 items agreed within
0.01 ps (the r14 SDC order had read +5.7 ps where sign-off read -0.84 ps).
On the ECO's database and its sign-off run in r15 they agree again, all 48
items within 0.01 ps (``make port-compare``), and the same comparison with
the controller inputs' SS setup figure shifted by 2 ps fails on that item
(``make port-compare-shifted``). Sign-off and the ECO take the same reference
registers (at SS ``u_shadow.row_bank[62].row_q[12]_reg`` for dfi_clk,
``ahb_hrdata[24]_reg`` for hclk, ``u_trace.taken_gray[7]_reg`` for trc_clk).

::

    PASS controller_inputs:ss:setup: flow 22.08 ps (mc_dfi_address[29] to decode_open_reg/D), sign-off 22.08 ps (mc_dfi_address[29] to decode_open_reg/D), -0.00 ps
    PASS phy_outputs:ss:setup: flow 67.94 ps (phy_dfi_wrdata[38]_reg/QN to phy_dfi_wrdata[38]), sign-off 67.94 ps (...), -0.00 ps
    PASS phy_alert:ff:hold: flow 16.31 ps (phy_dfi_alert_n[3] to u_alert.capture_q[3]_reg/D), sign-off 16.30 ps (...), +0.00 ps
    PORT COMPARE PASS

Sign-off
--------

At 726624d the release 1.0 configuration gave SIGNOFF PASS on the rebuilt
1.0 database, with its figures equal to r14's (its ``--record`` left the
ddr5_einj rows of ``runs/signoff.csv`` unchanged). The ECO's configuration
gave SIGNOFF FAIL with 30 checks passed and one failed:

::

    ERROR faults       1 of 2 items passed, 218 s
            error scan_broken_link: the fault's build failed, which is no catch (...): Error: scan_broken_link.tcl, 26 scan_broken_link: chain 3 ends before flop 1
    SIGNOFF FAIL ddr5_einj-eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The scan fault walked chain 3 from net to net and took the first scan input
on each net. That holds on the placed database, where 1.0's configuration
plants it, but on the routed database the first hop of chain 3 runs through
a hold buffer. Commit dc107ce follows buffers to the next scan input, and
the fault then breaks the chain of the ECO's final database, which the scan
shift simulation catches (SCAN FAIL). ``make signoff`` ran again at dc107ce.
The first run's own scripts, all passed up to its idle-power bad input, were
stopped there, since the second run repeats them.

At dc107ce both configurations gave SIGNOFF PASS, and the ECO's record
wrote its first rows into ``runs/signoff.csv`` (the ddr5_einj rows stayed
as they were):

::

    SIGNOFF PASS ddr5_einj: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  faults       2 of 2 items passed, 380 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS ddr5_einj-eco1: 31 passed; not applicable: antenna, levels, record
    PORT COMPARE PASS
    port-compare-shifted: caught

The ECO configuration's figures equal release 1.0's except power
(52.087 mW against 52.085 mW) and wire length (486,639 um against
486,637 um). Setup is +6.727 ps (func at SS) and hold +4.041 ps (shift at
FF; func +4.93 ps at FF), with IR drop 2.20% on VDD and 1.80% on VSS, DRC
clean on 258 rules, LVS traced and routing clean.

The ECO's frozen check and goals:

::

    PASS  frozen: logic, ports, pins, pin_order, outline, placement: 0 changes each
    figures: cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6
    goals: cells_added 3 (at most 3), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
           cells_moved 0 (at most 0), nets_rerouted 6 (at most 6)
    rebuilt: views/ddr5_einj.lef, _ss.lib, _tt.lib, _ff.lib, _offsets.txt equal the ECO's build

The frozen check counts an added cell as no change to placement, and an
exception that matches no change fails (``frozen.except names that match no
change``, seen on the first trial of the configuration), so the table has
no exceptions.

Release run
-----------

``signoff run signoff/ddr5_einj_eco1.toml --release -j 6`` on the same build
at commit 8d04691, which adds the ECO's rows to ``runs/signoff.csv``
(01:25 to 02:00, its own output folder):

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  faults       2 of 2 items passed, 380 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ddr5_einj-eco1: 32 passed; not applicable: antenna, levels

``make ci`` on a clean clone of 8d04691 with an empty HOME passed in 17.2
minutes.

Own scripts on the ECO's database
---------------------------------

Every own script passed on the ECO's database (``build/ddr5_einj_eco1``).
The clock report at SS, TT and FF:

::

    PASS plan:sram:ss: planned -70.0 ps, achieved mean -62.6 ps (-67.8 to -55.8) from the nominal 331.5 ps, u_retry.u_history0.u_macro/clk 14.2 ps off, limit 20 ps
    PASS plan:sram:tt: planned -51.0 ps, achieved mean -52.5 ps (-55.8 to -49.0) from the nominal 258.7 ps, u_retry.u_store.g_lane[1].u_lane.u_sram.u_macro/clk 4.8 ps off, limit 20 ps
    PASS plan:sram:ff: planned -40.0 ps, achieved mean -48.4 ps (-51.9 to -44.9) from the nominal 220.7 ps, u_retry.u_store.g_lane[1].u_lane.u_sram.u_macro/clk 11.9 ps off, limit 20 ps
    PASS insertion:ss: max 349.7 ps, mean 331.5 ps, min 309.7 ps over 12413 flops, limit 350 ps
    PASS clock_slew:tt: worst 54.7 ps at u_trigger.carry_ca_q[11]_reg/CLK over 12946 clock pins, limit 60 ps
    clock_report: all passed at ss tt ff

The cell report, the idle power and the bad inputs:

::

    PASS hold_buffer_area: 472.1 um2 in 6476 buffers of 10927.0 um2 of standard cells, 4.32%, limit under 8%
    PASS hold_buffer_split: sram 173, scan 4265, data 2038, other 0 of 6476 buffers
    PASS slvt_share: 5849 of 68710 cells, 8.5% (R 58518, L 4343, SL 5849), limit 35%
    idle_power: standard cells idle 1.550 mW, full load 35.963 mW, ratio 4.3% (limit 15%), leakage 20% of idle
    bad_inputs: every check failed on its bad copy

The four-state runs and the lost-reset bad input, the gating check and its
late-enable bad input, scan shift through all 16 chains (12,938 flops) and
idle power with its doctored input passed as well, in the second run at
dc107ce as in the first.

Worst paths
-----------

From ``make path-report`` on the ECO's database (``paths_ss.rpt`` and
``paths_ff.rpt``), each corner in a session of its own with the extracted
parasitics read before the SDC. At SS, func mode:

::

    PATH shadow_loop:ss: slack 552.6 ps, u_shadow.open_q[46]_reg to u_shadow.open_q[46]_reg/D
    PATH write_store_read:ss: slack 809.2 ps, u_retry.u_store.g_lane[3].u_lane.u_sram.u_macro to u_retry.u_store.g_lane[3].u_lane.stored_q[20]_reg/D
    PATH replay_compare:ss: slack 624.5 ps, u_retry.u_store.g_lane[4].u_lane.stored_q[3]_reg to u_retry.u_store.g_lane[4].u_lane.mismatch_reg/D
    PATH clock_gate_enable:ss: slack 19.0 ps, u_trigger.entry_mask[50]_reg to u_event.holder[19].u_gate.u_cell/ENA
    PATH port_controller_inputs:ss: slack 22.1 ps, mc_dfi_address[29] to decode_open_reg/D
    PATH port_phy_outputs:ss: slack 67.9 ps, phy_dfi_wrdata[38]_reg to phy_dfi_wrdata[38]
    PATH port_mc_alert:ss: slack 158.2 ps, u_dfi_reset_sync.second_q_reg to mc_dfi_alert_n[0]
    PATH port_phy_alert:ss: slack 248.3 ps, phy_dfi_alert_n[3] to u_retry.alert_low_q_reg/D
    PATH port_ahb_inputs:ss: slack 1580.7 ps, ahb_htrans[1] to u_ahb.write_data_q[29]_reg/D
    PATH port_ahb_outputs:ss: slack 1886.9 ps, ahb_hrdata[29]_reg to ahb_hrdata[29]
    PATH port_trace_input:ss: slack 660.5 ps, trc_ready to u_trace.read_pointer_gray[7]_reg/D
    PATH port_trace_outputs:ss: slack 948.5 ps, trc_data[63]_reg to trc_data[63]

The shadow loop, launch and capture at the same register (times in ps):

::

    u_shadow.u_branch_gate.u_cell/CLK (ICGx5_ASAP7_75t_L)       128.6
    u_shadow.u_open_gate.u_cell/CLK (ICGx4_ASAP7_75t_L)         249.3
    u_shadow.open_q[46]_reg/CLK (SDFHx1_ASAP7_75t_R)            353.9   launch
    u_shadow.open_q[46]_reg/D (SDFHx1_ASAP7_75t_R)              841.4   data arrival
    u_shadow.open_q[46]_reg/CLK                                1407.7   capture (1111 + 296.7)
    clock uncertainty -33.3, library setup time -37.5          1394.0   data required
                                                                552.6   slack (MET)

The write-store read into its capture register and on into the replay
compare:

::

    u_retry.u_store.g_lane[3].u_lane.u_sram.u_macro/clk (fakeram_256x64)           291.7   launch
    u_retry.u_store.g_lane[3].u_lane.u_sram.u_macro/rd_out[20]   239.8             531.5
    u_retry.u_store.g_lane[3].u_lane.stored_q[20]_reg/D          wire 16.2         547.7   data arrival
    stored_q[20]_reg/CLK 1412.3, uncertainty -33.3, setup -37.3                   1356.9   required, slack 809.2
    u_retry.u_store.g_lane[4].u_lane.stored_q[3]_reg/CLK                           358.8   launch
    u_retry.u_store.g_lane[4].u_lane.stored_q[3]_reg/QN          91.0              449.8
    u_retry.u_store.g_lane[4].u_lane.mismatch_reg/D              wire 5.8          767.2   data arrival
    mismatch_reg/CLK 1416.9, setup -29.3                                          1391.7   required, slack 624.5

The SRAM read rests on the typical-only view of the macro, so its figure is
an estimate. At FF the worst hold path of the block in func mode (sign-off's
worst hold, +4.0 ps, is in shift mode at FF):

::

    p2_wrdata[269]_reg/CLK (SDFHx1_ASAP7_75t_R)      launch clock arrival      198.1
    p2_wrdata[269]_reg/QN                            cell 38.8                 236.9
    _70952_/A (INVx1_ASAP7_75t_R)                    wire 0.2                  237.1
    _70952_/Y                                        cell 17.3                 254.4
    p3_wrdata[269]_reg/D (SDFHx1_ASAP7_75t_R)        wire 2.4                  256.9   data arrival
    p3_wrdata[269]_reg/CLK                           capture clock arrival     254.3
    clock uncertainty +8.0, reconvergence pessimism -9.3, library hold -1.0   251.9   data required
                                                                                 4.9   slack (MET)

The launch branch runs through the gate of pipeline group 4 at P2 and seven
delay buffers, the capture branch through the group's P3 gate and seven
more, and the two arrive 56.2 ps apart, so the one-inverter path needs its
hold from the tree. The worst port path of each group at FF:

::

    PATH port_controller_inputs:ff: slack 16.2 ps, mc_dfi_address[33] to p1_address[33]_reg/D
    PATH port_phy_outputs:ff: slack 48.9 ps, phy_dfi_cs_n[2]_reg to phy_dfi_cs_n[2]
    PATH port_mc_alert:ff: slack 88.0 ps, u_alert.forward_q[3]_reg to mc_dfi_alert_n[3]
    PATH port_phy_alert:ff: slack 16.3 ps, phy_dfi_alert_n[3] to u_alert.capture_q[3]_reg/D
    PATH port_ahb_inputs:ff: slack 21.1 ps, ahb_haddr[10] to u_ahb.address_q[10]_reg/D
    PATH port_ahb_outputs:ff: slack 22.6 ps, ahb_hresp_reg to ahb_hresp
    PATH port_trace_input:ff: slack 18.8 ps, trc_ready to u_trace.counted_q_reg/D
    PATH port_trace_outputs:ff: slack 85.8 ps, trc_valid_reg to trc_valid

Before and after
----------------

========================================  ========================  ========================
Item                                      Release 1.0 (r14, r15)    Release 1.1 (r15)
========================================  ========================  ========================
Sign-off verdict                          SIGNOFF PASS ddr5_einj    SIGNOFF PASS ddr5_einj-eco1
Setup at SS, hold (worst mode, corner)    +6.727 ps, +4.041 ps      +6.727 ps, +4.041 ps
Power at TT, workload (sign-off)          52.085 mW                 52.087 mW
Static IR drop VDD / VSS                  2.20% / 1.80%             2.20% / 1.80%
Standard cells placed                     68,707                    68,710
Standard-cell area                        10,926.7 um2              10,927.0 um2
Worst SRAM pin off plan, SS / TT / FF     9.2 / 14.9 / 20.2 ps      14.2 / 4.8 / 11.9 ps
Insertion SS, skew SS                     349.7 ps, 40.0 ps         349.7 ps, 40.0 ps
Idle power (own script)                   4.3% (1.550 / 35.96 mW)   4.3% (1.550 / 35.96 mW)
Frozen figures                            n/a                       3 added, 6 nets rerouted
========================================  ========================  ========================
