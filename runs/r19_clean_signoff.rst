Run r19: make signoff of all four releases from a clean checkout
================================================================

What ran
--------

A clean clone of commit ebfc9bf, with ``build/`` a link to an empty folder,
ran ``make signoff`` once (``scripts/release_signoff``), from 14:44:46 to
18:28:39 UTC on 2026-12-25: 13,433 s, 223.9 minutes, by ``/usr/bin/time``.
It rebuilt release 1.0 from the RTL, the ECOs of releases 1.1 and 1.2 on it,
release 2.0 from release 1.0's floorplan beside them, the views of 1.2 and
2.0, and ran ``signoff run --record`` on each of the four configurations,
every own script on the 2.0 database, the port comparison of 1.1 and 2.0,
and the drop split and power by part of 2.0.

The run ended RELEASE SIGNOFF FAIL, for one cause: the script ran 2.0's
sign-off second, as soon as 2.0 was built, and 2.0's configuration compares
its pins and outline with release 1.2's final database, which was not yet
built. Its frozen item stopped with "there is no file
build/ddr5_einj_eco2/6_final.odb"; every other check of that run passed.
Commit dd872a5 orders the sign-off runs 1.0, 1.1, 1.2, 2.0 and does not
start 2.0's until 1.2 is built. That order has not yet run from a clean
checkout.

In the same build, once release 1.2 was built, ``signoff run
signoff/ddr5_einj_v2.toml -j 6 --record --out
build/signoff/ddr5_einj-v2_after_1_2`` gave SIGNOFF PASS with all 31 checks
(29.2 minutes, beside the 1.1 and 1.2 runs), and ``signoff run
signoff/ddr5_einj_v2.toml -j 6 --release --out build/signoff/v2_release``
gave SIGNOFF PASS with 32 checks, record 23 of 23, with the pending row of the
340 ps goal present (26.9 minutes).

Each ``--record`` run wrote its figures to ``runs/signoff.csv``, and the file
came out byte-identical to the committed one: every recorded figure of the
four releases, rebuilt from the RTL, equals that of runs r16 (1.0 to 1.2)
and r18 (2.0). The own scripts' figures on 2.0 equal run r18's too
(insertion 347.2 / 269.5 / 229.1 ps, skew 61.7 / 50.7 / 46.1 ps, hold
buffers 2.08%, SLVT 7.7%, drop 1.86% and 1.50%, power parts 30.201 mW).

Time line
---------

Minutes from the start, from the times of the marker files and logs in
``build/release_signoff``. The two build chains ran side by side, each at four
threads up to global routing and eight in detailed routing (peak 14.0 and
13.7 GB in the first detailed route), and each sign-off run at ``-j 6``.

=======================================================  ======  ======
Step                                                     Start   End
=======================================================  ======  ======
Synthesis and floorplan of release 1.0                   0.0     1.3
Release 1.0 flow to GDS (build/ddr5_einj)                1.3     112.5
Release 2.0 flow, SRAM trim and views                    1.3     128.4
Release 1.1 SRAM trim to GDS                             112.5   131.2
Release 1.2 grid ECO to GDS and views                    131.2   167.2
Own scripts on the 2.0 database                          128.4   214.9
Sign-off of 1.0 (SIGNOFF PASS, 29 checks)                112.5   140.4
Sign-off of 2.0 (SIGNOFF FAIL, frozen: no 1.2 database)  140.4   167.5
Sign-off of 1.1 (SIGNOFF PASS, 30 checks)                167.5   195.1
Port comparison of 1.1 and its bad input                 195.1   195.4
Sign-off of 1.2 (SIGNOFF PASS, 31 checks)                195.4   223.7
2.0 port comparison, drop split, power parts             167.5   217.7
Sign-off of 2.0 again, after 1.2 (SIGNOFF PASS, 31)      173.9   203.1
=======================================================  ======  ======

With the order of dd872a5 the four sign-off runs take the same time one
after another, from 112.5 minutes, so the whole should again end at about
225 to 230 minutes.

Verdicts
--------

=========================  ==================  ======  =============================================
Configuration              Verdict             Checks  Not applicable
=========================  ==================  ======  =============================================
ddr5_einj (1.0)            SIGNOFF PASS        29      frozen, antenna, rebuilt, levels, record
ddr5_einj-eco1 (1.1)       SIGNOFF PASS        30      antenna, rebuilt, levels, record
ddr5_einj-eco2 (1.2)       SIGNOFF PASS        31      antenna, levels, record
ddr5_einj-v2 (2.0), 2nd    SIGNOFF FAIL        30      frozen failed: release 1.2 not yet built
ddr5_einj-v2 (2.0), after  SIGNOFF PASS        31      antenna, levels, record
1.2 was built
=========================  ==================  ======  =============================================

"record" is not applicable in a ``--record`` run, which writes the figures
and compares none. The 2.0 power parts took sign-off's standard cells from
the report of the second-position run (30.221 mW), whose power check passed
with the same figure as the run after 1.2.

Own checks
----------

``make own-scripts`` on ``build/ddr5_einj_v2`` passed every target: the
floorplan check, cell report, clock report at SS, TT and FF, path report,
port arcs, view check at every load index at SS, TT and FF, abstract check,
LEF comparison with release 1.2's abstract and its moved-pin input (caught),
every bad input of ``scripts/bad_inputs`` (check_floorplan, cell_report,
clock_report at SS and TT, path_report, abstract_check, view_check with the
driver model, the min model and the writer's model, liberty_tables,
port_arcs, func_check, scan_restitch: each failed on its bad copy), the
four-state runs on the RTL and the final netlist with the lost-reset input
(caught), the gating check with its late-enable input (caught), scan shift,
and idle power with its doctored input (caught).

Beside them: ``make port-compare`` PORT COMPARE PASS on 1.1 and on 2.0, each
with its shifted input caught; ``make ir-split`` on 2.0, 13.04 mV (1.864%)
on VDD and 10.47 mV (1.495%) on VSS, with the crossed input caught; ``make
power-parts`` POWER PARTS PASS, 30.201 mW against sign-off's 30.221 mW
(-0.07%), with the idle dump caught.

What is still open
------------------

- ``make signoff`` with the order of dd872a5 has not run from a clean
  checkout, so no single run has yet given SIGNOFF PASS on all four
  configurations from one invocation.
- The 340 ps insertion goal of release 2.0 (347.2 ps), in
  ``signoff/pending``.
