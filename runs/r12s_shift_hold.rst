r12s: shift-mode hold repair on the r12 database
================================================

r12 failed sign-off only on hold in shift mode, in the tool's words::

    hold/shift/SS: -0.015263 ns (at least 0), trc_ready to trc_valid_reg/D; 52 of 26252 endpoints miss, by 0.313 ns in all
    hold/shift/TT: -0.01749 ns (at least 0), trc_ready to trc_valid_reg/D; 57 of 26252 endpoints miss, by 0.6993 ns in all
    hold/shift/FF: -0.016256 ns (at least 0), trc_ready to trc_valid_reg/D; 59 of 26252 endpoints miss, by 0.7322 ns in all

In shift mode every port counts from the mean ``scan_clk`` arrival over all
registers. The trace and AHB registers sit behind the root delay chains of
their trees and see the clock about 50 ps after that mean, so inputs such as
``trc_ready`` and ``ahb_hwdata`` into them need more hold than functional
mode asks. The same late branch makes the Gray pointer crossings into the
trace side miss (``u_trace.u_write_gray_sync``, -8.9 ps at TT). Of the 57
misses at TT, 49 start at an input port. The flow repaired hold in
functional mode only, and the r10 delay chains cover only the scan inputs and
the resets.

The fix is a shift-mode hold repair in an openroad session of its own with
the shift constraints (``flow/shift_hold.tcl``), at SS, TT and FF with the
flow's 10 ps hold margin, once after the clock tree and again after global
routing. A functional session before it takes setup and hold, and one after
it fails the step if either got worse by more than 1 ps
(``flow/func_check.tcl``). This run took r12's ``4_cts.odb`` through the two
new steps, global routing, detailed routing and the final stage on 4
threads. Synthesis, placement and the tree are r12's.

Two traps came up while the flow's timing was matched to sign-off's. First,
the shift SDC read as it is clocked only 3,454 of the 12,744 registers in the
flow's session. OpenSTA drops the unconditional rising arc of every ICGx
cell once ``scan_en`` at 1 makes a conditional arc beside it true, so the
registers behind clock gates had no clock and the mean came out at 265.6 ps
at TT instead of 255.5 ps. The flow then saw -7.1 ps at ``trc_valid_reg``
against sign-off's -17.5 ps. With ``scan_en`` left free while the SDC is read
and its port disabled, the flow's figures on r12's final database equal
sign-off's at every corner (TT: -17.5 ps, 57 endpoints, -699.3 ps in all).
Second, a fresh session on ``4_cts.odb`` needs the clock wire model of the
tree stage (``set_wire_rc -clock -layer M5``). Without it the platform's
clock wires gave 211 functional hold misses at FF (scan links into the
``u_wrinj`` entries, -22 ps) that the tree stage never had.

The repair after the tree inserted 362 hold buffers (249 endpoints under the
margin, 4.1 um of largest displacement), and the one after global routing a
single buffer (``u_event.u_read_gray_sync.first_q[0]`` at 9.4 ps at FF).
Both functional checks passed: setup -0.89 ps before and after the first
repair (placement wires), 0 before and after the second.

Shift-mode hold, one corner a session, in ps (worst, total, endpoints below
zero). r12 rows are r12's databases, the others this run's. Extracted rows use
the final stage's SPEF.

=================================  ====================  ====================  ====================
Database and wires                 SS                    TT                    FF
=================================  ====================  ====================  ====================
r12 tree, placement                -14.5, -445.0, 53     -17.8, -825.2, 57     -17.6, -841.9, 60
tree after shift repair            +36.1, 0, 0           +17.9, 0, 0           +9.5, 0, 0
r12 global route                   -9.9, -267.0, 52      -14.7, -657.9, 57     -14.9, -695.1, 57
global route                       +36.8, 0, 0           +19.4, 0, 0           +9.4, 0, 0
global route after shift repair    +36.8, 0, 0           +19.4, 0, 0           +10.0, 0, 0
r12 final, extracted               -15.3, -313.0, 52     -17.5, -699.3, 57     -16.3, -732.2, 59
final, extracted                   +34.1, 0, 0           +15.8, 0, 0           +4.3, 0, 0
=================================  ====================  ====================  ====================

From input ports alone, the final database gives +42.8 ps at SS, +24.6 ps at
TT and +13.7 ps at FF, each at ``mc_dfi_address[32]`` into
``p1_address[32]``. ``trc_ready`` and the AHB inputs now lie further from
zero. The worst shift-mode hold at FF (+4.3 ps, ``u_shadow.row_bank[43]``
scan link) is a path that functional mode times alike and holds at the same
figure, because the tree below the root muxes is common to both.

``signoff run --only slack,clocks,electrical`` on this database: every slack
item passes (setup in func at SS +10.6 ps, hold in func at FF +4.3 ps, shift
hold +34.1, +15.8 and +4.3 ps at SS, TT and FF), and slack is marked failed
only because the pending row for shift-mode hold no longer has a miss under
it. That row is removed. Clocks pass 16 of 16 and electrical 13 of 13.

=================================  ===============  ===============
Item                               r12              r12s
=================================  ===============  ===============
Functional setup, SS               +3.6             +10.6
Functional hold, FF                +5.1             +4.3
Shift hold, worst corner           -17.5 (TT)       +4.3 (FF)
Hold buffers, share of cell area   6,233, 4.4%      6,441, 4.5%
Cells, SLVT share                  66,680, 6.7%     66,880, 7.0%
Detailed route violations by       13722, 2453,     20141, 3100,
iteration                          1736, 51, 9, 9,  2088, 62, 1, 1,
                                   0                0
Wire length                        480,503 um       480,910 um
=================================  ===============  ===============

Step times on 4 threads: tree repair 139 s with 85 s and 69 s for its two
functional sessions, global route 582 s, repair after it 143 s with 77 s and
92 s, detailed route 2,849 s at 12.7 GB, final stage 243 s.

Not run on this database: the GDS, the hand-off views, the project's own
scripts other than ``scripts/bad_inputs`` and the cell report (which passes),
and the rest of sign-off. The new
bad-input case of the functional check fails as it should (setup -103.6 ps
against -0.89 ps before).
