r06: first full pass of the complete netlist, and the first whole sign-off run
==============================================================================

The complete netlist of r04 (commit a314315 with the cursor functions made
automatic, equivalent RTL) went from synthesis to GDS with the back-end
scripts of r05, and ``signoff run`` then ran every check on it. This run
decided most of the back-end work that followed in r07 to r10.

=====================  ===========================================  =========
Stage                  Figures                                      Time
=====================  ===========================================  =========
Placed                 56,873 cells, 55.0%; WNS -71.4 ps, after     10 min
                       setup repair 0
Clock tree             LVT BUFx4/8/12; insertion 377.2 ps mean,     6 min
                       412.2 max at SS, skew 82.8 ps; WNS -1.4 ps,
                       hold 0
Global route           overflow 0; WNS -40.5 ps before repair,      4.5 min
                       -1.0 after; hold 0
Detailed route         violations by iteration 13296, 2566, 1867,   24 min,
                       76, 1, 1, 0                                  13 GB
Final, extracted       WNS 0, hold 0 (flow's own figures); 5,949     3 min
                       hold buffers, 433.7 um2 (4.3% of cell area)
=====================  ===========================================  =========

The clock tree missed its limits. The expanded clock path of the latest flop
(u_alert.slot_sequence[79], 441 ps at SS with CRPR) shows why::

    dfi_clk (in)                                 38.0
    u_dfi_clock_mux.u_cell/Y (AO22x2_L)          34.7
    clkbuf_0_dfi_clock/Y (BUFx12_L)              28.9
    delaybuf_25_dfi_clk/Y (BUFx12_L)             26.9
    ...                                      (3 delay buffers in all)
    clkbuf_leaf_27_dfi_clock/Y (BUFx8_L)         40.9
    u_alert.slots[6].u_field_gate.u_cell/GCLK    20.3
    clkbuf_0_u_alert.slots[6].field_clock/Y      22.4
    clkbuf_1_0__f_u_alert.slots[6].field_clock/Y 25.4

Ten stages of 20 to 40 ps each, three of them delay buffers that balance the
gated branches against the register tree. The fix was faster stages (the
BUFx*f kind, then SLVT) and larger leaf clusters (r07, r08).

``signoff run`` (full, -j 8, 16 minutes) found, beside rows in the pending
list that no longer failed:

- slack: hold in shift mode at SS, TT and FF, -163 ps at SS from
  ``read_gray[1]`` (trc_clk tree) to ``u_event.u_read_gray_sync.first_q[1]``
  (dfi_clk tree), 62 endpoints; output hold in shift at ``ahb_hrdata``, 101
  endpoints. In shift mode scan_clk drives all three trees, and the hclk and
  trc_clk trees had about 150 ps of insertion against 350. Fix in r09:
  delay chains behind those two root muxes bring them to the dfi_clk mean.
- electrical: 12 pins over the 320 ps slew limit at SS (36 at FF), none
  repaired after placement; 34 ports reach logic with no buffer. Fix in r09:
  ``buffer_ports`` in placement and ``repair_design`` with a 15% margin at
  global route.
- drc: 109 of M6.W.2 (M6 at most 0.64 um wide). The M5-to-M8 via stacks
  leave an M6 pad as tall as the 1.2 um M8 strap is wide. Fix in r10: M8
  straps of 0.544 um.
- structure: ``ahb_htrans[0]`` is unread. It is listed under ``[[allow]]``
  with its reason.
- gatesim: the ahb run fails on the final netlist from the third random start
  (an unexpected trace record at 56 ns, with dfi_clk not yet started), and the
  power check's workload run fails on the final netlist at 56 ns (an AHB
  ERROR without its first cycle), so power and ir could not run.
- rtl: 3,312 of 12,869 registers do not match or differ from the RTL. The
  netlist predates the retry fix of commit e1d2d39, so the retry registers
  were expected to differ. The 87 differing registers include ``ahb_hrdata``,
  which that fix does not touch; they were not explained in this run.

Passed: lock, size, design, bench, mutants, constrained, exceptions, sdc,
goals, and the items of coverage, equiv, crossings, placement, macros, grid,
routing, antenna, corners, parasitics, clocks and faults (each of these only
failed on its stale pending row).
