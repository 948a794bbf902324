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
