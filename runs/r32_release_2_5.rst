Run r32: release 2.5 laid out and signed off on its build
=========================================================

What ran
--------

``make v2`` in a clean clone of commit 06d3d9c with an empty build folder,
on 12 layout threads. Its layout inputs (RTL, constraints, flow and
settings) are those of commit 3c6b7e9, which run r31 built until its
session ended, so run r32 is that build made again. It repeated run r31's
figures at every stage that both reached: 89,379 synthesized cells, the
tree's pad target of 331.8 ps with 50 pads taken out, 38,723 violations
after the first iteration of detailed routing and 0 after the last. The
layout flow took 127 minutes (run r31, beside other runs: about 4.5 hours
to its ECO routing).

On the flow's final database, extracted, the registers without an offset
saw 329.1 ps mean and 355.6 ps at the latest at SS (skew 55.5 ps), against
338.9 ps at the latest after the tree stage on placement wires. A scratch
query of that database (not in the tree) found 322 registers past the
specification's 350 ps and 1,081 past 345 ps, spread over about 40
branches, the latest being the burst unit's store registers
(``p3_store_data``), and every one of them below a delay buffer of the
tree's padding (``branch_delay_*``): the padding is set on placement wires
and the routed wires made the padded branches 15 to 20 ps later.

The clock trim ECO of the release (``eco/edit.tcl``, commit 3e18908) now
takes out, on the extracted routed database, the tree delay buffer nearest
above each register later than 345 ps at SS, where no register below it
then comes earlier than the earliest register of the tree. The first
``make v2`` of run r32 was stopped in the trim's finishing stage, before
that change; the trim stages were then made again with it in the same
clone and build folder, after ``git pull`` of commit 3e18908.

Trim
----

First trim (commit 3e18908)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trim stages took 45.3 minutes with GDS and views (edit 7.3, ECO
routing 11.8, finish and extraction 5.6 minutes). The late-register step
took out 33 tree delay buffers (all BUFx16f, 15.9 to 23.1 ps each at SS,
above 5 to 136 registers each) and predicted 347.2 ps at the latest; the
registers it could not reach lie below a clock gate whose pad sits above
the gate (the alert unit's remainder registers, 347.2 ps). The registers
made earlier launched into hold misses of up to 24.5 ps on wires without
parasitics, which the stage's repair closed with 230 hold buffers; the
ECO routing of 495 nets ended with 0 violations. From the trim's summary
(``eco1_summary.txt``, each corner in a session of its own, extracted):

.. code-block:: text

   Flops without an offset, ps
   ss  mean 329.1 -> 324.2, max 355.6 -> 343.1, skew 55.5 -> 46.3
   tt  mean 255.7 -> 251.4, max 279.0 -> 268.2, skew 48.7 -> 41.0
   ff  mean 217.0 -> 213.1, max 239.6 -> 232.4, skew 46.7 -> 42.3

   Decode slot group, ps off plan, earliest to latest member
   ss  plan -60: -2.4..7.9 -> -0.5..9.9
   tt  plan -44: -1.6..7.9 -> 0.0..9.5
   ff  plan -35: -1.5..8.2 -> -0.0..9.6

The SRAM pins took one delay buffer each on four store lanes and lie
within 10.2 ps of plan at every corner. The worst port paths kept their
slack within 3 ps (controller inputs +6.44 ps setup at SS, +4.16 ps hold
at FF). The final database holds 14,680.0 um2 of standard cells, with
3,299 hold buffers (240.5 um2, 1.6%).

The views of this trim were committed (commit b3dffa3) and pulled into the
clone, where ``SIGNOFF_JOBS=8 make signoff`` found the build up to date
and ran the sign-off command beside the own scripts. The sign-off run
failed one item before it was stopped:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 344 s
           fail hold/shift/FF: -0.001504 ns (at least 0), mc_dfi_address[40] to p1_address[40]_reg/D; 1 of 34989 endpoints miss, by 0.001504 ns in all

Lock, rebuilt (8 of 8 against the committed views), placement, size,
grid, structure, design, crossings, frozen (4 of 4), parasitics,
electrical, corners, bench (16 of 16), macros, LVS, coverage, routing and
power had passed; DRC, drop, clocks, goals, faults and the record had not
ended. The own clock report passed at every corner (SS: 343.1 ps at the
latest, 324.2 ps mean, skew 46.3 ps), and the own cell report failed on
utilization (68.5% of the free core against its 62%, item 3 below). The
trim's own hold repair times func mode only, while the shift-mode
constraints count the port delays from a register's clock, which the trim
moves. The run was stopped (its sign-off, own scripts and post steps) to
make the trim again with a shift-mode hold repair (commit 7f3f325,
``eco/shift_hold.tcl``), a stage between the edit and the ECO routing that
times the edited database in shift mode at SS, TT and FF. On this trim's
edited database it found -3.2 ps at FF on 2 endpoints and added 2 hold
buffers.

Second trim (commit 7f3f325)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone pulled commit 7f3f325 and ``make v2`` made again only the
stages after the edit, whose inputs had not changed: the shift-mode hold
repair (2 hold buffers, at FF from -3.2 ps to +2.0 ps on wires without
parasitics), the ECO routing of 499 nets (0 violations), the finish and
extraction, GDS and views. The final database holds 14,680.2 um2 of
standard cells with 3,301 hold buffers (240.6 um2), and its clock groups
are those of the first trim to 0.1 ps (SS: 324.2 ps mean, 343.1 ps at the
latest, skew 46.3 ps; TT 268.2 ps, FF 232.4 ps at the latest). Its views
replaced the first trim's in ``views/2.5/``.

Sign-off
--------

The views of the second trim were committed (commit 1f8f1b0) and pulled
into the clone, where ``SIGNOFF_JOBS=8 make signoff`` found the build up
to date and ran ``scripts/release_signoff``. The sign-off run took 45.4
minutes and ended:

.. code-block:: text

   FAIL  goals        6 of 8 items passed, 0 s
           fail power_mw: 85.808 (at most 85.5)
           fail standard_cell_power_mw: 33.306 (at most 33)
   SIGNOFF FAIL ddr5_einj-v2.5 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

Every other check passed, among them slack (36 of 36), clocks, DRC, LVS,
drop, frozen (4 of 4 against release 2.2's frame), rebuilt (8 of 8
against the committed views), bench (16 of 16), coverage, mutants and
faults (2 of 2). The two failing items are the release goals of power,
which the release's configuration keeps from release 2.0 (release 2.4:
85.10 and 32.60 mW in run r28). The
run wrote its 21 figures to ``runs/signoff.csv``.

==================================  ==============  ==============
Figure (sign-off unless named)      Release 2.3     Release 2.5
==================================  ==============  ==============
Setup at SS                         +12.0 ps        +6.5 ps
Hold, worst mode and corner         +4.1 ps         +0.5 ps
Power at full load                  84.84 mW        85.81 mW
Standard cells                      32.34 mW        33.31 mW
Synthesized cells                   65,270          89,379
Standard-cell area                  11,328.8 um2    14,680 um2
Wire                                544,169 um      673,740 um
Static drop, VDD and VSS            1.87%, 1.50%    1.86%, 1.49%
dfi_clk insertion, own report, SS   345.2 ps        343.1 ps
Skew, own report, SS                62.3 ps         46.3 ps
Hold buffers, own report            1.95%           1.64%
==================================  ==============  ==============

The drop figures are sign-off's worst case of each rail (13.0 and 10.4 mV
of 0.7 V). The own clock report passed at SS, TT and FF: 343.1, 268.2
and 232.4 ps at the latest (324.2, 251.4, 213.1 ps mean), skew 46.3, 41.0
and 42.3 ps, the SRAM pins -63.9, -52.3 and -47.2 ps and the decode group
-54.8, -38.8 and -30.1 ps from the nominal mean, each member within 10.2
ps of plan, and the clock-pin slew 50.1 ps at TT over 17,083 pins. The
own cell report failed on one item, the utilization of the free core
(68.5% against 62%), and passed the rest (hold buffers 1.64%, SLVT 7.2%,
95,330 cells placed).

The own scripts ran beside it, three at a time. At the time this record
was written (about 55 minutes in) the floorplan check had passed with its
one unmet target (utilization 69.8%), the cell report had failed on
utilization alone, and the clock report, path report, port arcs, view
check at SS, TT and FF, abstract check, LEF comparison (LEF COMPARE PASS
against release 2.3, and its moved copy caught), the four-state runs
(FOUR-STATE PASS, with the lost reset and the wrong AHB responses
caught), the gating check (GATING PASS over ten tests, and late enables
caught) and the scan shift (SCAN PASS, 17,075 flops in 16 chains) and
the idle power run (IDLE POWER PASS: standard cells 1.378 mW idle
against 32.690 mW at full load, 4.2%, limit 15%) had passed. In ``make check-scripts`` the bad inputs of the floorplan check,
the clock, path and abstract checks and the view checks had been caught,
and the cell report's bad input had not (below). The idle power run's
doctored input and the rest of the bad inputs had not ended; the session's landing stopped
them, so their results are unknown, and so are the port comparison, the
drop split and the power by part, which follow the own scripts.

Not run or open
---------------

- Release 2.5 is not closed. The sign-off run failed the release's two
  power goals, and the own cell report the utilization of the free core;
  both follow from the class storage of item 3 of the README's open items
  (about 3,100 more flops than release 2.4). Nothing was tried to lower
  the power.
- No ``make signoff`` from a clean checkout with an empty build folder was
  run for release 2.5: the views had to be committed between ``make v2``
  and ``make signoff``, and the trim was made twice in the same build
  folder (its first making stopped in its finishing stage, its second
  after the shift-mode hold stage was added). A one-run ``make signoff``
  would take about 3 hours of layout and 1.5 hours of checks.
- The first trim's sign-off run and own scripts were stopped before they
  ended; its figures above are those that had been written.
- The bad input of the cell report added no hold buffer on this netlist
  (the count came to -730), so the bad-input run of ``make check-scripts``
  could not fail three of its five items; commit 2a5d323 gives it a floor,
  and the cell report then failed all five items on the doctored copy,
  run by hand on this build. ``make check-scripts`` itself was not run
  again with it.
- The trim's late-register step reaches no pad above a clock gate; the
  latest registers left (347.2 ps predicted, the alert unit's remainder
  registers) sit below one, so the insertion's margin at SS is 6.9 ps.
- Hold is +0.5 ps at its worst, with the trim's hold margin of 2 ps in
  both modes on wires without parasitics for its new nets.
- The bench of the sign-off run is that of commit 1f8f1b0, without
  ``retry_class_sweep`` (commit b06d1ee); ``.ci/run`` on commit 2a5d323
  ran the bench with it (16 of 16 items).
