Run r24: release 2.3, the carried tail's writes and runs and RETRY_DATA at an overlap
=====================================================================================

What ran
--------

The three faults of the release 2.3 issue were mended in the retry tracker
and its write store, each with testbench cases that fail on release 2.2's
RTL (merged by commit ac15d84). The repaired RTL was then built into
release 2.3 by ``make v2`` in a clean clone, with the layout stages on 12
threads, which stopped in the SRAM trim stage (below).

Repairs and their cases
-----------------------

"Before" is the final testbench on release 2.2's RTL (commit eae1169), built
with Verilator as the sign-off bench builds them. Every one of the ten bench
runs ends BENCH PASS on the repaired RTL.

==============================================  ==================================================================
Case (all in the retry test)                    Before (release 2.2's RTL)
==============================================  ==================================================================
``retry_tail_write``                            at WL 120 the equal replay closes RETRY_NOT_RECORDED before its
                                                burst arrives, and the changed one gives RETRY_NOT_RECORDED where
                                                RETRY_DATA ``0x40004`` is due (device 2)
``retry_tail_write_again``                      the stored tail WR carried into a third check: RETRY_NOT_RECORDED
                                                ``0x9`` where RETRY_DATA is due
``retry_tail_unstored_write``                   a tail WR without a stored copy ahead of one with: RETRY_NOT_RECORDED
                                                ``0xa`` where RETRY_DATA naming the second replay is due
``retry_tail_runs``                             three runs (the issue's input): RETRY_WRONG ``0x27d0007`` where
                                                sequence ``0xa`` is due; five runs: sequences 9, ``0xa`` and
                                                ``0x20`` where ``0x10``, 0 and 0 are due
``retry_tail_runs``, ``retry_tail_write_runs``  the later variants with WRs in the tail: RETRY_NOT_RECORDED ``0x5``
                                                off the model's cycle and RETRY_DATA ``0x40027`` missing (the log
                                                stops printing after that)
``retry_data_at_overlap``                       two devices changed: RETRY_DATA ``0x202bb`` to ``0x202dc`` (device 1
                                                only) at WRLAT 49 to 52, where ``0xa02bb`` to ``0xa02dc`` are due
==============================================  ==================================================================

Together the new cases give 40 errors on release 2.2's RTL, every one in a
new case or in a count read after one; every case that existed before still
passes there.


Timing of the first mend
------------------------

The first mend (commit a99f562) kept the tail's writes as list positions and
turned a position into a write number through the section bounds, four
adders in series on the store's read path. A trial placement of it
(release 2.2's flow through global placement, timing on placement wires at
SS) left these endpoints short of the dfi_clk period:

==============================================  ===========
Endpoint                                        Slack (ps)
==============================================  ===========
``u_retry.u_store.read_entry_q`` (read pointer)   -372.3
``u_retry.u_store.write_run_end`` (list build)    -354.1
``u_retry.sram_open_q``                           -339.6
``u_retry.waited_writes_q``                       -302.2
==============================================  ===========

On release 2.2's own global placement the worst retry endpoint was the FIFO
head at -124.7 ps, which the later repairs closed. The mend was rebuilt
around cursors (commits 67ee70c and 2f66f27): the tail's writes are runs of
write numbers with the first stored number of each, the compare keeps the
next unmatched tail write, the store's read and arrival pointers each step a
tail cursor, the section bounds and the range's offsets are registered a
cycle after the start, and the tail runs carry flags for a run with one
entry or more. On the synthesized netlists without wires (STA at SS, ideal
clocks), the worst retry endpoints then compare with release 2.2's as
below.

==============================================  ==============  ==============
Endpoint (synthesized, no wires, SS)            Release 2.2     Release 2.3
==============================================  ==============  ==============
``u_retry.u_store.read_entry_q``                -65.2           +11.1
``u_retry.u_store.read_tail_run_q``             (none)          -12.0
``u_retry.head``, ``u_retry.second``            -9.3, -8.4      +11.4, +9.7
``u_retry.read_cursor``                         +9.7            -2.2
==============================================  ==============  ==============

A helper's bench case then showed the close waiting for the replays of tail
writes without a stored copy when they follow the last compared replay back
to back (the store skipped them only while its compare stages were empty).
Commit 2eab36a marks each matched write as waited for in the compare, from
the tail write cursor, and starts a replay's CRC settle only for a waited
replay; the store's skip is gone.

Synthesis of the final RTL: 65,731 cells, 13,552 flops, 9,314.4 um2 (release
2.2: 59,840 cells, 13,085 flops, 8,595.7 um2).


Tree stages
-----------

A ``make v2`` of commit 2f66f27 was stopped by hand in the tree stage when
the close fault above was found. The ``make v2`` of 2eab36a (a clean clone)
stopped in the hold stage: ``[ERROR DPL-0033] detailed placement checks failed``,
with five FIRM root gates (``sram_gate_copy_0``, ``u_event.u_pointer_gate``
and three pipe gates) on tap cells, where the tree stage's grid around the
hub had put them. Its tree had also left the latest register without an
offset at 349.4 ps at SS against a pad target of 332.9 ps: the event holders
8 and 11, behind the event FIFO write clock's tap, which the FIFO's clock pin
joined after the overshooting pads had been taken out.

Commit 79e287f moves a FIRM root gate right past any fixed cell of its row,
and looks for overshooting pads once more after the FIFO's pins are hung
(``branch_delay_729`` taken out, registers below it at 349.4 ps). From the
same placement the tree stage then gives:

========================================  ==========  ==========  ==========
dfi_clk at SS (ps)                        Release 2.2 First run   Fixed run
========================================  ==========  ==========  ==========
Pad target                                334.0       332.9       332.2
Latest register without offset, tree      340.7       349.4       335.2
Same, after hold repair                   342.8       (stopped)   341.5
Skew among them, after hold repair        50.0        (stopped)   54.4
========================================  ==========  ==========  ==========


Layout
------

The second ``make v2`` (the same clean clone, pulled to 79e287f, whose RTL,
flow and configuration equal the landing commit's) ran from the tree stage
on, with the layout stages on 12 threads. The flow part ended; the SRAM trim
stage stopped. Figures from the stages' own progress lines, at SS unless
named:

=============================================  ============  ============
Stage figure                                   Release 2.2   Release 2.3
=============================================  ============  ============
Placement: utilization, setup WNS              56.6%, -5.89  59.2%, -9.02
Global route: setup WNS before repair (ps)     -47.60        -43.19
Detailed route: violations left                0             0
Flow's final database, extracted: setup, hold  0.00, 0.00    0.00, 0.00
Latest register without offset, final (ps)     345.7         345.5
Skew among them (ps)                           58.0          62.6
Hold buffers                                   2.2%          2.0% (3,068)
Standard cells (um2)                           10,626.0      11,332.2
=============================================  ============  ============

Release 2.2's column gives its final (trimmed) database, release 2.3's the
flow's final database before the trim. The trim stage then stopped:

.. code-block:: text

   u_retry.u_history0.u_macro: off plan before ss 44.5, tt 33.5, ff 25.9 ps; count +0, predicted ss 44.5 tt 33.5 ff 25.9 ps, worst 44.5 ps at ss
   [ERROR UKN-0011] u_retry.u_history0.u_macro: no delay count puts the pin within 15.0 ps of plan at every corner; ss binds at 44.5 ps

The history macro 0 sits in the north-west corner, about 110 um from the
SRAM group gates at the hub. Its clock pin is driven by a buffer that a
repair placed on the long net (``wire9439``, 227.1 ps at SS, pin at 248.1 ps
after the first routing, 296.2 ps on the flow's final database), where
release 2.2's placement left the pin on its group gate (127.4 ps, pin at
201.9 ps). The trim stage only adds delay in front of an early pin, so a late
one stops it. No views, GDS of the trimmed database or sign-off run came of
this run. The picture ``runs/r24_flow_final.png`` shows the flow's final
database.


Not run or open
---------------

- Release 2.3 is not signed off. Its layout needs the history macro 0's
  clock pin back on plan (its group gate nearer the macro, or no repair
  buffer on an SRAM clock net), then ``make v2``, the views committed, and
  one ``make signoff`` from a clean checkout with every own script.
- The own scripts, the port arcs, the idle power and the drop split were
  not run on release 2.3.
- Release 2.3's netlist fills 57.9% of the frozen core, against the
  specification's starting utilization of 54% (band 3 points); the
  floorplan check reports it as UNMET.
- ``.ci/run`` with an empty HOME passed on a clean clone of ac15d84 (35.7
  minutes, at lower priority beside this run): the ten bench runs, 99.61%
  of lines, 97.54% of branches, 28 of 30 mutants and 16 of 20 in control
  logic (the same survivors as release 2.2), the floorplan check and the
  early sign-off run.

