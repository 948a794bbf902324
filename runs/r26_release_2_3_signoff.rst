Run r26: release 2.3 from a clean checkout, and its sign-off
=============================================================

What ran
--------

Release 2.3 was built by one ``make signoff`` (``SIGNOFF_JOBS=8``, layout
stages on 12 threads) in a fresh clone of commit 88837f2 with an empty
build folder, on a new machine of the same kind. Its RTL, flow and
configuration are those of run r25's ``trim23`` build: the SRAM lead fix
and the decode trim. Beside it, ``.ci/run`` with an empty HOME passed on a
clean clone of the same commit in 19.1 minutes (at lower priority): the ten
bench runs, 99.61% of lines, 97.54% of branches, 28 of 30 mutants and 16 of
20 in control logic, the same survivors as release 2.2, the floorplan check
with its utilization item UNMET (README, Open items), and the early sign-off
run.

The committed views of release 2.3 were then still those of run r25's
``clean23`` build, without the decode trim, so the ``rebuilt`` check failed
and with it the sign-off run and ``scripts/release_signoff``. Every other
check and every own script passed. The views of this build were committed
(commit 5220734), and the sign-off run was made again on the same build
with them, which gave SIGNOFF PASS.

=======================================  =======  =====================================
Part of ``make signoff`` (minutes)       Started  Took
=======================================  =======  =====================================
``make v2`` (synthesis to views)         0        116.9
``signoff run --record`` (8 jobs)        116.9    22.5
Own scripts (three at a time)            116.9    44.2
Port comparison, drop split, power       139.4    24.3 (power by part after the own
                                                  scripts)
=======================================  =======  =====================================

``scripts/release_signoff`` ended after 163.7 minutes with RELEASE SIGNOFF
FAIL, for the ``rebuilt`` check alone (release 2.2 took 257.8 minutes on
the machine before, run r23).

Build
-----

Each stage's figures from its progress lines, at SS unless named. Where
runs r24 and r25 ran the same stage (global route in r24; the SRAM lead
predictions, the trim's choices and its final database in r25), the figures
are equal: the build repeats on the new machine.

=============================================  ===================================
Stage figure                                   Run r26
=============================================  ===================================
Synthesis                                      65,270 cells, 13,459 flops,
                                               9,237.6 um2
Placement: setup WNS before and after repair   -9.02, 0.00 ps
Global route: setup WNS before repair          -43.19 ps
Detailed route: violations left                0
SRAM leads: buffers                            22
ECO stage: start (extracted), cells changed    setup -10.37 ps; 45 cells, 116 nets
Flow's final database, extracted               setup 0.00, hold 0.00
Trim: SRAM counts, decode count                +1 on three macros, +0 on four; +1
Trim's final database, extracted               setup 0.00, hold 0.00; 11,328.8 um2
=============================================  ===================================

Run r24's record gives 65,731 cells, 13,552 flops and 9,314.4 um2 for
synthesis of the same RTL; the synthesis summary of this run and sign-off's
count (65,270 cells here and in run r25) disagree with it, and where r24's
figure came from was not traced.

The SRAM lead stage, from its progress lines:

.. code-block:: text

   u_retry.u_history0.u_macro: repair buffer wire9439 taken out, lead from sram_delay_1/Y at 181.7 ps (SS)
   u_retry.u_history0.u_macro: predicted 296.0 ps, sram_delay_1, sram_delay_6 taken out, lead from sram_gate_copy_5/GCLK at 146.3 ps (SS)
   u_retry.u_history0.u_macro: predicted 264.4 ps against 252.0 ps, 0 delay buffers of 15.0 ps

The trim stage on the flow's final database:

.. code-block:: text

   decode group: members off plan before ss -21.4..-10.8, tt -18.4..-8.7, ff -17.9..-8.1 ps; count +1, predicted ss -4.4..6.2 tt -5.2..4.5 ff -6.7..3.1 ps, worst 6.7 ps at ff
   eco1: 7 cells added, 0 resized, 0 threshold swaps, 17 nets to route again, 624 fill cells cleared and 621 placed
   eco1_routed: route attempt 1, 0 untouched nets routed again, 0 routing violations left

Stage times (seconds): placement 718 and 172, tree 77, 118 and 514, tree
repair 102, shift hold 109, global route 393 and 113, detailed route 1,152,
SRAM leads 178 and their routing 719, ECO 127 and its routing 424, final
stage 185, trim edit 117, routing 405 and final 189, views 50 to 208 each.

Sign-off
--------

The first ``signoff run --record`` (22.5 minutes) ended:

.. code-block:: text

   FAIL  rebuilt      3 of 8 items passed, 2 s
           fail views/2.3/ddr5_einj_ss.lib: 2 entries differ from build/ddr5_einj_v2_3/views/ddr5_einj_ss.lib: ddr5_einj/dfi_clk/timing/cell_rise/values (225.93698 against 237.28902), ddr5_einj/dfi_clk/timing/cell_fall/values (237.78812 against 240.25121)
           fail views/2.3/ddr5_einj_offsets.txt: differs from build/ddr5_einj_v2_3/views/ddr5_einj_offsets.txt
   SIGNOFF FAIL ddr5_einj-v2.3 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, record

The SS and TT models (max and min) differ in the clock pin's insertion
arcs, and the offset schedule in the decode group's rows, which is what the
decode trim moves; the abstract and the FF models agreed. The build's views
were committed as ``views/2.3/`` (commit 5220734), checked out into the same
clone beside 88837f2's other files, and ``signoff run --record --out
build/signoff/v2.3_views`` ran again on the same build (23.4 minutes):

.. code-block:: text

   SIGNOFF PASS ddr5_einj-v2.3: 31 passed; not applicable: antenna, levels, record

Both runs wrote the same figures to ``runs/signoff.csv``:

=============================  ================================================
Figure                         Run r26
=============================  ================================================
Setup at SS                    +12.0 ps (``u_shadow.row_bank[61].row_q[2]`` to
                               ``u_trigger.fire_b_q[6]``)
Hold                           +4.1 ps, shift mode at FF
                               (``u_ahb.answer_data_q[14]`` to
                               ``ahb_hrdata[14]``'s register); +5.0 ps in
                               func mode at FF
Full load                      84.84 mW, standard cells 32.34 mW (goals 85.5
                               and 33.0)
Static drop                    1.87% on VDD, 1.50% on VSS (13.1 and 10.5 mV at
                               the FIFO macro)
Synthesized cells              65,270
Wire                           544,169 um
Timed endpoints                56,443
Coverage, mutants              99.61% of lines, 97.54% of branches, 28 of 30
                               (93.3%), 16 of 20 in control logic (80%)
=============================  ================================================

Own scripts and post steps
--------------------------

Every own script ended and passed, with its bad input caught (44.2
minutes): floorplan check (utilization UNMET, README), cell report, clock
report, path report, port arcs, view check at SS, TT and FF (13.8 minutes),
abstract check, LEF comparison with release 2.2 (987 pins and the outline
equal, moved pin caught), four-state RTL and netlist (lost reset and the AHB
request fault caught), gating check (late enables caught), scan shift of the
16 chains, idle power (doctored input caught), and the bad inputs of every
layout check (28.4 minutes, every check failed on its bad copy). After the
sign-off run the port comparison passed (shifted input caught), the drop
split agreed with sign-off within 0.7 uV at every terminal (crossed input
caught), and the power by part passed (idle dump caught).

.. code-block:: text

   PASS hold_buffer_area: 221.1 um2 in 3033 buffers of 11328.8 um2 of standard cells, 1.95%, limit under 8%
   PASS hold_buffer_split: sram 112, scan 298, data 2611, other 12 of 3033 buffers, 0 untraced , 0 scan buffers without both clock arrivals
   PASS slvt_share: 5402 of 71458 cells, 7.6% (R 60772, L 5284, SL 5402), limit 35%
   PASS insertion:ss: max 345.2 ps, mean 321.6 ps, min 282.9 ps over 12921 flops, limit 350 ps
   PASS skew:ss: 62.3 ps, limit 80 ps
   PASS plan:sram:ss: planned -70.0 ps, achieved mean -65.7 ps (-71.7 to -61.0) from the nominal 321.6 ps, u_retry.u_store.g_lane[3].u_lane.u_sram.u_macro/clk 9.0 ps off, limit 20 ps
   PASS plan:decode:ss: planned -60.0 ps, achieved mean -60.7 ps (-65.2 to -54.7) from the nominal 321.6 ps, p3_slot_a_activate_row[10]_reg/CLK 5.3 ps off, limit 20 ps
   PASS plan:sram:ff: planned -40.0 ps, achieved mean -50.9 ps (-53.5 to -48.2) from the nominal 212.3 ps, u_retry.u_store.g_lane[0].u_lane.u_sram.u_macro/clk 13.5 ps off, limit 20 ps
   PASS plan:decode:ff: planned -35.0 ps, achieved mean -37.7 ps (-42.1 to -32.3) from the nominal 212.3 ps, p3_slot_b_bank_select[45]_reg/CLK 7.1 ps off, limit 20 ps
   PASS clock_slew:tt: worst 46.7 ps at u_retry.next_sequence_q[9]_reg/CLK over 13467 clock pins, limit 60 ps
   idle_power: standard cells idle 1.227 mW, full load 31.601 mW, ratio 3.9% (limit 15%), leakage 22% of idle
   sign-off's standard cells 32.342 mW (build/signoff/ddr5_einj-v2.3/report.json), this session 32.318 mW, -0.08% (limit 2.0%)

At TT the latest register without an offset sees 271.7 ps (skew 54.9 ps)
and at FF 235.3 ps (skew 53.3 ps). The SRAM group lies at -65.7 / -55.1 /
-50.9 ps and the decode group at -60.7 / -45.6 / -37.7 ps at SS / TT / FF;
every SRAM pin is within 13.5 ps of its plan and every decode member within
7.1 ps. Of the standard cells' 32.32 mW at full load, the clock network
takes 13.31 mW (41.2%), the flops' clock pins 6.23 mW and their data 5.00
mW, hold buffers 0.73 mW and the logic 7.04 mW.

The picture ``runs/r26_final.png`` shows the trim's final database
(``scripts/layout_picture.py``).

Not run or open
---------------

- ``scripts/release_signoff`` of this run ended RELEASE SIGNOFF FAIL on the
  ``rebuilt`` check, because the committed views were an earlier build's.
  The passing sign-off run was made on the same build after its views were
  committed, so it is not one ``make signoff`` from a clean checkout; run
  r27 is.
- The dfi_clk insertion, 345.2 ps at SS, meets the specification's 350 ps
  and misses the 340 ps release goal.
- The netlist fills 57.9% of the frozen core against the starting
  utilization's 54% +- 3 (floorplan check UNMET).
