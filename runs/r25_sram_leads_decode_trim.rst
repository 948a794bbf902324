Run r25: release 2.3, the SRAM leads mended and the decode group trimmed
=========================================================================

What ran
--------

Run r24's ``make v2`` of release 2.3 stopped in the SRAM trim stage, on
the clock pin of ``u_retry.u_history0.u_macro``, 44.5 ps late at SS. Run
r25 mended the SRAM lead stage (commit e40c6cb), rebuilt release 2.3 from
the routed database before the leads, brought a sign-off run forward on the
result, and then added the decode slot group to the trim stage (commit
1705f9b) and built the trim again. Two clones of main were used, each with
its own build folder under ``/var/cache``:

===========  ==========================================  ===================================
Clone        Built                                       From
===========  ==========================================  ===================================
``clean23``  ``make v2`` at the flow of e40c6cb: SRAM    run r24's routed database
             leads, ECO, final stage, trim, GDS, views   (``5_2``), the rest unchanged
``trim23``   ``make v2`` at 1705f9b: trim stage with     ``clean23``'s flow folder, copied
             the decode group, GDS, views
===========  ==========================================  ===================================

Both build folders were lost when the machine was replaced before this run
was recorded, so the figures below are those read off the stages' own
progress lines and reports while they ran, and no report excerpt of them is
committed. The layout picture ``runs/r25_final.png`` shows ``clean23``'s
final database (``scripts/layout_picture.py``), before the decode trim.
The views that ``clean23`` wrote were committed as ``views/2.3/`` (commit
6411d84); they are replaced by those of run r26, whose build has the decode
trim.

SRAM leads
----------

The history macro 0 sits in the north-west corner, about 110 um from the
SRAM group gates at the hub. On run r24's routed database its clock pin
sat behind a delay buffer pair of the tree stage and a BUFx16f wire buffer
that the tree builder's net repair had put on the long net; the lead stage
then added its own two buffers on top. Commit e40c6cb changes the stage in
two ways:

- A pre-pass takes out a buffer of the tree builder's net repair (a
  ``BUF*`` cell not named ``sram_*``, alone on a macro clock pin's net) and
  starts the lead at its driver.
- A lead predicted later than its target loses the tree stage's delay
  buffers between its gate and its repeater, and is predicted again from
  the gate's extracted arrival. The trim stage can only delay a pin, so a
  late lead cannot be mended after it.

============================================  ===============
History macro 0, predicted at SS (ps)          Lead
============================================  ===============
Target                                         252.0
Wire buffer out, delay pair and lead kept      296.0
Wire buffer and delay pair out                 264.4
After the ECO stage (one buffer added)         236.4
============================================  ===============

Storage lanes 2 to 4, predicted 252.6 to 262.7 ps, also start at their
gates now, with one or two lead delay buffers each. After the trim stage
the history macro 0's pin lies -1.7 / -8.0 / -13.4 ps off plan at SS / TT /
FF, and every SRAM pin lies within 13.5 ps of plan at every corner.

Stage times in ``clean23`` (seconds): SRAM leads 383, their routing 1,672,
ECO 267 and its routing 891, final stage 257, trim edit 173, trim routing
896, trim final 353; the views took about 25 minutes.

``clean23``'s layout
--------------------

=================================================  ===================
Figure (trimmed database, extracted)               ``clean23``
=================================================  ===================
Setup and hold WNS, flow's final and trimmed       0.00, 0.00
Standard cells                                     11,328.5 um2, 71,457 placed cells
Share of the free core in standard cells           52.9%
Hold buffers                                       3,033 (1.95% of cell area)
Latest register without offset, SS / TT / FF       345.2 / 271.7 / 235.3 ps (SS mean 321.6)
Skew among them, SS / TT / FF                      62.3 / 54.9 / 53.3 ps
SRAM group mean offset, SS / TT / FF               -65.7 / -55.1 / -50.9 ps
Clock-pin slew at TT                               46.7 ps
SLVT share                                         7.6%
=================================================  ===================

The flow folder's ``6_final.gds`` was stale after this partial rebuild: the
Makefile rule from ``6_final.odb`` to ``6_final.def`` has no recipe, so a
final database written again does not make the GDS again by itself. It was
written again by hand (``make v2``) before the views; a build from an
empty folder is not affected (README, Open items).

Brought-forward sign-off on ``clean23``
---------------------------------------

``SIGNOFF_JOBS=8 make signoff`` in ``clean23`` (its ``make v2`` had
nothing left to do) took 49.9 minutes for the sign-off run:
SIGNOFF PASS ddr5_einj-v2.3: 31 passed; not applicable: antenna, levels, record.

=============================  ================================================
Figure                         ``clean23``
=============================  ================================================
Setup at SS                    +12.0 ps (``u_shadow.row_bank[61].row_q[2]`` to
                               ``u_trigger.fire_b_q[6]``)
Hold                           +4.1 ps, the worst of both modes (its path
                               was not kept)
Full load, standard cells      84.83 mW, 32.33 mW (goals 85.5 and 33.0)
Synthesized cells              65,270 (sign-off's count)
Wire                           544,168 um
Timed endpoints                56,443
=============================  ================================================

The own scripts beside it took 90.1 minutes, and one of them failed:
the clock report's item for the decode group at SS (``plan:decode:ss``),
with the group's mean at -76.9 ps and its members at -81.4 to -70.8 ps
against a plan of -60 ps, the earliest 21.4 ps off plan where 20 ps is the
limit. At TT and FF the decode group lay at -58.2 and -48.5 ps against plans of
-44 and -35 ps: 14 to 17 ps ahead of plan at every corner. Every other own
script passed: abstract comparison with release 2.2 (987 pins, outline
equal), four-state runs (lost reset and the AHB request fault caught), port
arcs, view check at SS, TT and FF, gating check (late enables caught), scan
shift, idle power (about 1.227 mW of standard cells idle; doctored input
caught) and the bad inputs of every layout check. The post steps' results
(port comparison, drop split, power by part) were not read before the
folder was lost.

Decode trim
-----------

The decode group's registers are clocked below the slot gate, which the
trim stage did not touch. On ``clean23``'s final database (STA, extracted
wires) the decode group's paths had room to move later: setup from decode
+62 ps and into decode +31.7 ps at SS, hold into decode +20.8 ps and from
decode +9.3 ps at FF, so a delay of about 15 ps behind the slot gate is
safe for timing.

Commit 1705f9b measures the decode group's offsets at each corner
(``eco/measure.tcl``, minimum, maximum and mean of the clock pins below the
slot gate) and lets the edit choose a count of the flow's pad buffer behind
the slot gate's output (``eco1_decode_delay`` cells; at SS the first adds
17 ps and each further one 25 ps, scaled by the nominal mean at TT and FF)
that leaves every member nearest its plan of -60 / -44 / -35 ps, at most
two, and stops if the worst member stays more than 15 ps off. The change
list names the count, and the summary prints the group before and after.

In ``trim23`` the edit chose one buffer, predicted -4.4 to +6.2 ps off
plan at SS, -5.2 to +4.5 at TT and -6.7 to +3.1 at FF (worst 6.7 ps at
FF). After routing, the trim's final database had no setup or hold
violation after extraction; the decode group's mean offset was -60.7 ps at
SS (members at 256.4 to 267.0 ps against a nominal mean of 321.6 ps) and
-37.7 ps at FF, and the SRAM pins were as in ``clean23``. The machine was
replaced while ``trim23`` wrote its views, so no sign-off run or own script
ran on it.

Not run or open
---------------

- Release 2.3 with the decode trim has no sign-off run of its own here;
  run r26 builds and signs it off from a clean checkout.
- The post steps of the brought-forward sign-off on ``clean23`` were not
  read, and neither build folder survived, so the figures above cannot be
  read again; run r26 gives the figures of the release.
