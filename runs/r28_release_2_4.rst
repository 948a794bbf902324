Run r28: release 2.4, the class of entries without a record
============================================================

What ran
--------

The fault of the release 2.4 issue was mended in the retry tracker and its
write store (commits 1a1a9a8 and 2f41004), with a new testbench case. The
repaired RTL was then built into release 2.4 by ``make v2`` in a clean
clone of commit 2f41004, with the layout stages on 12 threads.

Cause and repair
----------------

The write store pairs replayed bursts with the check's expected writes in
list order, and the tracker stepped its range and tail write cursors with
every matched WR. An entry without a record takes any two-UI command, so a
WR that took another command's entry was compared with the copy of the
next write, and a WR entry taken by another command handed its copy on to
the next WR. A WR past the tail's writes was counted as waited for while
no replay result counted for it, so the close and the timeout's close
waited for ever.

The tracker now keeps whether each of the last 64 two-UI commands was a WR
(a register written at P5, read by sequence), and the same for the last 64
commands dropped after a list was complete (a ring numbered in drop order,
written a cycle late on a clock gate of its own). The reader puts the class
into an entry without a record. When such an entry is taken by a command
of the other class, or its class is no longer kept, the pairing ends: data
results and replay arrivals from the count of WRs matched before it on are
ignored, and no later WR is waited for, so the check ends as
RETRY_NOT_RECORDED at best. The range and tail cursors step with the
entries that stand for a WR, so a carry after such a match hands on the
right writes. A timeout closes RETRY_WRONG whatever replays are still
awaited. The reference model stops comparing at the first class mismatch
in the same way.

The first version kept 256 classes by sequence and wrote the ring on the
branch clock. Its synthesis gave 70,166 cells, 13,908 flops and
9,793.5 um2, a floorplan utilization of 60.1%, and a ``make v2`` of it was
stopped in the power grid stage. With 64 classes and the gated ring,
synthesis gives 67,816 cells, 13,726 flops and 9,535.2 um2 (release 2.3:
65,270 cells, 13,459 flops, 9,237.6 um2) and the floorplan 59.1%.

Testbench case
--------------

``retry_unrecorded_class`` runs ten rounds, each after a reset of the DFI
domain. List B holds MRW 3, WR 4 and MRW 5, all dropped after list A was
complete, and every replay has bit 16 of beat 5 (device 2) changed. "Before"
is the final testbench on release 2.3's RTL (commit 0bb3ecc), built as the
sign-off bench builds it.

=========================================  ===========  =======================  ==================================
Retry of list B                            WL (phases)  Due                      Release 2.3's RTL
=========================================  ===========  =======================  ==================================
WR, MRW, MRW                               120          RETRY_NOT_RECORDED 0x3   RETRY_DATA 0x40006
WR, MRW, MRW                               16           RETRY_NOT_RECORDED 0x3   passes
WR, WR, MRW                                16           RETRY_NOT_RECORDED 0x3   no close
WR, WR, MRW                                120          RETRY_NOT_RECORDED 0x3   RETRY_DATA 0x40006
MRW, WR, MRW (the exact retry)             120          RETRY_DATA 0x40007       passes
MRW, WR, MRW (the exact retry)             16           RETRY_NOT_RECORDED 0x3   passes
WR, dropped MRW; then C retried WR, MRW    120          RETRY_DATA 0x40008       no close of C
WR, dropped MRW; then C retried WR, MRW    16           RETRY_NOT_RECORDED 0x4   no close of C
MRW, WR beside MRW, MRW (list 3, 4, 4', 6) 120 and 16   RETRY_DATA 0x40008,      passes
                                                        RETRY_NOT_RECORDED 0x3
=========================================  ===========  =======================  ==================================

The sequences are counted from ACT 0 of each round. The failing lines on
release 2.3's RTL include:

.. code-block:: text

   ERROR tail without records retried as WR, MRW, MRW at WL 120: RETRY_OVERLAP, RETRY_DATA, expected RETRY_OVERLAP, RETRY_NOT_RECORDED
   ERROR tail without records retried as WR, WR, MRW at WL 16: RETRY_OVERLAP, expected RETRY_OVERLAP, RETRY_NOT_RECORDED
   ERROR tail without records retried as WR, dropped MRW, then WR, MRW at WL 120: RETRY_OVERLAP, RETRY_OVERLAP, expected RETRY_OVERLAP, RETRY_OVERLAP, RETRY_DATA
   ERROR AHB read 0x01c: 00000008, expected 00000000

With the class check but the old cursors (a scratch copy of commit 1a1a9a8
with the cursors stepping on matched WRs), the two carry rounds fail: at
WL 120 check C does not close, and at WL 16 the block gives RETRY_OVERLAP
three times and then RETRY_DATA ``0x1f0048`` (all five devices) where
RETRY_NOT_RECORDED is due. The last two
rounds drive the case where the WR in slot A is still paired and the MRW in
slot B ends the pairing; they pass on both RTLs. On this release's RTL all
ten bench runs pass. As a scratch probe outside the testbench, the retry
run with seeds 2 to 13 passed on this RTL and gave 26 errors for each seed
on release 2.3's. The issue's own sweep of random retry traffic is not in
the tree and was not run.

Build and sign-off
------------------

``make v2`` in the clean clone of 2f41004 took 209.7 minutes, with CI and
bench runs beside it for the first hour. The views it wrote were committed
(commit b1133b1) and pulled into the same clone, where one
``SIGNOFF_JOBS=8 make signoff`` then found every build target up to date
and ran the sign-off, the own scripts and the post steps on that build
(103.1 minutes). This is not a ``make signoff`` from an empty build
folder; none was run for release 2.4.

.. code-block:: text

    47.6 min  release 2.4: SIGNOFF PASS ddr5_einj-v2.4: 31 passed; not applicable: antenna, levels, record
    96.8 min  release 2.4: own scripts failed, see build/release_signoff/own_scripts.log
   103.1 min  end
   RELEASE SIGNOFF FAIL

The own clock report failed one item:

.. code-block:: text

   FAIL insertion:ss: max 351.0 ps, mean 326.1 ps, min 289.8 ps over 13188 flops, limit 350 ps
   PASS skew:ss: 61.2 ps, limit 80 ps

The tree stage's pad target rose to 342.8 ps at SS (release 2.3: 332.2 ps
in run r24), and the slot gate of the retry tracker, whose branch now also
clocks the 64-entry class register, was 76.9 ps late against the body
target. The cause of the 1.0 ps past the specification was not traced
further, and no fix was tried in this session.

==================================  ==============  ==============
Figure (sign-off unless named)      Release 2.3     Release 2.4
==================================  ==============  ==============
Setup at SS                         +12.0 ps        +2.3 ps
Hold                                +4.1 ps         +5.0 ps
Power at full load                  84.84 mW        85.10 mW
Standard cells                      32.34 mW        32.60 mW
Synthesized cells                   65,270          67,816
Wire                                544,169 um      560,450 um
dfi_clk insertion, own report, SS   345.2 ps        351.0 ps (FAIL)
Hold buffers, own report            1.95%           2.12%
==================================  ==============  ==============

Not run or open
---------------

- The own clock report fails: 351.0 ps at SS against the specification's
  350 ps. Release 2.4 is therefore not closed, although its sign-off run
  passed.
- The post steps (port comparison, drop split, power by part) ran; their
  results were not read before landing.
- No ``make signoff`` from an empty build folder was run for release 2.4.
- CI (``.ci/run``, empty HOME) passed on commit 2f41004 in 28.9 minutes
  (coverage 99.62% of lines, 97.52% of branches, 28 of 30 mutants, 16 of
  20 in control logic, the same survivors as release 2.3). The later
  commits change the bench and the documents only; on 8d92af2 the bench
  and coverage passed (99.72% of lines, 97.76% of branches). CI was not
  run again on the landing commit.
