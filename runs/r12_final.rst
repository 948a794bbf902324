r12: the frozen RTL to GDS, and the whole sign-off run
=====================================================

Commit 5939230 (RTL of aa79016) from synthesis to GDS and hand-off views,
then ``signoff run -j 8 --record`` and the project's own scripts. This is
the database that the README's figures come from. Stage times are on 8
threads for the layout stages, with other runs beside it.

=====================  ===========================================  =========
Stage                  Figures                                      Time
=====================  ===========================================  =========
Synthesis              57,197 cells, 12,744 flops, 8,260.4 um2,     1.4 min
                       SLVT 9.3%
Floorplan, grid        die 136.89 x 205.20 um, 54.0%                1.4 min
Global placement       scan stitched into 16 chains (99 to 895      
                       flops)
Placement              58,159 cells, 55.4%; WNS -4.0 ps after       2.8 min
                       setup repair
Clock tree             302.8 ps mean, 333.3 max, skew 70.5 at SS;   8.3 min
                       hclk and trc_clk chains of 13 and 12
                       buffers; WNS -0.9 ps, hold 0
Global route           overflow 0; WNS -43.1 ps before repair, 0    9.5 min
                       after (15 ps margin); hold 0
Detailed route         violations by iteration 13722, 2453, 1736,   24 min,
                       51, 9, 9, 0; 480,503 um of wire              13.6 GB
Final, extracted       WNS 0 and hold 0 at SS and FF (flow); 6,233  4 min
                       hold buffers, 454.4 um2, 4.4% of cell area
Views                  LEF, netlist, SPEF, SDC by mode, Liberty     3.3 min
                       at SS and FF, one corner a session
=====================  ===========================================  =========

Clock groups on the extracted database (``scripts/clock_report.tcl``, one
corner a session)::

    corner  insertion max / mean  skew   SRAM offset (range)       decode offset
    ss      322.6 / 291.0         74.6   -68.0 (-88.3 to -45.5)    -61.8
    tt      245.3 / 221.4         57.5   -54.1 (-70.8 to -35.4)    -50.0
    ff      206.0 / 186.0         49.5   -47.9 (-63.0 to -30.8)    -44.2
    clock pin slew at TT: 43.7 ps worst, limit 60

``signoff run`` (16 minutes): 28 checks pass, slack fails, faults errored,
antenna, frozen and levels do not apply, and record wrote
``runs/signoff.csv``. Passed among them: gatesim (every run on the
synthesized and the final netlist from three random starts and all ones),
equiv, rtl (by proof, 13,069 of 13,074 registers, the rest over 64 random
runs), crossings, drc (258 rules, clean), lvs, routing, electrical, clocks
(port skew at dfi_clk 36.8 ps against 55.6), power (66.28 mW on the workload
at TT), ir (2.64% on VDD, 2.16% on VSS, limit 3%), coverage (99.77% of lines,
98.17% of branches), mutants (30 of 30, control 19 of 20) and rebuilt.

Slack, the one check that fails, in the tool's words::

    setup/func/SS  pass  0.003641 ns, next_offset[2]_reg/QN to u_burst.u_store_gate.u_cell/ENA
    hold/func/FF   pass  0.005118 ns, u_retry.u_store.g_lane[4].u_lane.stored_q[25]_reg/QN to u_wrinj.fifo_entries[1100]_reg/SI
    hold/shift/SS  fail -0.015263 ns, trc_ready to trc_valid_reg/D; 52 of 26252 endpoints miss
    hold/shift/TT  fail -0.01749 ns, trc_ready to trc_valid_reg/D; 57 of 26252 endpoints miss
    hold/shift/FF  fail -0.016256 ns, trc_ready to trc_valid_reg/D; 59 of 26252 endpoints miss

Every miss starts at an input port (``trc_ready``, ``ahb_hwdata`` and
others) that shift mode times against scan_clk from the mean arrival. The
r10 fix put delay chains behind the scan inputs and the resets only, and the
flow's hold repair times functional mode alone. The next step is a
shift-mode hold repair of the inputs, as an ECO on this database or in the
global-route stage.

The faults check stopped on its clean copy (``scripts/scan_shift_sim``
found no ``3_place.odb``), because the copy leaves out built files over
1 MB that no check reads. The fault entry now names them under ``needs``;
its rerun (``signoff run --only faults`` on this database) passes 2 of 2:
the broken scan link and the lost reset are each caught.

Own scripts on this database: cell report (hold buffers 4.36%, SLVT 6.7% of
66,680 cells, utilization 48.6% of the free core), clock report (fails only
the per-pin plan check of the SRAM group), four-state runs on the RTL and on
``6_final.v`` (no unknown control output), scan shift through all 16 chains
of the routed netlist (SCAN PASS), and the idle power ratio (30.3% against
15%, failed). The bad-input runs of the floorplan, cell and clock reports
fail as they should.

.. image:: r12_final.png
