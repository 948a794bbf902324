Run r20: make signoff of all four releases from a clean checkout, in order
=========================================================================

What ran
--------

A clean clone of commit 40e58ce, with ``build/`` a link to an empty folder,
ran ``make signoff`` once (``scripts/release_signoff``), from 19:14:09 to
22:39:19 UTC on 2026-12-25: 12,310 s, 205.2 minutes, by ``/usr/bin/time``.
It rebuilt release 1.0 from the RTL, the ECOs of releases 1.1 and 1.2 on it,
release 2.0 from release 1.0's floorplan beside them, the views of 1.2 and
2.0, and ran ``signoff run --record`` on each of the four configurations in
the order 1.0, 1.1, 1.2, 2.0 (the order of commit dd872a5, in which 2.0's
run waits for release 1.2's final database), every own script on the 2.0
database, the port comparison of 1.1 and 2.0, and the drop split and power
by part of 2.0.

The run ended RELEASE SIGNOFF PASS: SIGNOFF PASS on each of the four
configurations, every own script and its bad input as expected, and the
port comparisons, drop split and power parts passed. It is the first single
invocation of ``make signoff`` that signs off all four releases.

Each ``--record`` run wrote its figures to ``runs/signoff.csv``, and the file
came out byte-identical to the committed one (``git status`` clean in the
clone after the run): every recorded figure of the four releases, rebuilt
from the RTL, equals that of runs r16 (1.0 to 1.2) and r18 (2.0), as in run
r19. Commit 40e58ce differs from ebfc9bf, the commit of run r19, in
``scripts/release_signoff`` (the order) and in records and docs.

Time line
---------

Minutes from the start. A build's end is the time of its marker file in
``build/release_signoff``; the other times are the script's own stamps in
``times.txt``, which its waiting loop writes up to 20 s after the event. The
two build chains ran side by side, each at four threads up to global routing
and eight in detailed routing, and each sign-off run at ``-j 6``.

=======================================================  ======  ======
Step                                                     Start   End
=======================================================  ======  ======
Synthesis and floorplan of release 1.0                   0.0     1.1
Release 1.0 flow to GDS (build/ddr5_einj)                1.1     95.8
Release 2.0 flow, SRAM trim and views                    1.1     110.5
Release 1.1 SRAM trim to GDS                             95.8    112.8
Release 1.2 grid ECO to GDS and views                    112.8   145.7
Own scripts on the 2.0 database                          110.5   191.4
Sign-off of 1.0 (SIGNOFF PASS, 29 checks)                96.2    121.6
Sign-off of 1.1 (SIGNOFF PASS, 30 checks)                121.6   146.7
Port comparison of 1.1 and its bad input                 146.7   146.8
Sign-off of 1.2 (SIGNOFF PASS, 31 checks)                146.8   174.2
Sign-off of 2.0 (SIGNOFF PASS, 31 checks)                174.2   199.5
2.0 port comparison, drop split, power parts             199.5   205.2
=======================================================  ======  ======

The sign-off runs took 25.4, 25.1, 27.4 and 25.3 minutes, one after another
from the moment release 1.0 was built. Release 1.0's flow took 94.7 minutes
here against 111.2 in run r19; the cause of the difference was not traced.
The whole run is bound by the 1.x chain and the four sign-off runs in
series: 2.0 was built at 110.5 minutes but waited for 1.2's sign-off.

Verdicts
--------

=========================  ==================  ======  =============================================
Configuration              Verdict             Checks  Not applicable
=========================  ==================  ======  =============================================
ddr5_einj (1.0)            SIGNOFF PASS        29      frozen, antenna, rebuilt, levels, record
ddr5_einj-eco1 (1.1)       SIGNOFF PASS        30      antenna, rebuilt, levels, record
ddr5_einj-eco2 (1.2)       SIGNOFF PASS        31      antenna, levels, record
ddr5_einj-v2 (2.0)         SIGNOFF PASS        31      antenna, levels, record
=========================  ==================  ======  =============================================

"record" is not applicable in a ``--record`` run, which writes the figures
and compares none. 2.0's recorded figures: power 82.723 mW, standard cells
30.221 mW, setup +11.345 ps, hold +5.003 ps, 54,357 timed endpoints,
10,410 um2 of standard cells, 489,850 um of wire, throughput 288.03 Gb/s at
2 commands a cycle.

Release run
-----------

After ``make signoff``, in the same build, ``signoff run
signoff/ddr5_einj_v2.toml -j 6 --release --out build/signoff/v2_release``
ran from 22:42 to 23:07 UTC (1,531 s) and gave SIGNOFF PASS ddr5_einj-v2
with 32 checks passed (antenna and levels not applicable), record 23 of 23,
goals 8 of 8 and frozen 4 of 4, with the pending row of the 340 ps goal
present. The clone's ``git status`` stayed clean after it.

Own checks
----------

``make own-scripts`` on ``build/ddr5_einj_v2`` passed every target, with the
same figures as runs r18 and r19: the floorplan check; the cell report
(hold buffers 2.08%, 216.7 um2 in 2,972 buffers, 224 on scan shift-in;
SLVT 7.7%; 64,160 cells placed); the clock report at SS, TT and FF
(insertion 347.2 / 269.5 / 229.1 ps, skew 61.7 / 50.7 / 46.1 ps, every SRAM
member within 12.7 ps of plan and every decode member within 18.3 ps,
clock-pin slew 49.2 ps at TT); the path report; port arcs; the view check at
every load index at SS, TT and FF; the abstract check; the LEF comparison
with release 1.2's abstract (LEF COMPARE PASS) and its moved-pin input
(caught); every bad input of ``scripts/bad_inputs`` (check_floorplan,
cell_report, clock_report at SS and TT, path_report, abstract_check,
view_check with the driver model, the min model and the writer's model,
liberty_tables, port_arcs, func_check, scan_restitch: each failed on its bad
copy); the four-state runs on the RTL and the final netlist with the
lost-reset input (caught); the gating check with its late-enable input
(caught); scan shift; and idle power with its doctored input (caught).

Beside them: ``make port-compare`` PORT COMPARE PASS on 1.1 and on 2.0 (on
2.0 the flow's worst setup and hold path of each port group at SS, TT and FF
equals sign-off's within 0.01 ps), each with its shifted input caught;
``make ir-split`` on 2.0, 13.04 mV (1.864%) on VDD and 10.47 mV (1.495%) on
VSS, with the crossed input caught; ``make power-parts`` POWER PARTS PASS,
30.201 mW against sign-off's 30.221 mW (-0.07%), with the idle dump caught.

What is still open
------------------

- The 340 ps insertion goal of release 2.0 (347.2 ps at SS), in
  ``signoff/pending`` under the three-attempt rule (run r18).
- The other open items of the README (the PDE decode without a bench case,
  the typical-only SRAM views, the 1.x min model generator's bad inputs run
  by hand, four surviving mutants) are unchanged by this run.
