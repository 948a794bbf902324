r10 and r11: the r06 fixes through GDS, and the tap rules
=========================================================

r10 took the placement of commit e1d2d39 (with port buffers and setup repair
in placement) through the r08 tree, the root delay chains, the trimmed
offset branches, slew repair at global route and the narrower M8 straps to a
GDS, and ``signoff run`` judged it (full, -j 6, 26 minutes). Its netlist
predates the RTL fixes of commit aa79016, so its gate-level and RTL
comparisons are not the block's.

======================  ============================  ============================
Item                    r06                           r10
======================  ============================  ============================
Placed cells            56,873                        57,733 (port buffers)
Insertion at SS         369.5 mean, 403.4 max         303.4 mean, 329.4 max
Skew at SS / FF         80.7 / 44.1                   58.3 / 46.1
SRAM offset SS / FF     -61.0 / -38.1                 -69.2 / -48.3
Decode offset SS / FF   -52.6 / -29.4                 -75.6 / -51.7
Hold buffers            4.3% of cell area             4.2%
Setup, extracted, SS    0 (flow)                      -10.3 ps (flow and signoff)
drc                     109 of M6.W.2                 clean
electrical              12 slew pins at SS, 34 ports  16 scan outputs unbuffered
slack, shift hold       -163 ps, 163 endpoints        -80 ps at SS, 12 endpoints
======================  ============================  ============================

Figures are the flow's clock report on the extracted final database, in ps.
The plan asks for -70 / -40 ps (SRAM) and -60 / -35 ps (decode), within 20 ps.

What r10 left: setup at SS missed by 10.3 ps on ``next_offset[2]`` to
``p3_store_data[153]`` (16 endpoints), where global route had estimated
-0.7 ps; the fix is a 15 ps setup margin in the global-route repair. Shift
hold failed only from input ports timed against scan_clk (the resets into
their synchronizers, the scan inputs into the first flop of each chain,
-80 ps at SS, -53 ps at FF); the fix is a chain of six BUFx2 behind each of
those pins. ``buffer_ports`` skipped the scan outputs, which are constant in
functional mode; the fix releases the test ports' case analysis around it.

r11 was the first full run of the fixed RTL. Its tree came out at 358 ps
mean and 394 ps maximum at SS, 44 ps over r10, because a trim had hung an
SRAM branch on the ``dfi_clock`` root net with 124 um of wire and the decode
gate on ``dfi_clock_regs``, which slowed every flop below them. The run was
stopped. The hang now takes taps within 60 um only and never a root net, and
the decode trim keeps its own model target. The tree rebuilt on r10's
placement with these rules gave 311.5 ps mean, 334.5 ps maximum, SRAM
-57.2 / -39.9 ps and decode -73.8 / -50.7 ps.

Placement of the final RTL then stopped twice with 117 unconstrained
endpoints (``alert_count_add[23]``, ``u_fifo.u_macro/wdata_in[30]`` and
others) when port buffers, the input chains and repair ran in the session
that had stitched the scan chains. Every one of those steps, replayed from
the saved ``3_1_global.odb`` in a fresh session, left none. The cause inside
the tool was not found; placement now runs in two sessions.
