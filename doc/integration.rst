Skua-EINJ integration notes
===========================

``ddr5_einj`` goes inline on the DFI bus of one DDR5 subchannel, with the
controller's DFI on its west edge and the PHY's on its east edge. It passes
commands and write data with a fixed latency of five dfi_clk cycles, and the
alert from the PHY back with a fixed latency of two. The validation chip
carries four, one per subchannel, and they share nothing.

Latency in the DFI path
-----------------------

Only CA, CS_n, parity, write data, write enables and ALERT_n go through the
block. Every other controller-to-PHY signal (update, low power,
initialization, DRAM clock disable, and ``dfi_rddata_en``) must be delayed by
five dfi_clk cycles outside the block, so that it keeps its DFI timing against
the commands and write data. Every PHY-to-controller signal that is timed
against ALERT_n must be delayed by two cycles. Without the delay, an update or
a low-power request overtakes the commands ahead of it by five cycles.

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

Clocks and resets
-----------------

=============  ========  ======================================  =================
Port           Period    Source                                  Pins
=============  ========  ======================================  =================
``dfi_clk``    1111 ps   memory PLL through the PHY              east, middle
``hclk``       4000 ps   chip fabric, asynchronous               north
``trc_clk``    2500 ps   chip trace fabric, asynchronous         north
``scan_clk``   10 ns     tester, shift mode only                 north
=============  ========  ======================================  =================

dfi_clk reaches flops without a scheduled offset with at most 350 ps insertion
and 80 ps skew, to match the controller and PHY flops that the block exchanges
data with. The planned insertion is about 300 ps at SS and 180 ps at FF, and
the Liberty view carries the built values. The offset schedule lists the two
early groups (SRAM and decode), which are internal to the block.

The resets are active low. Each is synchronized inside the block, so it may be
asserted and released at any time, in any order, and alone. It must be held
for its minimum length while every clock runs:

=============  ==================  ==============
Reset          Minimum length      Duration
=============  ==================  ==============
``dfi_rst_n``  16 dfi_clk cycles   17.8 ns
``hresetn``    8 hclk cycles       32 ns
``trc_rst_n``  16 trc_clk cycles   40 ns
=============  ==================  ==============

A reset of one domain alone leaves the others working. While the DFI domain
is in reset, CS_n keeps passing to the PHY, with CA held at NOP, so ranks in
self-refresh stay there. AHB accesses then end with ERROR, and an access while
dfi_clk is stopped ends with ERROR after 64 hclk cycles.

Scan and modes
--------------

The block has two modes. In ``func`` ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1 and every flop runs on ``scan_clk``. ``scan_mode`` is
static and must be tied low in functional use. There are 16 chains,
``scan_in[i]`` to ``scan_out[i]``, none of which crosses a clock domain. The
scan flops (SDFH) have only an inverted output, so a chain's data can come
out inverted, and the chain report gives each chain's length and inversion. Scan ports are timed at a quarter of
the scan_clk period each way.

Power
-----

The supply pins are the block's M9 straps, and the chip grid lands on them.
Signal routing stays on M2 to M7, and M8 and M9 carry power only. The block
keeps its own static drop under 3% per rail, measured from its M9 pins at
the workload's power with 4 mW for each 256x64 macro and 3 mW for the FIFO.
The chip grid's drop adds to it, and the chip must budget its share above the
block's pins.

Hand-off
--------

``make`` builds the views that chip integration takes:

==================  ==========================================================
View                Contents
==================  ==========================================================
GDS                 the routed block with its macros as abstracts
LEF                 outline, pins on their edges, obstructions, M9 supply pins
Liberty             timing model at the slow and the fast corner
Netlist             the final Verilog netlist, scan included
SPEF                extracted parasitics for flat timing at the chip level
SDC                 constraints for ``func`` and ``shift``
Offset schedule     each early group with planned and built latency
==================  ==========================================================

The 256x64 and 128x64 macro views carry only a typical timing view, so timing
through them is derated by 10% and the figures that rest on them are
estimates.

Making and using the views
--------------------------

``make views`` writes the views from the final database into
``build/ddr5_einj/views/`` and streams the GDS to
``build/ddr5_einj/6_final.gds``. Every view comes from the same database and
the same extraction. The LEF and both Liberty files are also kept in
``views/`` of the repository, and sign-off checks that they equal the ones
just built.

========================  =========  ==========================================================
File                      Corner     Made by
========================  =========  ==========================================================
``ddr5_einj.lef``         none       ``write_abstract_lef -bloat_occupied_layers``
``ddr5_einj.v``           none       ``write_verilog``, scan chains and clock tree included
``ddr5_einj.spef``        SS and FF  ``extract_parasitics``. The kit has one set of extraction
                                     rules, so one file serves both corners.
``ddr5_einj_func.sdc``,   SS and FF  ``write_sdc``, after the mode's constraints are read on the
``ddr5_einj_shift.sdc``              extracted parasitics, as sign-off reads them
``ddr5_einj_ss.lib``      SS         ``write_timing_model`` in a session with only SS loaded
``ddr5_einj_ff.lib``      FF         the same, with only FF loaded
========================  =========  ==========================================================

The abstract makes every layer that the block uses (M1 to M9) one
obstruction over the block's shapes, so the chip routes nothing across the
block. The pins are the signals on M4 (west and east edges) and M5 (north
edge), and the VDD and VSS straps on M9. The block has no shapes in the
lowest 2 um of its outline, and the abstract leaves that strip open.

The written SDC files need nothing outside the views. Each port budget is
tied to one register whose clock arrives at the mean of its domain
(``-reference_pin``), whereas the SDC in ``constraints/`` measures that mean
each time it is read.

The timing model describes the ``func`` mode with ``scan_mode`` and
``scan_en`` low. Its arcs run from each input to the registers that capture
it and from the registers that launch each output, with the block's clock
tree inside them, and each clock pin carries its shortest and longest clock
tree path. Register-to-register paths are signed off in the block and are not
in the model, and the scan ports have no arcs. Two details of how the model
is written matter at the chip level:

- Each corner is written in a session of its own. With both corners loaded,
  the fast model took the slow clock-to-output (515 ps in place of 291 ps at
  ``phy_dfi_address[0]`` on the routed database of run r06), which would hide
  hold misses at the chip.
- The models are written from ``constraints/ddr5_einj_views.sdc``, which is
  the ``func`` SDC without port drivers, because the model writer counts a
  port's driving cell into every arc. With the BUFx4 on ``dfi_clk``, the
  insertion and every dfi_clk clock-to-output grew by 27 ps at SS.

What the chip adds
~~~~~~~~~~~~~~~~~~

The model carries no port delays, no OCV derate and no clock uncertainty, so
the chip's own constraints supply them.

==================  ======================================================================
Item                What the chip must do
==================  ======================================================================
Clock latency       Feed ``dfi_clk`` to the block's pin early enough that the block's
                    registers, after the block's own insertion, are clocked with the
                    controller and PHY flops that they exchange data with. The port
                    budgets count from the mean insertion, which the reference register
                    of the written SDC has. hclk and trc_clk are matched to the AHB and
                    trace logic in the same way.
Port timing         Keep the outside part of every port path within the input and output
                    delays that the block was closed with (the plan, Timing budgets).
Drivers and loads   Time the chip's own drivers into the model's pin capacitances. Output
                    arcs are tables over 0.72 to 46 fF. Input arcs are single values taken
                    with an ideal edge at the pin. A 20 ps edge at every input moved them
                    by 2 to 5 ps at SS, so inputs should be driven at least as sharply as
                    by the BUFx4_ASAP7_75t_R that the block was closed with.
Derates             Apply the chip's 5% OCV and its clock uncertainty to the model's arcs.
Scan                Time the shift mode flat, from the netlist, the SPEF and
                    ``ddr5_einj_shift.sdc``, because the model has no shift arcs.
==================  ======================================================================
