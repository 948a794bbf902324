Run r23: release 2.2 from a clean checkout, and the bench work after it
=======================================================================

What ran
--------

Release 2.2 was built and signed off by one ``make signoff`` in a fresh
clone of commit 3a8de02 with an empty build folder (``SIGNOFF_JOBS=8``,
layout stages on 12 threads). Nothing was brought forward while it ran.
Beside it, the testbench and the reference model took new cases (commits
up to 9a3fcb5), which change no RTL, flow or view, and the four-state run
was taught to judge AHB responses (a49cd36).

Build
-----

``make v2`` took 180.8 minutes. Every stage up to the flow's routed and
trimmed database gave the same result as run r22's build, which had been
brought forward four times while it ran:

===================================  =================================================
Stage                                Against run r22
===================================  =================================================
Synthesis (``1_synth.v``)            equal (MD5 de90cad9)
Placement, tree (``3_place.odb``,    equal databases (MD5 508a0acf and 386c01d8)
``4_cts.odb``)
Routing, SRAM leads (``5_2``,        equal databases
``5_3``)
Flow's final and the trim stage      equal DEF, SPEF and netlist (the databases differ
                                     in bytes only)
Views in ``views/2.2/``              all eight files equal to the committed ones
===================================  =================================================

The committed views of release 2.2 are therefore the views of a clean
build, and the ``rebuilt`` check passed on them.

Sign-off
--------

``signoff run --record`` took 38.5 minutes:
SIGNOFF PASS ddr5_einj-v2.2: 31 passed; not applicable: antenna, levels, record.
Every recorded figure equals run r22's (``runs/signoff.csv`` is unchanged):
setup +1.8 ps, hold +5.8 ps, 83.58 mW at full load with 31.08 mW of
standard cells, 59,840 synthesized cells, 500,209 um of wire.

The own scripts ran beside it, three at a time, and every one ended and
passed within 72.8 minutes: floorplan check, cell, clock and path reports, port arcs, view check at SS, TT and FF (25.4
minutes), abstract check, LEF comparison with release 2.1 (moved pin
caught), four-state RTL and netlist (lost reset caught), gating check (late
enables caught), scan shift of the 16 chains, idle power (3.9%, 1.190
against 30.462 mW; doctored input caught) and the bad inputs of every
layout check (51.0 minutes, every check failed on its bad copy). After the
sign-off run the port comparison passed (shifted input caught), the drop
split gave 1.86% on VDD and 1.50% on VSS (10.47 mV, crossed input caught),
and the power by part added up to 31.051 mW against sign-off's 31.075 mW
(-0.08%, idle dump caught). ``scripts/release_signoff`` ended RELEASE
SIGNOFF PASS after 257.8 minutes.

The own scripts of this checkout did not yet judge AHB responses in the
four-state run. ``scripts/four_state_sim`` of commit a49cd36 on the same
final netlist and on the RTL judged 13 accesses each with none wrong, and
its bad input (``make four-state-ahb-request``, the request flag taken from
the acknowledge flag during ``hresetn``) ended 11 of 13 wrong and failed.

=======================================  =======  =====================================
Part of ``make signoff`` (minutes)       Started  Took
=======================================  =======  =====================================
``make v2`` (synthesis to views)         0        180.8
``signoff run --record`` (8 jobs)        180.8    38.5
Own scripts (three at a time)            180.8    72.8
Port comparison, drop split, power       219.3    38.5 (power by part after the own
                                                  scripts)
=======================================  =======  =====================================

Bench work after the build
--------------------------

None of these changes touch the RTL, so the layout above stands. Each new
case checks figures of the interface or the retry section, not only the
reference model.

=================================  =============  ==========================================================
Case                               Test           What it settles
=================================  =============  ==========================================================
``crc_among_overlaps``             framing        the framing sweep's extra drops: the model wrote records
                                                  lowest code first and found most events in other cycles
                                                  than the block; mended, every code outside alert and
                                                  retry now has the block's own stamp
``alert_slot_reuse``               alerts         slot reuse three cycles after the old window's last
                                                  phase, one more when its report is found in that cycle
``retry_close_dropped``            retry          a dropped command blocks a pass from P4 four cycles before
                                                  the close, and is recorded from the close cycle
``retry_close_crc``                retry          CRC beats block a pass from eight cycles before the close
                                                  at the controller ports (9 and 8 block, 7, 4 and 3 do not)
``retry_window_restart``           retry          a CRC entry recorded in the old window has no record
``retry_copy_without_record``      retry          stored copies as the bursts arrive, compared with or
                                                  without a record
``retry_tail_write``               retry          a carried tail's WR whose burst arrives during the old
                                                  compare has no stored copy
``dfi_reset_late_in_hresetn``      ahb            ``dfi_rst_n`` in the last cycles of a minimum ``hresetn``
                                                  never repeats the last access (margin three dfi_clk cycles)
``power_down_entry``               triggers       the first PDE traffic, with a parity entry on PDE
``retry_tail_write`` at WL 120     open_faults    fails: the RTL closes RETRY_NOT_RECORDED before the
                                                  replay arrives, where RETRY_DATA is due
=================================  =============  ==========================================================

The retry section's CRC sentence counted the eight cycles from the wrong
point (the controller ports instead of P4) and now says both. The
``open_faults`` test is outside the ten sign-off runs, because it shows an
RTL fault that release 2.2 does not mend (README, Open items).

The function check on commit 00714ab (``signoff run --only
lock,design,bench,coverage,mutants -j 3``, 13 minutes) passed: 99.73% of
lines, 97.60% of branches, 28 of 30 mutants and 16 of 20 in control logic,
the same survivors as run r22. The ten runs took 36.8 s one after another
on a loaded machine (retry 15.6 s), against 40 s allowed. ``.ci/run`` with an empty HOME on a clean clone of
9a3fcb5, which holds all the bench work, passed in 27.1 minutes beside the
end of the sign-off run, with the same coverage, mutant figures and
survivors.

The new mutant survivor of run r22 (bit 7 of ``u_wrinj.after_offset_q``)
cannot show with a write latency of 8 to 120 phases. The argument, a
bounded formal run and the simulations behind it are in the release notes
(Surviving mutants).

Not done
--------

- The RTL fault shown by ``open_faults`` and the deeper carried-tail case
  of release 2.2's item 4 are not mended; both need a new layout.
- The dfi_clk insertion is 345.7 ps at SS, which misses the 340 ps release
  goal (the specification's 350 ps is met).
