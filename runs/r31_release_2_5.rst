Run r31: release 2.5, carried classes and the write store's whole flags
======================================================================

What ran
--------

Three faults of release 2.4 were mended: the class of an entry without a
record was kept for only 64 commands, a carried entry lost its class once
1024 commands had followed it, and a WR whose burst was stored only in part
across a check's close was compared with its half-written slot. The RTL of
commit 3c6b7e9 went into ``make v2`` in a clean clone, with the layout
stages on 12 threads, and the run stopped after the flow's ECO routing,
when its session ended. Runs r29 and r30 were earlier builds
of release 2.5 that were stopped at the clock tree or in routing.

Causes and mends
----------------

The write store pairs replays with the list's expected writes in list
order, so an entry without a record carries its class (WR or not). Release
2.4 kept the class of the last 64 two-UI commands by sequence and of the
last 64 commands dropped beyond a list by drop number. A list as long as
one alert can make (about 650 commands at RETRY_GAP 255) outran both, and
its head entries without a record then ended the pairing. Both are now
1024 deep (``einj_retry_class``, banks of 128 on coarse gates of their
own, one write of each parity per cycle with a shared decode).

A carried range keeps the sequences of its first list, while every
reissue takes new sequence numbers, so the head of a range carried by an
overlap lies a reissue further back with each carry, and no depth counted
by sequence covers every legal retry. A list built from new drops now
takes a copy of the class register in the cycle after its build (P5 is
empty then), and its range reads the copy for as long as the list lives,
carries included. The dropped commands of a tail carry consecutive drop
numbers that span no more than the list, so the 1024-entry ring covers
them.

The write store now keeps, for each slot, whether both halves of one
original burst were written, and bits 8 and 7 of the write number. A range
write counts as stored only when its slot holds both halves of that write,
so a WR whose burst arrived in part or in whole as a replay of an open
check has no stored copy, as the retry section states.

Testbench cases
---------------

"Before" is the RTL named in each row with this run's testbench cases.

=================================================  ========================  ==================================
Case                                               Due                       Before
=================================================  ========================  ==================================
``retry_write_across_close``                       RETRY_NOT_RECORDED 0x3    RETRY_DATA 0x1f0004 (93dc012)
``retry_range_enabled_late`` at 90 commands        RETRY_DATA 0x400b9        RETRY_NOT_RECORDED 0x1 (93dc012)
``retry_long_carried_tail`` at 90 commands         RETRY_DATA 0x400bb        RETRY_NOT_RECORDED 0x3 (93dc012)
``retry_carried_unrecorded``, overlap round        RETRY_OVERLAP 0x1, then   RETRY_OVERLAP 0x1, then
                                                   RETRY_DATA 0x40653        RETRY_NOT_RECORDED 0x1 (885a660)
``retry_carried_unrecorded``, one reissue          RETRY_DATA 0x40437        passes (885a660)
=================================================  ========================  ==================================

The rounds at 20 commands of the second and third cases pass on both RTLs.
On commit 885a660 the failing lines of the retry run include:

.. code-block:: text

   ERROR unexpected trace record 702fe80000000001 (code 14 payload 00000000001)
   ERROR list of 540 without records at its head, carried by an overlap: RETRY_OVERLAP, RETRY_NOT_RECORDED, expected RETRY_OVERLAP, RETRY_DATA

Single changes in scratch copies, each with the full bench of its day (the
first three on the RTL of 1b0aa63, the last on 3c6b7e9): without the whole
flags only the retry run fails, on
``retry_write_across_close`` (RETRY_DATA 0x1f0004); with 64 classes by
sequence ``retry_range_enabled_late`` fails at 90 commands
(RETRY_NOT_RECORDED 0x1); with a ring of 64 ``retry_long_carried_tail``
fails at 90 (RETRY_NOT_RECORDED 0x3); and with the range read from the
live register instead of the list's copy (LIST_COPY 0) the overlap round
of ``retry_carried_unrecorded`` fails (RETRY_NOT_RECORDED 0x1). The first
version of that case, with no WR among the head entries, passed on the
LIST_COPY 0 change, because the live register's stale entries there held
MRWs as the list did; the case now puts a WR at entry 21.

On the RTL of commit 3c6b7e9 with the final testbench, all ten bench runs
pass, the gating check passes (ports equal to the open-gate build in
every test, GATING PASS) and the four-state run passes (FOUR-STATE PASS).
The reference model predicts every outcome above.

Synthesis and floorplan
-----------------------

===============================  ========  =======  ==========  ==================
Synthesis                        Cells     Flops    Area (um2)  Core utilization
===============================  ========  =======  ==========  ==================
Release 2.3                      65,270    13,459   9,237.6     57.9%
Release 2.4                      67,816    13,726   9,535.2     59.1%
1024 classes, first version      89,312    n/a      11,991.7    68.9%
Shared decode, root-gated banks  85,941    16,034   11,644.6    67.6%
With the list's class copy       89,379    17,075   12,160.1    69.8%
===============================  ========  =======  ==========  ==================

The 1024-entry register, the 1024-entry ring and the list's copy hold
about 3,100 flops that release 2.4 did not have. The outline is the one
that release 1.0's netlist sized at 54% and that every release keeps for
the chip, so the floorplan check reports the starting utilization as
UNMET. Global placement reported a minimum feasible density of 0.78 and a
final weighted congestion of 1.1445, and detailed placement 70.9% with
WNS -7.2 ps before the tree.

Clock tree
----------

The class banks first hung on leaf gates below the retry unit's branch
gate. In run r29 (build of 1b0aa63) they came 20 to 25 ps after the rest of
the tree, 155 of the latest 1% of registers lay in the class register, and
the pad target (the 99.5th percentile before padding) was 353.8 ps, so the
run was stopped at the tree. With every bank on a coarse gate of its own
on the unit's clock (9bc959d, run r29b), the pad target fell to 347.1 ps,
and the nominal registers reached 354.0 ps at SS after the hold stage, so
that run was stopped in routing. The latest
1% were then the store lanes' registers, whose gates averaged under the
late-gate tolerance. The tree stage now moves, in a second pass on
latencies measured after the first moves, every gate whose latest register
lies more than 15 ps past the body target. Run r30 had that rule in a
single pass, measured before the moves, and moved nothing.

In run r31 the body target was 316.4 ps, 22 late gates moved to earlier
taps (the retry slot gate 48.5 ps late), and the pad target fell to
331.8 ps. The tree stage ended with the nominal registers at 319.4 ps mean
and 338.9 ps max at SS (skew 46.4 ps) on placement wires:

.. code-block:: text

   group    corner  sinks     mean      min      max     skew   offset
   nominal  ss      16537    319.4    292.5    338.9     46.4      0.0
   nominal  ff      16537    208.9    187.4    223.7     36.4      0.0
   decode   ss        305    256.8    253.6    260.1      6.4    -62.6
   sram     ss          7    253.7    237.9    265.5     27.6    -65.7

Layout
------

Global routing ended without overflow (M3 at 58.8% of its resource, the
highest), and its repair left setup and hold at 0.00 ps on placement-based
parasitics. Detailed routing went from 38,723 violations after its first
iteration to 0 after the eighth (71.8 minutes, 673 mm of wire before the
SRAM leads). On the extracted routed database the ECO stage found setup at
-45.6 ps (TNS -274.8 ps) and repaired it to 0.00 ps before its new nets
were extracted; the routing of its changes then ended with 0 violations.

=================================  ===========
Stage of ``make v2`` (minutes)     Took
=================================  ===========
Synthesis, floorplan, grid         5.9
Global and detailed placement      35.3
Tree, restitch, hold               43.7
Shift-mode hold after the tree     13.1
Global routing and its repairs     33.3
Detailed routing                   71.8
SRAM leads and their routing       36.0
ECO                                7.1
=================================  ===========

The session ended after the ECO routing, before the flow's final stage,
and stopped the run. The build folder did not survive it. Run r32 builds
the same layout inputs again in a clean clone of commit 06d3d9c (whose
changes since 3c6b7e9 are in the testbench and the documents only).

Not run or open
---------------

The flow's final stage and GDS, the SRAM trim, the views, the own clock
report and every other own script, and the sign-off run were not run, so
requirement 6 and every figure after the ECO stage are unknown from this
run.
