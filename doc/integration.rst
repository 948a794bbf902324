Skua-EINJ integration notes
===========================

``ddr5_einj`` goes inline on the DFI bus of one DDR5 subchannel, with the
controller's DFI on its west edge and the PHY's on its east edge. It passes
commands and write data with a fixed latency of five dfi_clk cycles, and the
alert from the PHY back with a fixed latency of two. The validation chip
places four copies, one per subchannel, and they share nothing: each copy has
its own clocks, resets, AHB slave, trace port and scan chains.

Release 2.3 (commit e54424d) is the one to integrate: it is the last
closed release. It carries the faults of the retry tracker's write checks
that releases 2.4 and 2.5 mend (release notes). Release 2.5 holds those
mends, and its layout is finished and was signed off on its build (run
r32, views in ``views/2.5/``), but it is not closed: its netlist misses
the specification's starting utilization by far, and no one-run sign-off
from a clean checkout was made. It is built to replace release 2.3
without a change at the chip's floorplan: the same ports, pins, pin
order, outline and M9 supply pins. Release 2.4 was never closed and goes to no chip. What release 2.5
changes against release 2.3 is given in the next section, what release 2.3
changed against 2.2 in the one after, and so on back to release 2.1 against
2.0. The sections after those compare release 2.0 with release 1.2 and
describe release 1.2 with its figures, from the routed database of run r14
unless another run is named. They hold for release 2.5 wherever the
sections before them give no figure of their own.

Release 2.5 against release 2.3
-------------------------------

Release 2.5 changes only the retry tracker, and what software reads of it
(retry section, Entries without a record):

- An entry without a record keeps its class (WR or not) for the last 1024
  commands, and for as long as its list lives when an overlap carries it,
  so the replays after it are still paired with their stored copies. Where
  release 2.3 gave RETRY_NOT_RECORDED for a long list or a carried head,
  a changed replay now gives RETRY_DATA.
- A WR whose burst arrived in part or in whole as a replay of an open check
  has no stored copy, so its exact replay ends RETRY_NOT_RECORDED where
  release 2.3 gave RETRY_DATA on every device.
- An entry without a record that a command of the other class takes ends
  the pairing of replays with stored copies (the mend of release 2.4), so
  such a retry ends RETRY_NOT_RECORDED where release 2.3 could give
  RETRY_DATA or never close.

The views of release 2.5 are in ``views/2.5/``. ``make v2`` writes them with
the netlist, SPEF and SDC per mode into ``build/ddr5_einj_v2_5/views``.
Release 2.5 is not closed (README), so these figures describe a layout
that no chip should take yet:

===============================  ==============  ==============
Per copy at TT                   Release 2.3     Release 2.5
===============================  ==============  ==============
Full load, sign-off (mW)         84.84           85.81
Standard cells at full load      32.34           33.31
Drop at full load, VDD           1.87%           1.86%
===============================  ==============  ==============

The figures come from runs r26 and r32. The dfi_clk registers without an
offset of release 2.5 see 324.2 ps on average at SS from an ideal edge at
the pin (251.4 ps at TT, 213.1 ps at FF), with a spread of 296.8 to 343.1
ps at SS, against 321.6 ps mean and 345.2 ps at the latest in release
2.3. Hold inside the block is +0.5 ps at its worst, and setup at SS +6.5
ps. In idle the standard cells of release 2.5 draw 1.378 mW, 4.2% of
their 32.690 mW at full load in the same run (``scripts/idle_power``,
release 2.3: 1.227 mW, 3.9%).

Release 2.3 against release 2.2
-------------------------------

Release 2.3 changes only the retry tracker, and what software reads of it:

- A replayed write carried in a check's tail (dropped after an earlier list
  was complete) is now compared with its stored copy, so a changed replay
  gives RETRY_DATA where release 2.2 gave RETRY_NOT_RECORDED, and such a
  check closes after the replay (``L + 8`` or ``L + 9``), not before it.
- A tail carried through several overlaps names each entry's own sequence
  in RETRY_WRONG and RETRY_NOT_RECORDED, up to four runs of sequences, and
  sequence 0 for an entry beyond them (retry section, Overlapping alerts).
- RETRY_DATA at an overlap's stream end between a replay's halves names the
  failing devices of both halves.

The views of release 2.3 are in ``views/2.3/``. ``make v2`` writes them with
the netlist, SPEF and SDC per mode into ``build/ddr5_einj_v2_3/views``. The
abstract's 987 pins and outline equal release 2.2's (``make lef-compare``),
and the view check held both timing models to the block at every load
index at SS, TT and FF (run r26).

===============================  ==============  ==============
Per copy at TT                   Release 2.2     Release 2.3
===============================  ==============  ==============
Full load, sign-off (mW)         83.58           84.84
Standard cells at full load      31.08           32.34
Idle, standard cells             1.190           1.227
Drop at full load, VDD           1.86%           1.87%
===============================  ==============  ==============

The figures come from runs r23 and r26. The dfi_clk registers without an
offset see 321.6 ps on average at SS from an ideal edge at the pin (249.8
ps at TT, 212.3 ps at FF), against 320.8, 249.4 and 211.8 ps in release
2.2, with a spread of 282.9 to 345.2 ps at SS, so the chip's dfi_clk timing
stays as for release 2.2. Hold inside the block is +4.1 ps at its worst,
and setup at SS +12.0 ps.

The port arcs moved as below (``make port-arcs`` on the final database of
each release, runs r23 and r26, figures in ps). ``mc_dfi_alert_n`` leaves
up to 35.7 ps later at SS, the other outputs up to 22.6 ps later, and the
setup needed at ``trc_ready`` and ``phy_dfi_alert_n`` is 61.3 and 30.4 ps
less, at ``mc_dfi_`` inputs 27.8 ps less, while the hold needed at
``trc_ready`` is 15.3 ps more and at ``mc_dfi_`` inputs 5.6 ps more, so the
chip's paths at these ports must be timed again with the new views.

=================================================  ===============  ===============
At SS (TT, FF)                                     Release 2.2      Release 2.3
=================================================  ===============  ===============
``phy_dfi_`` outputs, clock to output max          698.7 (497.0,    713.3 (505.9,
                                                   385.2)           390.6)
``phy_dfi_`` outputs, clock to output min          435.1            438.0
``mc_dfi_alert_n``, clock to output max / min      714.2 / 474.2    749.9 / 489.7
``ahb_`` outputs, clock to output max / min        505.7 / 417.9    528.3 / 421.0
``trc_`` outputs, clock to output max / min        559.3 / 493.7    575.6 / 501.1
``mc_dfi_`` inputs, setup / hold                   239.0 / 206.5    211.2 / 212.1
``phy_dfi_alert_n``, setup / hold                  -92.9 / 210.4    -123.3 / 203.7
``ahb_`` inputs, setup / hold                      36.3 / 221.0     38.9 / 216.2
``trc_ready``, setup / hold                        240.0 / 205.4    178.7 / 220.7
=================================================  ===============  ===============

Release 2.2 against release 2.1
-------------------------------

The views of release 2.2 are in ``views/2.2/``. ``make v2`` writes them with
the netlist, SPEF and SDC per mode into ``build/ddr5_einj_v2_2/views``. The
abstract's 987 pins and outline equal release 2.1's (``make lef-compare``).
Both timing models are timed on the block at every load index, and the
view check held both to the block at every index in runs r22 and r23.

Two of the repairs change what a chip's software sees: a list left empty by
one-UI drops ends as RETRY_NOT_RECORDED where release 2.1 gave RETRY_PASS,
and ``hresetn`` alone no longer performs the last completed access again.

===============================  ==============  ==============
Per copy at TT                   Release 2.1     Release 2.2
===============================  ==============  ==============
Full load, sign-off (mW)         82.72           83.58
Standard cells at full load      30.22           31.08
Idle, standard cells             1.176           1.190
Drop at full load, VDD           1.86%           1.86%
===============================  ==============  ==============

Release 2.1's idle figure is the mended ``scripts/idle_power`` on release
2.1's own dumps; the other figures come from runs r21 and r22. The dfi_clk
registers without an offset see 320.8 ps on average at SS from an ideal edge
at the pin (249.4 ps at TT, 211.8 ps at FF), against 311.0, 240.8 and 203.7
ps in release 2.1, with a spread of 287.6 to 345.7 ps at SS, so the chip
must feed ``dfi_clk`` about 10 ps earlier. Hold inside the block is +5.8 ps
at its worst, and setup at SS +1.8 ps.

The port arcs moved as below (``make port-arcs`` on the final database of
each release, runs r21 and r23, figures in ps). The PHY-side outputs leave
up to 46.6 ps later at SS, so the chip's paths from them must be timed
again with the new views.

=================================================  ===============  ===============
At SS (TT, FF)                                     Release 2.1      Release 2.2
=================================================  ===============  ===============
``phy_dfi_`` outputs, clock to output max          652.1 (462.5,    698.7 (497.0,
                                                   355.5)           385.2)
``phy_dfi_`` outputs, clock to output min          421.3            435.1
``mc_dfi_alert_n``, clock to output max / min      714.3 / 484.1    714.2 / 474.2
``ahb_`` outputs, clock to output max / min        512.9 / 405.7    505.7 / 417.9
``trc_`` outputs, clock to output max / min        575.7 / 496.1    559.3 / 493.7
``mc_dfi_`` inputs, setup / hold                   230.3 / 189.8    239.0 / 206.5
``phy_dfi_alert_n``, setup / hold                  -95.9 / 189.0    -92.9 / 210.4
``ahb_`` inputs, setup / hold                      51.3 / 193.3     36.3 / 221.0
``trc_ready``, setup / hold                        186.8 / 212.3    240.0 / 205.4
=================================================  ===============  ===============

Release 2.1 against release 2.0
-------------------------------

The views of release 2.1 are in ``views/2.1/``: the abstract, max and min
Liberty at SS, TT and FF and the offset schedule. ``make v2`` writes them
with the netlist, SPEF and SDC per mode into ``build/ddr5_einj_v2_1/views``.
The abstract's pins and outline equal release 2.0's, and its obstructions
start at y = 2.059 um in place of 2.053 um. Both timing models are timed on
the block at every load index, as in release 2.0.

===============================  ==============  ==============
Per copy at TT                   Release 2.0     Release 2.1
===============================  ==============  ==============
Full load, sign-off (mW)         82.72           82.72
Standard cells at full load      30.22           30.22
Drop at full load, VDD           1.86%           1.86%
Drop at full load, VSS           1.50%           1.49%
===============================  ==============  ==============

The dfi_clk registers without an offset see 311.0 ps on average at SS from
an ideal edge at the pin (240.8 ps at TT, 203.7 ps at FF), against 312.1,
243.1 and 206.7 ps in release 2.0, with a spread of 270.7 to 338.5 ps at
SS. The decode slot gate now hangs on the root of the tree, so the decode
group keeps its offset plan within 7.2 ps at every corner. Hold inside the
block is +5.0 ps at its worst, and the advice of the next section on timing
the block's inner hold paths flat stands.

The port arcs at 4 fF, in ps, with release 2.0's figure first
(``build/ddr5_einj_v2_1/port_arcs.rst`` after ``make port-arcs``):

===============================================  ==============  ==============  ==============
Figure                                           SS              TT              FF
===============================================  ==============  ==============  ==============
``mc_dfi_`` inputs setup                         226.6 / 230.3   129.6 / 136.9   79.5 / 85.7
``mc_dfi_`` inputs hold                          198.6 / 189.8   166.8 / 161.6   151.6 / 148.1
``phy_dfi_alert_n`` setup                        -76.8 / -95.9   -89.1 / -100.5  -94.0 / -101.1
``phy_dfi_alert_n`` hold                         179.4 / 189.0   158.2 / 163.4   148.7 / 150.6
``phy_dfi_`` outputs, max clock to output        679.2 / 652.1   483.8 / 462.5   376.1 / 355.5
``phy_dfi_`` outputs, min clock to output        430.0 / 421.3   321.5 / 314.8   263.2 / 257.6
``mc_dfi_alert_n``, max clock to output          752.4 / 714.3   544.8 / 517.0   429.7 / 407.8
``mc_dfi_alert_n``, min clock to output          493.3 / 484.1   368.7 / 362.7   300.9 / 296.0
===============================================  ==============  ==============  ==============

Outputs come 5 to 9 ps earlier at their shortest and 21 to 38 ps earlier at
their longest. The controller's DFI inputs need 3 to 9 ps less hold and 4 to
7 ps more setup, and ``phy_dfi_alert_n`` needs 7 to 19 ps less setup and 2
to 10 ps more hold. A chip closed against release 2.0 therefore loses up to
9 ps of hold where it captures the block's outputs, up to 7 ps of setup
where it drives the controller's DFI inputs and up to 10 ps of hold at
``phy_dfi_alert_n``, and gains the rest.

Release 2.0 against release 1.2
-------------------------------

The views of release 2.0 are in ``views/2.0/``: the abstract, max and min
Liberty at SS, TT and FF and the offset schedule. At commit 24ecda4, ``make
v2`` followed by ``make BUILD_DIR=build/ddr5_einj_v2 views`` writes them with
the netlist, SPEF and SDC per mode. Both timing models of release 2.0 are timed
on the block at every load index, so the max and min output tables agree with
the block's extracted timing at any load (0.01 ps at 4 fF on the final
database, every index within 1 ps in ``make view-check``), and no output needs
to be timed flat for its load.

===============================  ==============  ==============
Per copy at TT                   Release 1.2     Release 2.0
===============================  ==============  ==============
Full load, sign-off (mW)         89.22           82.72
Standard cells at full load      36.72           30.22
Macros at full load              52.50           52.50
Idle, standard cells             1.550           1.166
Idle, macros (Liberty)           2.11            2.11
Drop at full load, VDD           1.87%           1.86%
Drop at full load, VSS           1.64%           1.50%
Left to the chip, VDD / VSS      1.13% / 1.36%   1.14% / 1.50%
===============================  ==============  ==============

Full load is sign-off's figure over the stream window of the workload run
(run r16 for release 1.2, run r18 for release 2.0), with the macros counted
at their Liberty power plus the specification's allowance. The idle figures
come from ``scripts/idle_power``, which times its session with ideal clocks
and so reads the clock tree about 1 mW low at full load (29.66 mW of
standard cells against sign-off's 30.22 mW on release 2.0). The four copies
draw 26 mW less than with release 1.2 at full load.

The dfi_clk registers without an offset see 312.1 ps on average at SS from
an ideal edge at the pin (243.1 ps at TT, 206.7 ps at FF), against 326.7,
255.7 and 218.7 ps in release 1.2. The chip must feed ``dfi_clk`` early by
the new latency. The spread is wider (280.8 to 342.5 ps at SS), within the
specification's skew of 80 ps, and the offset groups stay within 20 ps of
plan at every corner.

Hold inside the block is +5.0 ps at its worst (FF, in both ``func`` and
``shift``, run r18), timed on the block alone with its own extraction. The
block has not been timed flat inside a chip. The sign-off command's notes on
closing (topic closing, the ASAP7 part) report hold inside a block 4 to 6 ps
worse in flat chip timing than alone, on another ASAP7 design. So the chip
should time the block's inner hold paths in its own flat run, with the
block's netlist and SPEF, rather than take the 5.0 ps as kept.

The port arcs at 4 fF, in ps, with release 1.2's figure first:

===============================================  ==============  ==============  ==============
Figure                                           SS              TT              FF
===============================================  ==============  ==============  ==============
``mc_dfi_`` inputs setup                         208.6 / 226.6   116.4 / 129.6   68.0 / 79.5
``mc_dfi_`` inputs hold                          225.7 / 198.6   184.4 / 166.8   164.6 / 151.6
``phy_dfi_alert_n`` setup                        -105.8 / -76.8  -110.1 / -89.1  -110.5 / -94.0
``phy_dfi_alert_n`` hold                         203.1 / 179.4   176.0 / 158.2   163.4 / 148.7
``phy_dfi_`` outputs, max clock to output        726.5 / 679.2   522.3 / 483.8   407.6 / 376.1
``phy_dfi_`` outputs, min clock to output        435.4 / 430.0   327.6 / 321.5   269.9 / 263.2
``mc_dfi_alert_n``, max clock to output          783.7 / 752.4   600.1 / 544.8   498.4 / 429.7
``mc_dfi_alert_n``, min clock to output          502.9 / 493.3   378.5 / 368.7   311.3 / 300.9
===============================================  ==============  ==============  ==============

Outputs come 5 to 11 ps earlier at their shortest and 31 to 69 ps earlier at
their longest. The DFI inputs need 13 to 27 ps less hold and 11 to 29 ps
more setup. So a chip closed against release 1.2 loses up to 11 ps of hold
where it captures the block's outputs and up to 29 ps of setup where it
drives the block's inputs, and gains the rest. The AHB and trace ports move
by at most 26 ps. The full tables are in ``build/ddr5_einj_v2/port_arcs.rst``
after ``make port-arcs``.

Placement
---------

The block is a hard macro of 136.89 x 205.20 um with its long edges west and
east. It must face the controller with its west edge and the PHY with its
east edge, so it is placed in R0. A copy mirrored north to south (MX) would
keep those edges, but its AHB, trace and scan pins would then face south, and
that orientation has not been checked. The abstract declares no symmetry.

===============  ======================  =============================================
Edge             Layer, pitch            Pins
===============  ======================  =============================================
West             M4, 0.192 um            controller DFI (``mc_dfi_``), y 64.3 to 141.0 um
East             M4, 0.192 um            PHY DFI (``phy_dfi_``), ``dfi_clk`` and ``dfi_rst_n``,
                                         y 64.3 to 141.0 um
North            M5, 0.336 um            AHB, trace and scan ports, ``hclk``, ``hresetn``,
                                         ``trc_clk``, ``trc_rst_n``, x 66.0 to 129.9 um
South            none                    no pins
===============  ======================  =============================================

The DFI pins lie in the same order on both edges, so bit ``i`` of
``mc_dfi_wrdata`` enters at the same height as bit ``i`` of ``phy_dfi_wrdata``
leaves. The controller's DFI drivers and the PHY's DFI receivers should be
placed level with the pin bands, so that each bit runs straight.

Every layer from M1 to M9 is one obstruction over the outline above
y = 2.059 um in release 2.1, so no chip wire may cross the block on any layer. The bottom
2 um strip is free of block shapes and left open. Routes to the pins leave
each edge on the pin layer. Other macros and standard cells should keep at
least the pin channel that the chip's router needs beside the west, east and
north edges, because 396 pins leave the west edge and 398 the east edge within
77 um. The block has no pins on its south edge, so another block can abut it
there.

Clocks
------

===============  ========  ===============================  =====================
Port             Period    Source                           Pin
===============  ========  ===============================  =====================
``dfi_clk``      1111 ps   memory PLL through the PHY       east, y 102.72 um
``hclk``         4000 ps   chip fabric, asynchronous        north, x 88.90 um
``trc_clk``      2500 ps   chip trace fabric, asynchronous  north, x 66.05 um
``scan_clk``     10 ns     tester, shift mode only          north, x 118.46 um
===============  ========  ===============================  =====================

dfi_clk, hclk and trc_clk are asynchronous to each other, and every crossing
between them is inside the block. Each clock enters a clock mux at its root,
which selects ``scan_clk`` while ``scan_mode`` is high.

The Liberty view carries each clock's insertion as its shortest and longest
tree path over the registers, from an ideal edge at the block's pin. The chip
adds the delay of its own driver into the pin (12.0 fF at ``dfi_clk`` at SS).
The figures below are the rising edge in the release 1.1 views.

===========  ==========  ==========  ==========
Clock        SS (ps)     TT (ps)     FF (ps)
===========  ==========  ==========  ==========
``dfi_clk``  251 to 357  194 to 281  163 to 242
``hclk``     267 to 344  202 to 260  167 to 216
``trc_clk``  243 to 387  185 to 295  153 to 245
===========  ==========  ==========  ==========

The spread of dfi_clk includes the early SRAM and decode groups below. The
registers without an offset see 326.7 ps on average at SS (255.6 ps at TT,
218.7 ps at FF, in the offset schedule), and the registers on port paths lie
among them. The chip must feed ``dfi_clk`` to the block early by that
latency, so that the block's port registers are clocked together with the
controller and PHY flops they exchange data with. hclk and trc_clk each have
a delay chain behind their root mux that brings them close to the dfi_clk
mean, which keeps the crossings' hold in shift mode, and the chip matches
them to its AHB and trace logic in the same way.

Offset schedule
---------------

Inside the block two groups of dfi_clk sinks are clocked early on purpose.
The SRAM clock pins lead so that an SRAM read has more of the cycle to reach
its capture registers, and the decode slot registers lead so that the shadow
loop and the trigger compare start earlier. Both are internal to the block.
No port register is in an early group, and the Liberty's port arcs already
include every offset, so the chip needs no action for them. They matter to
the chip only when it times the block flat, and then the clock tree of the
netlist and SPEF carries them as built.

``views/ddr5_einj_offsets.txt`` is the schedule as handed off, written by
``make views`` from the final database. It lists each group's members, the
paths it serves, and its planned and built latency at SS, TT and FF. Its
latencies count from an ideal edge at the block's pin, as the Liberty does.
The clock report among the project's own checks counts from behind the BUFx4 port
driver of the functional constraints instead, so its latencies are higher by
that driver's delay (25.6 ps at SS, 13.9 ps at TT, 8.7 ps at FF), while the
offsets are the same.

=========  =======  ===============  ===============  ===============
Group      Members  SS plan / built  TT plan / built  FF plan / built
=========  =======  ===============  ===============  ===============
nominal    12,413   302 / 326.7      227 / 255.7      182 / 218.7
SRAM       7        -70 / -62.5      -51 / -52.4      -40 / -48.4
decode     305      -60 / -57.0      -44 / -45.7      -35 / -40.6
FIFO       1        0 / -7.0         0 / 0.3          0 / 4.3
=========  =======  ===============  ===============  ===============

The figures are those of the release 1.2 views (run r16). The nominal row
gives the mean latency in ps, and the other rows the offset of the group's
mean from it. The SRAM clock pins lie from -68.1 to -55.7 ps at SS, from -55.9
to -48.9 ps at TT and from -51.3 to -44.9 ps at FF, so every macro is within
14.3 ps of its plan at every corner, against the 20 ps that the specification
allows. Release 1.0 had write-store macro 1 20.2 ps early of its FF plan, and
the SRAM trim of release 1.1 closed that. The grid ECO of release 1.2 moved
the group's earliest and latest pin by at most 0.6 ps. The FIFO's write clock
has no planned offset and lands within 7 ps of the nominal mean at every
corner.

Resets
------

The resets are active low and each is synchronized inside the block, so they
may be asserted and released at any time, in any order and each alone. A reset
must be held for its minimum length while every clock of the block runs. A
shorter pulse leaves the block in an undefined state.

=============  ==================  ==============
Reset          Minimum length      At the period
=============  ==================  ==============
``dfi_rst_n``  16 dfi_clk cycles   17.8 ns
``hresetn``    8 hclk cycles       32 ns
``trc_rst_n``  16 trc_clk cycles   40 ns
=============  ==================  ==============

At power-up all three can be released together once every clock has run for
the longest of these lengths. A reset of one domain alone leaves the others
working. While the DFI domain is in reset, CS_n keeps passing to the PHY with
CA held at NOP, so ranks in self-refresh stay there, and AHB accesses end with
ERROR. An access while dfi_clk is stopped ends with ERROR after 64 hclk
cycles. An access whose address phase falls on the first hclk edge after
``hresetn`` ends takes two more wait states than usual.

The DFI path
------------

Only CA, CS_n, parity, write data, write enables and ALERT_n go through the
block. Chip integration must delay every other controller-to-PHY DFI signal
(update, low power, initialization, DRAM clock disable and
``dfi_rddata_en``) by five dfi_clk cycles outside the block, so that it keeps
its DFI timing against the commands and write data. Every PHY-to-controller
signal that is timed against ALERT_n must be delayed by two cycles. Without
the delay an update or a low-power request overtakes the commands ahead of it
by five cycles. Read data does not pass through the block.

Commands and their write data keep their timing to each other, so the
controller's DFI write latency is what the PHY needs. The controller must
allow for the rest:

======================================  ============================================
What the controller sees                Change with the block in line
======================================  ============================================
Read data after ``dfi_rddata_en``       five cycles later (the delayed enable)
ALERT_n after a bad command or write    seven cycles later (five out, two back)
ALERT_n after the PHY reports it        two cycles later
======================================  ============================================

The controller's retry logic must accept the longer alert latency. The block
supports 1N mode and BL16 only, and it needs a write latency of at least
8 phases (WRLAT), below which write bursts are neither injected nor checked.

Port timing
-----------

The block was closed against the outside delays of the specification, counted
from the mean clock arrival at its registers at SS with 5% OCV. The chip must
keep its part of every port path within them.

==================================  ==========================  ==========================
Ports                               Outside delay, max          Outside delay, min
==================================  ==========================  ==========================
Controller inputs (``mc_dfi_``)     450 ps                      0 ps
``mc_dfi_alert_n``                  450 ps                      0 ps
PHY outputs (``phy_dfi_``)          600 ps                      0 ps
``phy_dfi_alert_n``                 550 ps                      0 ps
AHB (``ahb_``), each way            1800 ps                     0 ps
Trace (``trc_``), each way          1200 ps                     0 ps
==================================  ==========================  ==========================

The Liberty views state what the block needs at its pins. Each corner has a
max model (``ddr5_einj_ss.lib``) and a min model (``ddr5_einj_ss_min.lib``),
which the chip reads as that corner's pair (``read_liberty -max`` and
``read_liberty -min`` in OpenSTA). The min model is the max model with every
output's clock-to-output tables taken from the block's shortest path, so the
chip's hold checks at the outputs see the earliest data. Inputs, clock tree
paths and capacitances are the same in both. Their figures are from an ideal
clock edge at the block's clock pin, with no derate and no uncertainty.

The first table gives the worst port of each group in the views of release
1.2: the setup and hold that an input needs, and the clock-to-output that an
output gives in the max and in the min model. Setup and hold are the larger
of the rise and fall constraints. Clock-to-output is the larger of rise and
fall in the max model and the smaller in the min model, read from the
model's table at a 4 fF load plus the pin's own capacitance, which is the
load that the timer gives a model pin with 4 fF on it. The second table gives
the block's own longest and shortest clock-to-output for each output group,
timed on the final database with the views' parasitics and constraints, one
corner a session, with no derate and 4 fF on every output. Each is a data
arrival at the port, counted from the clock edge at the block's clock pin,
so no output delay is in it.

===============================================  ==============  ==============  ==============
Figure (ps)                                      SS              TT              FF
===============================================  ==============  ==============  ==============
``mc_dfi_`` inputs setup / hold                  208.6 / 225.7   116.4 / 184.4   68.0 / 164.6
``phy_dfi_alert_n`` setup / hold                 -105.8 / 203.1  -110.1 / 176.0  -110.5 / 163.4
``ahb_`` inputs setup / hold                     97.7 / 232.7    49.7 / 181.6    20.2 / 155.0
``trc_ready`` setup / hold                       183.3 / 212.4   96.8 / 170.3    45.9 / 146.7
``phy_dfi_`` outputs clock to output, max / min  726.5 / 435.4   522.3 / 327.6   407.6 / 269.9
``mc_dfi_alert_n`` clock to output, max / min    783.7 / 502.9   600.1 / 378.5   498.4 / 311.3
``ahb_`` outputs clock to output, max / min      525.1 / 415.2   378.5 / 301.1   298.8 / 238.1
``trc_`` outputs clock to output, max / min      582.4 / 508.7   420.3 / 371.2   333.0 / 292.3
===============================================  ==============  ==============  ==============

=======================  =============  =============  =============
Longest / shortest (ps)  SS             TT             FF
=======================  =============  =============  =============
``phy_dfi_`` outputs     726.8 / 435.4  522.5 / 327.6  407.9 / 269.9
``mc_dfi_alert_n``       784.0 / 502.9  600.4 / 378.5  498.7 / 311.3
``ahb_`` outputs         525.4 / 415.2  378.7 / 301.1  299.1 / 238.1
``trc_`` outputs         582.6 / 508.7  420.6 / 371.2  333.2 / 292.3
=======================  =============  =============  =============

Generated by ``scripts/port_arcs.tcl`` (``make port-arcs``) from the release 1.2 database of run r16, ``6_final.odb`` (MD5 bbf4dc6302603c88a068b433c5c47ac4) with the views/ddr5_einj.spef, views/ddr5_einj_*.lib and views/ddr5_einj_*_min.lib beside it. At every output and corner the longest clock to output agrees with the max model's arc within 0.62 ps, and the shortest with the min model's arc within 0.01 ps.

The max model alone gives each output one arc, from its longest path, so a
chip that reads only the max model checks hold at the outputs up to 21.2 ps
too optimistically at the PHY outputs at FF, and up to 176.0 ps at
``mc_dfi_alert_n`` (release 1.1, run r15). That arc comes from the reset mask behind the DFI reset
synchronizer (``u_dfi_reset_sync``), while the alert itself leaves the
forward register (``u_alert.forward_q``) sooner. The chip must therefore read
the min model of each corner for hold.

The min model's tables are timed with the external load on the port set to
each table index less the pin's own capacitance, and with the SPEF read
again after each load, because OpenSTA times a load set after the parasitics
only once they are read again. The max model's writer instead adds the
output driver's own table to the block's arrival, without the resistance of
the net to the pin. Both agree at light load, but they part as the load
grows. Timed in the same way as the min model, the longest path of release
1.1 lies within 0.46 ps of the max model at 2.88 fF, 1.37 ps at 11.52 fF and
38.6 ps at 184.3 fF (``phy_dfi_wrdata[163]`` at SS), and its slew 123 ps off
at 184.3 fF. At 184.3 fF the min model's arc then lies up to 11.0 ps over the
max model's at SS and 21.9 ps at FF. The chip's outputs carry about 4 fF, where
both models hold, but a chip that loads an output far beyond the first two
table indices must time that output flat.

From release 2.0 the max model's output tables are timed on the block in the
same way. One session a corner (``flow/views_liberty_min.tcl`` with
``VIEW_MAX_TABLES=block``) writes the model with ``write_timing_model``, times
the longest and the shortest path at every index, and writes both models from
the writer's text, so they differ from it only in the clock-to-output and
transition tables. The session reads both files back and stops, leaving
neither, if a table value is more than 1 ps from the block's timing or a max
clock-to-output lies under the min one. The writer's own text stays in the
build folder under ``liberty_writer/``. In ``scripts/bad_inputs`` that text,
put over the timed max model just before the read-back, stops the session at
``phy_dfi_wrdata[163]`` (its fall transition 123.11 ps off at 184.3 fF at SS)
with no model left. Written this way on the release 1.2
database of run r16, the max tables rose over the writer's as follows, and
the min models came out the same as those of release 1.2. The
``phy_dfi_wrdata[163]`` row gives the writer's arc and then the timed one.

=============================================  =============  =============  =============
Max model                                      SS             TT             FF
=============================================  =============  =============  =============
Over the writer's at 2.88 fF (ps)              0.17 to 0.46   0.17 to 0.45   0.17 to 0.45
Over the writer's at 184.3 fF (ps)             9.56 to 38.62  8.63 to 37.90  8.37 to 37.43
``phy_dfi_wrdata[163]`` rise at 184.3 fF (ps)  853.0 / 891.6  598.7 / 636.6  460.8 / 498.2
Least max over min, writer's tables (ps)       -10.97         -18.10         -21.86
Least max over min, timed tables (ps)          18.82          12.42          8.95
=============================================  =============  =============  =============

The least margin of the timed pair is at ``ahb_hresp`` falling at every
corner. The port's slew on the shortest path can exceed the longest path's by
up to 0.69 ps at heavy load (``phy_dfi_wrdata[296]`` at 92.16 fF at SS), so
the min transition tables are not held under the max ones.

As an example, a controller input may reach the block's pin up to
1111 - 208.6 = 902.4 ps after the dfi_clk edge at the pin at SS, before
uncertainty and derates. The specification's budget counts from the mean
register clock, 326.7 ps after the pin at SS in the offset schedule, and
lets the input arrive by 326.7 + 450 = 776.7 ps. The block needs less than
its budget at the controller side, but the chip must still meet the budget.

The timing model carries no port delays, no OCV derate and no clock
uncertainty, and the chip applies its own. It carries no shift-mode arcs, so
the chip times scan shift flat with ``ddr5_einj_shift.sdc``. Inputs should be
driven at least as sharply as by the BUFx4_ASAP7_75t_R that the block was
closed with, because the input arcs are single values taken with an ideal
edge at the pin. A 20 ps edge at every input moved them by 2 to 5 ps at SS.

Power
-----

The supply pins are the block's M9 straps, six for VDD and six for VSS, each
1.2 um wide and running the height of the core (y 2.15 to 203.05 um). VSS
straps sit at x = 6.56 + 21.6 k um and VDD straps at x = 8.76 + 21.6 k um
(k = 0 to 5, left edges). M8 carries the block's own horizontal straps and
M1 to M7 its rails and signals. Because the abstract blocks M9 everywhere but
on these pins, the chip's M9 grid connects by landing its own straps on them
at the same x positions and widths. The chip must not run other M9 metal over
the block.

In release 1.2 M8 carries a VDD and a VSS strap every 10.8 um, each with a
row of stacks down to the M5 straps, where releases 1.0 and 1.1 had one every
21.6 um. The M9 pins are the same in every release.

The specification allows 3% static drop per rail, shared between the block
and the chip because their drops add. Release 1.2 is judged at full load:
sign-off takes its power over the stream window of the workload run (89.2 mW
at TT, 36.7 mW of it in standard cells) and feeds the block's grid from its
M9 pins. The block then drops 1.87% on VDD and 1.64% on VSS (run r16). That
leaves the chip's grid 1.13% on VDD and 1.36% on VSS, from its supply up to
the block's pins, for each of the four copies.

Sign-off's power counts each macro at its Liberty power plus the
specification's allowance, so a 256x64 macro counts 6.55 mW and the FIFO
3.63 mW, above the specification's 4 mW and 3 mW. The drop is therefore
taken with more macro current than the specification asks, and the
locked allowance is left as it is. The macro figures rest on the typical-only
SRAM views and are estimates.

The configurations of releases 1.0 and 1.1 take their drop at the average
over the whole workload run (52.1 mW), where it is 2.20% on VDD and 1.80%
on VSS. Taken at full load, the 1.1 grid drops 2.90% on VDD and 2.94% on
VSS (run r16), which leaves the chip almost nothing. Chip integration
should use the 1.2 figures and the 1.2 GDS.

Power figures
~~~~~~~~~~~~~

Two power figures of the block are in the records, and they answer
different questions. Sign-off's power check gave 52.08 mW at TT in run r14,
of which it counted 38.69 mW as macros, so about 13.4 mW are standard cells.
``scripts/idle_power`` gives 35.96 mW of standard cells at full load on the
same netlist and parasitics. Both run the bench on the final netlist
with a 1111 ps dfi_clk and annotate every cell pin from a zero-delay
simulation, so neither counts glitches. Both time the netlist at TT with the
functional constraints (port drivers and 4 fF loads) and extracted
parasitics, and both count the clock tree, the clock gates, the flops and
the logic.

They differ in the time over which the activity is averaged, and in the
macros. The workload run lasts 1888.3 ns, but the stream fills only the
window that the bench marks with ``workload_start_ns`` and
``workload_end_ns`` (768.8 to 1177.7 ns, 368 dfi_clk cycles, 21.7% of the
run). Before the window the bench resets the block, programs four trigger
entries over AHB and starts the stream. After it the stream drains and the
bench reads the counters and entries back over AHB. Neither part carries
the stream. The sign-off configuration sets no window,
so sign-off averages over the whole run, while ``idle_power`` dumps the
window alone. Sign-off also adds the specification's macro allowance of
4 mW for each 256x64 macro and 3 mW for the FIFO (31 mW in all) to the
macros' own Liberty power, and ``idle_power`` leaves the macros out.

This was checked with ``make power-windows`` (``scripts/power_windows``),
which dumps the whole workload run from the simulation that ``idle_power``
builds and times it in the same way as the window, on the release 1.0
database of the r14 rebuild. The whole run gives 13.17 mW of standard cells
against sign-off's 13.4 mW, and 7.72 mW of Liberty macro power, which with
the 31 mW allowance comes to 38.72 mW against sign-off's 38.69 mW. The 0.2 mW between this check's 51.89 mW and
sign-off's 52.08 mW was not traced further. Outside the window the standard
cells draw 6.87 mW on average, 4.25 mW of it in the clock tree. At full load
the standard cells' 35.96 mW are 24.77 mW of internal power, 10.96 mW of
switching and 0.23 mW of leakage.

==========================  ============  ===========  ===========
Power at TT (mW)            Whole run     Full load    Idle
==========================  ============  ===========  ===========
Sequential                  3.95          10.77        0.30
Combinational               2.10          7.70         0.07
Clock tree and gates        7.11          17.48        1.18
Standard cells              13.17         35.96        1.55
Macros, Liberty             7.72          21.48        2.11
Macros, allowance           31.00         not added    not added
Total                       51.89         57.43        3.66
==========================  ============  ===========  ===========

The whole run is 0 to 1888.3 ns of the workload run, full load is its
window, and idle is the window of the idle run (1592.3 to 2258.7 ns,
600 cycles). The figures are from the release 1.0 database, run r14 rebuild
(commit 75772c1), with ``6_final.v`` and ``6_final.spef``. The
macro figures rest on the typical-only SRAM views and are estimates.

On the release 1.1 database (run r15) sign-off gives 52.087 mW, and
``scripts/idle_power`` gives 35.963 mW at full load and 1.550 mW in idle, so
the three buffers of the ECO change none of the figures above by more than
0.01 mW.

For the chip's power budget each copy should be taken at 67.0 mW at full
load, which is the 35.96 mW of standard cells in the workload window and
the 31 mW macro allowance (the macros' Liberty gives 21.48 mW there). In
idle a copy draws 3.66 mW, which is 1.55 mW of standard cells and the
macros' 2.11 mW from their Liberty, both in the idle window. Sign-off's
52.08 mW is an average over a run that is mostly set-up and read-back, and
is neither figure.

Scan and modes
--------------

The block has two modes. In ``func`` ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1 and every flop runs on ``scan_clk``. ``scan_mode`` is
static and must be tied low in functional use. There are 16 chains,
``scan_in[i]`` to ``scan_out[i]``, none of which crosses a clock domain. The
scan flops (SDFH) have only an inverted output, so a chain's data can come
out inverted, and the chain report gives each chain's length and inversion.
Scan ports are timed at a quarter of the scan_clk period each way.

SRAM models
-----------

The seven ``fakeram_256x64`` macros and the ``fakeregfile_128x64`` FIFO come
from the kit with a LEF and a typical-only Liberty view and no layout. The
block times them at every corner with that one view and a 10% derate in place
of the 5% OCV, so every figure that rests on them (SRAM read and write paths,
the SRAM group's hold, the macros' share of power and IR drop) is an estimate.
The GDS contains them as empty cells, so the chip must merge the real
memories' layouts before DRC and LVS, and the real memories' timing must be
checked against the same paths. The Liberty view of the block has no
register-to-register arcs, so the memories' timing does not reach the chip
through it.

Hand-off views
--------------

The views of release 1.2 come from the grid ECO's final database.
``make BUILD_DIR=build/ddr5_einj_eco2 views`` writes them into
``build/ddr5_einj_eco2/views/``, and the GDS is
``build/ddr5_einj_eco2/6_final.gds`` (``make views`` alone writes release
1.0's into ``build/ddr5_einj/``, and ``BUILD_DIR=build/ddr5_einj_eco1``
release 1.1's). The LEF is the same in all three releases, because the
abstract blocks M1 to M9 over the block and the supply pins did not move. Every view comes from the same database and
the same extraction. The LEF, the Liberty files and the offset schedule
are also kept in ``views/`` of the repository, and sign-off checks that they
equal the ones just built.

===========================  =========  ==========================================================
File                         Corner     Made by
===========================  =========  ==========================================================
``ddr5_einj.lef``            none       ``write_abstract_lef -bloat_occupied_layers``
``ddr5_einj.v``              none       ``write_verilog``, scan chains and clock tree included
``ddr5_einj.spef``           all        ``extract_parasitics``. The kit has one set of extraction
                                        rules, so one file serves every corner.
``ddr5_einj_func.sdc``,      all        ``write_sdc``, after the mode's constraints are read on the
``ddr5_einj_shift.sdc``                 extracted parasitics, as sign-off reads them
``ddr5_einj_ss.lib``,        each       ``write_timing_model`` in a session with only that
``ddr5_einj_tt.lib``,                   corner's libraries loaded
``ddr5_einj_ff.lib``
``ddr5_einj_ss_min.lib``,    each       ``flow/views_liberty_min.tcl``, the corner's max model with
``ddr5_einj_tt_min.lib``,               the shortest clock-to-output of every output, one session
``ddr5_einj_ff_min.lib``                a corner
``ddr5_einj_offsets.txt``    each       ``flow/views_offsets.tcl``, one session a corner
===========================  =========  ==========================================================

The written SDC files need nothing outside the views. Each port budget is
tied to one register whose clock arrives at the mean of its domain
(``-reference_pin``), whereas the SDC in ``constraints/`` measures that mean
each time it is read.

The timing models describe the ``func`` mode with ``scan_mode`` and
``scan_en`` low. Three details of how they are written matter at the chip:

- Each corner is written in a session of its own. With two corners loaded,
  the fast model took the slow clock-to-output (515 ps in place of 291 ps at
  ``phy_dfi_address[0]`` on the routed database of run r06), which would hide
  hold misses at the chip.
- The models are written from ``constraints/ddr5_einj_views.sdc``, which is
  the ``func`` SDC without port drivers and without the output load. The
  model writer counts a port's driving cell into every arc (27 ps at
  ``dfi_clk`` at SS), and it kept the 4 fF load inside every clock-to-output
  arc and then added the chip's load through the output table on top. The
  Liberty files of run r12 as first handed off carried that load twice, 8.5 ps
  too slow at SS and 4.0 ps at FF on ``phy_dfi_address[0]``, and the files now
  in ``views/`` do not.
- ``write_timing_model`` gives each output its longest path only, so the
  min models carry the shortest (see Port timing).

Two of the project's own checks hold the views to the block. ``make view-check``
(``scripts/view_check.tcl``) times the block on the extracted database at each
corner, in the model's conditions, and the model alone under a wrapper in
OpenSTA with the max and the min model, and compares setup, hold and the
longest and shortest clock-to-output port by port for the controller, PHY,
alert, AHB, trace and scan groups, and the clock tree paths. It fails on a
difference over 1 ps or on an arc that only one side has. On the r12 views the
largest difference was 0.56 ps (``phy_dfi_wrdata[272]`` at FF, from
interpolating the output table), and the scan ports have no arcs in either.
With the views of release 1.2 (run r16) every item passes at SS, TT and
FF, the longest clock-to-output within 0.62 ps and the shortest within
0.01 ps, and the min model is the max model
line for line outside the clock-to-output tables. Where the max models are
timed on the block (``VIEW_MAX_TABLES=block``, which make sets for release
2.0), the view check also loads every output with each table index less the
pin's own capacitance, on the block with the SPEF read again and under the
wrapper, and holds the clock-to-output and slew of every output at each edge
to the block within 1 ps in both models. It also fails where the max
clock-to-output lies under the min one. With the models written in this way
on the release 1.2 database, every item passed at SS, TT and FF, each within
0.0001 ps at every index, and the longest clock-to-output at 4 fF came
within 0.01 ps of the max model's arc. ``make abstract-check``
(``scripts/abstract_check.py``) compares the LEF with the GDS: outline, every
signal pin's name, layer and rectangle, labels, the VDD and VSS straps on M9,
no other metal on M8 and M9 than the supply, and every metal shape of M1 to M9
under the obstruction, with M1 to M7 closed over the core. All of these pass
on r12. Each check fails on a doctored input in ``scripts/bad_inputs``: a
model written with the port drivers and the load, the max model read as the
min one, the writer's own max model where the build's are timed on the block,
and an abstract with a moved pin, a pin on another layer, a missing
VDD strap and half of the M3 obstruction gone.
