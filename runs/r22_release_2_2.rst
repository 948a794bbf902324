Run r22: release 2.2, six repairs and the idle power script
============================================================

What ran
--------

Six faults left or caused by the release 2.1 repairs were mended, each with
a testbench case that fails on the RTL of release 2.1 and passes on the
repaired RTL (commits 939faf3, f44df7c, 96ce823, 525e778, merged up to
0bafb99). ``scripts/idle_power`` was mended (84a7e13). The repaired RTL was
then built into release 2.2 by ``make v2`` from a clean clone of 0bafb99
with an empty build folder, with the layout stages on 12 threads.

Repairs and their cases
-----------------------

"Before" is the new testbench on the RTL of release 2.1, "after" the same
testbench on the repaired RTL, both built with Verilator as the sign-off
bench builds them. Every one of the ten bench runs ends BENCH PASS on the
merged RTL (0bafb99), about 22 s together.

==============================================  ==================================================================
Case (test group)                               Before
==============================================  ==================================================================
``cut_in_second_burst`` (alerts)                in all three runs the WREN record with bit 8 is missing; with
                                                CRC_EN the third burst gets a CRC record with all ten nibbles
                                                failing (``0x3ff0091``) and a window; with the data entry its
                                                beat 0 leaves unchanged ("phy_dfi_wrdata a55bd8a365, expected
                                                a55bd8a39a")
``retry_one_ui_drop`` (retry)                   RETRY_PASS of 0 commands after a dropped REF, PREpb and PREab,
                                                where RETRY_NOT_RECORDED 2, 4 and 6 are expected
``hresetn_after_last_access`` (ahb)             after hresetn with dfi_clk stopped, ACTION reads ``0x80000001``
                                                where ``0x00000001`` is expected and the next MRW leaves with
                                                its parity inverted; with COUNT_CLEAR last, the counts are
                                                cleared a second time ("AHB read 0x050: 00000002, expected
                                                00000001")
``retry_tail_carried_again`` (retry)            RETRY_WRONG ``0x2a7d0007`` where sequence ``0xa`` is expected
``retry_data_before_wrong`` (retry)             RETRY_WRONG naming the ACT (sequences 3, ``0xc``, ``0x15``,
                                                ``0x1e``) at WRLAT 16 and 60, where RETRY_DATA is expected
``retry_data_at_overlap`` (retry)               RETRY_OVERLAP for the beat-3 difference at WRLAT 49 to 52, where
                                                RETRY_DATA is expected
==============================================  ==================================================================

The mends:

- ``einj_wrinj`` keeps a third framed write (head, next and after) in front
  of its queue, and ``einj_burst`` gives each phase to the newest of the
  three that covers it, with the overlap flag, mask hits and tags following
  the owner. Only one WR is queued a cycle, so a cycle holds at most three
  bursts. The queue behind them holds 15 entries, so the block still takes
  18 writes.
- ``einj_retry`` registers whether the dropped range is empty, and an empty
  range counts as nothing predicted. A carried tail keeps a second run of
  sequences for the commands dropped after the old list was complete.
- ``einj_ahb`` keeps the request flag through ``hresetn`` and clears it only
  while the DFI domain is in reset too, so that a stopped DFI side never
  sees a request that was already answered.
- ``einj_retry_store`` reports a differing first half as soon as it is
  compared, and the second half still reports the devices of both halves.
  ``einj_retry`` holds a first-half failure until the second half's result,
  lets a found failure decide an overlap's close, and holds a wrong command
  while a data result is on its way.

The reference model now takes only a legal command, or one that the RCD
drops, for an entry without a record, compares each replayed half on its
own, and compares a replay only in the check that matched its WR.

Layout
------

Synthesis of the repaired RTL gave 59,840 cells and 13,085 flops (58,842 and
12,965 in release 2.1), most of the difference in the third framed write of
the write queue and burst framing. Placement gave 60,205 cells, setup -5.89 ps
on placement wires. The first tree (``4_1_tree``) set the pad target at
334.0 ps at SS, the 99.5th percentile of the registers (324.5 ps in release
2.1), and ended with the latest register without an offset at 354.2 ps: a
single BUFx16f pad behind a far leaf of the retry tracker's branch added
35 ps where its step is 17 ps and put store lane 0's 64 stored-data registers
past 350 ps, and the offset groups, which hang on the trunk after the padding,
took the P4 pipe registers 12 ps past the target. ``flow/cts.tcl`` now takes
out the first pad of any chain whose registers end more than 3 ps past the
target after the offset groups, the lowest first; the stage was run again
by make from the same ``4_0_tree.odb``.

====================================  ==================  ==================
At SS, placement wires, after         First tree          Pads taken out
the tree stage                                            (built)
====================================  ==================  ==================
Pads taken out                        0                   15
Nominal mean / latest (ps)            321.0 / 354.2       319.4 / 340.7
Skew (ps)                             61.7                48.3
Decode / SRAM mean from nominal (ps)  -74.3 / -69.1       -72.7 / -67.5
====================================  ==================  ==================

The latest registers after the change are store lanes 3 and 4 (340.7 ps),
whose gates the late-gate step had already moved to earlier taps.

Routing and the trim stage ran as in release 2.1. After routing the latest
register without an offset was at 345.2 ps at SS on extracted wires, and
at 345.7 ps on the flow's final database. The final stage stopped on
release 1.0's threshold swap, which names a cell of release 1.0's netlist
(``_96179_``, absent in release 2.2's; in release 2.1's it was an XNOR2,
which the swap to OR3x1 left as it was without a message). ``flow/finish.tcl`` now applies
that swap only to release 1.0's build and stops on a refused swap.

The first sign-off run (``make signoff`` on this build, commit b6664d5)
failed its electrical check: 17 pins on one net of 91 AND3 loads behind a
BUFx10 (``place4200``) had 334.7 ps of slew at FF against the FF library's
320 ps (317.8 ps at SS); every other check that had ended passed (lock,
rebuilt, placement, size, grid, structure, design, frozen, LVS, crossings,
parasitics, corners, slack, macros, equivalence). The run and the own
scripts beside it were stopped. The trim stage (``eco/edit.tcl``) now gives
a buffer whose net brings a pin within 10% of the limit the strongest
buffer of its flavour, and the trim stage and the views were built again.

The second run of the trim stage made that one buffer stronger (``place4200``
BUFx10 to BUFx16f) and changed nothing else than the first: 12 cells added
(the SRAM trim, the decode enable gate and two clock leaf twins), 1 resized,
29 nets routed again. The latest register without an offset stayed at
345.7 ps at SS.

Sign-off
--------

``make signoff`` (``scripts/release_signoff`` with ``SIGNOFF_JOBS=8``) on
the built release at commit f06d473, which holds the views of this build:
SIGNOFF PASS ddr5_einj-v2.2: 31 passed; not applicable: antenna, levels, record

===========================================  =====================  =====================
Figure                                       Release 2.1 (run r21)  Release 2.2 (run r22)
===========================================  =====================  =====================
Setup / hold (ps)                            +14.3 / +5.0           +1.8 / +5.8
Full load / standard cells (mW)              82.72 / 30.22          83.58 / 31.08
Idle, standard cells                         not measured (4.0%     3.9%
                                             after the mend)
Drop VDD / VSS                               1.86% / 1.49%          1.86% / not split
Insertion at SS / TT / FF (ps)               338.5 / 262.9 / 224.6  345.7 / 270.8 / 235.3
Skew at SS / TT / FF (ps)                    67.8 / 55.9 / 51.9     58.0 / 50.9 / 51.3
Decode / SRAM worst member off plan (ps)     7.2 / 12.2             16.5 / 14.1
Hold buffers / SLVT                          2.15% / 7.9%           2.23% / 7.6%
Coverage lines / branches                    99.78% / 98.07%        99.73% / 97.60%
Mutants caught, all / control                29/30, 16/20           28/30, 16/20
Cells synthesized / final                    58,842 / 64,922        59,840 / 66,027
===========================================  =====================  =====================

A new mutant survivor (bit 7 of the write queue's third offset register,
``u_wrinj.after_offset_q``, stuck at 1) was not answered by a new test in
this run; it is listed in the README.

Own scripts
-----------

The own scripts ran beside the sign-off run, three at a time (``make
own-scripts``). By the time the results were taken these had ended and
passed: floorplan check, cell and clock reports (every item at SS, TT and
FF), path report, port arcs, view check, abstract check, LEF comparison with
release 2.1 (987 pins, the moved-pin input caught), four-state RTL and
netlist (the lost reset caught), gating check (the late enables caught),
scan shift of the 16 chains, and the idle power ratio (3.9%, 1.190 against
30.462 mW). The port comparison with sign-off passed (its shifted input
caught). Still running, and so not counted, were the bad inputs of every
layout check (``scripts/bad_inputs``), the idle power's doctored input, the
drop split (so the VSS drop is not given) and the power by part.
