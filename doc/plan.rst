Skua-EINJ plan
==============

``ddr5_einj`` is an error injector for one DDR5-7200 subchannel. It sits inline
on the DFI bus between the memory controller under test (west) and the PHY
(east), runs on a 900 MHz dfi_clk at a 1:4 ratio, and is built in ASAP7 as one
flat block of about 50,000 placed standard cells and eight SRAM macros. The
ports, commands, registers and events are specified in the interface document,
and this plan covers how the block is built: pipeline, sizes, floorplan,
clocks, resets, budgets, verification and flow.

The design
----------

In normal operation the block is a five-stage pipe. Every dfi_clk cycle it
takes four phases of CA with CS_n and parity and eight beats of write data
from the controller, and five cycles later it hands exactly the same bits to
the PHY. Nothing ever stalls it, so it carries two commands and 320 write bits
a cycle (320 bits in 1.111 ns is 288.03 Gb/s).

While the bits travel, the block watches them. It frames and decodes the
commands, keeps a shadow of the open banks and rows, and lets its armed trigger
entries (8, the smallest count that the first synthesis could set) pick one
command by command, rank, bank, row and occurrence. A fired entry corrupts that
command's CA beat or parity bit, or one data or CRC beat of its write burst, by
XOR at the last stage. The block then predicts the ALERT_n that the RDIMM
register (RCD) or a DRAM must raise, compares it with the alert that comes back
from the PHY, and forwards that alert to the controller two cycles later. When
the controller retries, the block checks the reissued commands against its
command history and the shadow, and the replayed write data against its write
store. Results leave as 64-bit event records on a trace port, and configuration
and counters sit on AHB-Lite.

Units and pipeline
------------------

The CA of controller cycle ``t`` sits in stage Pk during cycle ``t + k``, and
the write data of the same cycle travels alongside it. The injection XOR is at
the D input of P5.

=====  ===============================================  ===============================================
Stage  Command path                                     Write data path
=====  ===============================================  ===============================================
P1     captured at the west edge                        captured at the west edge
P2     framing, decode into slots A and B               copied, burst framing starts
P3     shadow loop, per-entry field matches             copied, aligned original beats to the write store
P4     occurrence counters, fire, priority, CA and      copied, data and CRC mask from the write queue
       parity masks
P5     XOR with the masks, east edge, parity check      XOR with the mask, east edge, CRC check follows
       follows
=====  ===============================================  ===============================================

==================  ============================================================================
Unit                What it does
==================  ============================================================================
``einj_pipe``       The five stages for CA, CS_n, parity, write data and write enables.
``einj_decode``     Frames commands from CS_n and decodes up to two starts a cycle into slots
                    A and B at P2. It sees five phases (P2's four and P1's phase 0), so a
                    two-UI command that starts in phase 3 decodes in its own cycle.
``einj_shadow``     Open flag and 18-bit row for 64 banks in flops. Read, row compare and
                    update for both slots, with bypass from A to B, in one cycle at P3.
``einj_trigger``    The trigger entries. Field matches at P3, counting, fire and priority at P4.
``einj_wrinj``      In-order queue of every WR that passed P4, with its fired data or CRC mask.
``einj_burst``      Frames each burst from its queued command and the programmed write latency,
                    checks the write enables against that schedule, and aligns beats and masks.
``einj_alert``      Parity and CRC prediction on what leaves for the PHY, the alert windows, and
                    the two-cycle forward of ALERT_n to the controller.
``einj_retry``      Command history and write store in seven macros, and the retry checks.
``einj_event``      Builds and orders event records and writes the event FIFO.
``einj_trace``      FIFO read side and the valid/ready trace port on trc_clk.
``einj_ahb``,       AHB-Lite slave on hclk, the bridge into dfi_clk, registers and counters.
``einj_regs``
==================  ============================================================================

The shadow loop and the fire decision are one stage apart. The shadow keeps
each slot's prior state until the fire decision, so a command that the block
corrupts is applied as the DRAM will see it (a predicted parity error drops it).
The Murphi pipeline model settles how that decision reaches the loop without a
stall, and the retry section below carries its result.

Commands and slots
------------------

A phase starts a command when one rank's CS_n is low, that rank is not held,
and the phase is not the second UI of a two-UI command. The interface gives
the full framing rules, including non-target termination and the self-refresh
hold. Up to four commands can start in one cycle (four one-UI commands), but
only two are decoded. Two-UI commands take the two slots first, then one-UI
commands in phase order. At most two two-UI commands fit in four phases, so
every ACT, RD and WR gets a slot, and only one-UI commands are ever left over.

A third or fourth start passes through unchanged. It is counted, gives an
``UNSLOTTED`` event, and triggers never see it, but its bank effect still
reaches the shadow in phase order, because a precharge that the shadow missed
would make every later check wrong. For example, with PREpb to rank 1 in phase
0, PREpb to rank 0 in phase 1 and a WR to rank 0 in phases 2 and 3, the WR and
the first PREpb get the slots (A is the PREpb, B is the WR), and the second
PREpb is unslotted. The shadow still closes that PREpb's bank before it checks
the WR, so a WR to the same bank is reported as illegal.

The block decodes in 1N mode and BL16. In 2N mode each UI takes two DRAM
clocks, and the framing does not support it. Burst chop and BL32 are not
supported either.

Write bursts
------------

Bursts are framed from their write commands, never from write-enable edges,
because a sustained write stream holds ``wrdata_en`` high without a gap. A WR
that starts in phase ``p`` of controller cycle ``t`` owns the beats from phase
``4t + p + WL`` on, where WL is the programmed write latency in phases
(WRLAT). The burst is eight phases long, or nine with write CRC on, and two
beats go in each phase.

For example, a WR in phase 2 of cycle 10 with WL = 16 starts its burst in
phase 40 + 2 + 16 = 58, which is phase 2 of cycle 14. Beats 0 to 15 fill
phases 58 to 65, that is up to phase 1 of cycle 16, and with CRC on, beats 16
and 17 follow in phase 66.

A data or CRC injection needs the write's fire decision at P4 one cycle before
the first beat of its burst reaches P3, where the beats are aligned. Take the
worst phase, ``p = 0``. The WR is at P4 in cycle ``t + 4``. Its first beat is
in controller cycle ``t + floor(WL / 4)`` and reaches P3 three cycles later,
so the condition is

    t + 4 <= t + floor(WL / 4) + 3 - 1, that is floor(WL / 4) >= 2, or WL >= 8.

A later phase needs less (``p + WL >= 8``), but the rule must hold for every
phase, so the smallest write latency for data and CRC injection is 8 phases.
Below 8 the write queue takes no commands, so the bursts are neither framed
nor checked, and the interface gives what is reported then. CA and parity
injection do not depend on WL. The write queue is sized for WL up to 120
phases at one write every eight phases, and larger values are reserved.

Alert windows
-------------

The block predicts two kinds of alert. A CA parity error makes the RCD pull
ALERT_n low, and a write CRC error makes the DRAM pull it low. How long that
takes depends on the RCD, the DRAM and the PHY's alert path, so each kind has
a programmable window in phases (PAR_WINDOW and CRC_WINDOW, reset 4 to 40).
Both are counted at the PHY-side ports. A parity window starts at the first
erroneous UI of the command as it leaves on ``phy_dfi_address``, and a CRC
window starts at the phase that holds the burst's last beat. For example, with
PAR_WINDOW at 4 to 40, a parity error on a UI that leaves in phase 400 expects
ALERT_n low somewhere in phases 404 to 440 of ``phy_dfi_alert_n``.

A window with at least one low phase gives ``ALERT_OK``, and one that closes
without gives ``ALERT_MISSING``. A falling edge outside every window gives
``ALERT_UNEXPECTED``. A parity error in a command that the RCD drops anyway
opens no window, because the RCD is already reporting the first one. The
windows should be set from the RCD's and the DRAM's alert timing plus the
PHY's alert latency.

The controller sees ALERT_n two cycles after the PHY reports it. With the five
cycles of the pipe, one more for the PHY and RCD, and the two of the forward,
about eight cycles pass between a bad command leaving the controller and the
controller seeing the alert. At two commands a cycle, up to 16 commands are in
flight, and the RCD ignores all of them. The retry rules below handle them.

Retry
-----

The retry rules were settled with two Murphi models before the tracker's RTL
was written.

.. include:: retry.rst

Sizes and margins
-----------------

These figures are provisional until the first synthesis, which sets
``TRIGGER_ENTRIES`` (8 to 20) and the outline. Measured values replace them
in this section once that run exists.

================================================  ======================  ===========
Item                                              Arithmetic              Area (um2)
================================================  ======================  ===========
Scan flops (SDFHx1, 0.3645 um2)                   10,000 x 0.3645         3,645
Logic cells (average 0.10 um2)                    25,000 x 0.10           2,500
Buffers, clock and hold cells (average 0.05 um2)  15,000 x 0.05           750
Standard cells, about 50,000                                              6,895
History and write store (``fakeram_256x64``)      7 x 16.72 x 42.0        4,916
Event FIFO (``fakeregfile_128x64``)               8.36 x 33.6             281
Macros                                                                    5,197
Total                                                                     12,092
================================================  ======================  ===========

The flop count comes from the state the units hold. The pipe holds 392 bits in
each of five stages (1,960), the shadow 64 x 19 bits (1,216), 16 trigger
entries about 134 each (2,144), and the slots, write queue, burst alignment,
alert checks, retry control, event holders, registers and counters the rest.

At 54% starting utilization the core is 12,092 / 0.54 = 22,393 um2. With the
long edges west and east at 1.5:1, the width is sqrt(22,393 / 1.5) = 122 um and
the height 1.5 x 122 = 183 um, so the starting core is about 122 x 184 um
(680 rows of 0.27 um). The macros and their pin channels take about 7,200 um2
of it, which leaves the standard cells about 45% of the free area.

Planned size
------------

The estimate above, about 50,000 placed cells, was made before the RTL. The
complete block at ``TRIGGER_ENTRIES`` = 8, the smallest allowed, places
58,789 cells before the clock tree in run r13, so the corrected plan is
59,000 placed cells, 18% over the first estimate. The table gives them by
unit. Yosys flattens the block, so a logic cell is counted with the unit of
the first named register or net that it drives (``scripts/unit_cells.tcl``);
2,228 cells reach no named one within eight levels.

==============================  ============  =========
Unit                            Placed cells  Share
==============================  ============  =========
``einj_retry``                  14,562        24.8%
``einj_pipe`` (P1 to P5)        9,496         16.2%
``einj_alert``                  6,407         10.9%
``einj_shadow``                 6,175         10.5%
``einj_trigger``                4,778         8.1%
``einj_event``                  4,635         7.9%
``einj_regs``                   3,758         6.4%
``einj_wrinj``                  3,085         5.2%
``einj_burst``                  1,397         2.4%
``einj_decode``                 1,138         1.9%
``einj_ahb``, trace, FIFO       1,016         1.7%
wrappers (muxes, resets)        114           0.2%
not assigned                    2,228         3.8%
Total                           58,789        100%
==============================  ============  =========

The clock tree, its padding, hold buffers and repair then take the block to
the final count given in the README. Nothing is padded or cut to meet
either figure.

Floorplan
---------

Data flows from west to east, so the floorplan follows it. P1 sits at the west
edge and P5 at the east edge, and the units that work on commands lie between
them in pipeline order.

The outline was derived at RTL freeze from the frozen netlist and is now
fixed. That netlist has 8,260.4 um2 of standard cells, which grow by 929.0 um2
when its 12,744 flops become scan flops, and 5,196.6 um2 of macros. At 54%
starting utilization these need a core of 26,641 um2. With the die at 1.5:1,
the long edges west and east, and a 2.16 um margin from die to core, the
core width is rounded to whole sites (0.054 um) and its height to whole
groups of eight rows (2.16 um). That gives the outline below, and the
floorplan script now takes it as it stands.

=============  ====================  ==========
Outline        Size (um)             Area (um2)
=============  ====================  ==========
Die            136.89 x 205.20       28,090
Core           132.57 x 200.88       26,631
=============  ====================  ==========

Utilization is a result from here on. The floorplan check reports it for
each netlist (54.0% of the core for the frozen netlist, 54.6% with the taps)
and fails when it lies more than three points from 54%.

====================================  ==================================================================
Region                                Place
====================================  ==================================================================
Controller DFI pins                   west edge, y 48 to 136 um
PHY DFI pins, ``dfi_clk``,            east edge, y 48 to 136 um, in the same order as the west edge so
``dfi_rst_n``                         that each bit runs straight across, and ``dfi_clk`` at the middle
AHB, trace, scan, hclk, trc_clk       north edge, east of the north macros
P1 and the alert output register      west band, within 15 um of the pins
Decode, shadow, trigger table,        middle band, in that order from west to east
write queue, retry control
Alert predictor and P5                east band
AHB slave, registers, trace           north-east, under their pins
Write store WS0 to WS4                a row along the south edge, west to east
History 0, 1 and event FIFO           north-west corner, the FIFO nearest the trace pins
====================================  ==================================================================

Every macro keeps R0 (or MY), never a rotation, because its pins sit on one
vertical M4 edge. Each macro has a 6 um pin channel on its pin side, which
holds its read capture registers and, for the write store, that lane's replay
compare. The five lane results are reduced in the middle of the row. The
south row needs 5 x (16.72 + 6) = 113.6 um of the 122 um width. The north-west
group needs 2 x (16.72 + 6) + (8.36 + 6) = 59.8 um, which leaves about 62 um of
the north edge for pins. The DFI pin band starts 6 um above the south row
(42 + 6 = 48 um) and ends 6 um below the north macros, so the straight DFI
routes cross no macro.

The west edge holds 396 pins (56 + 8 + 4 + 320 + 4 inputs and 4 alert outputs)
in 88 um, one pin every 0.22 um, which is every fourth track of M4 (0.048 um
pitch). The north edge holds 191 pins (88 AHB, 68 trace, 35 scan) in 62 um, one
every 0.32 um on M5. Both leave room for a second layer if the router needs it.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the block straps, M7 only short via
stacks, and M8 and M9 a mesh whose M9 straps are the block's supply pins, where
the chip grid lands. Signal routing stays on M2 to M7. SLVT is kept to paths
that need it, at most 35% of cells.

The static drop must stay under 3% per rail at the workload's power. At the
typical supply of 0.7 V that is 21 mV. The macros take 7 x 4 + 3 = 31 mW, and
the standard cells are estimated at 50 mW at full load, so about 81 mW or
116 mA flows in each rail. The grid from the M9 pins down to the farthest cell
must therefore stay under 21 mV / 116 mA = 0.18 ohm. Most of the drop is in
the rails and the M5/M6 straps next to the macro rows, so the straps are
densest there. The 3% is this block's share, measured from its own M9 pins,
and the chip grid's drop comes on top of it.

Measured at full load (89 mW, run r16), the first grid with one M8 strap a
net every 21.6 um dropped 2.90% on VDD and 2.94% on VSS. More than half of
it lay in the M5 and M6 straps, which carried the current up to 10.8 um from
the stacks under the M8 straps to a cluster of clock pad buffers near the
hub. Release 1.2 puts an M8 strap with its row of stacks every 10.8 um, and
the drop falls to 1.87% on VDD and 1.64% on VSS.

Clocks, modes and resets
------------------------

=============  =========  ==========================================================
Clock          Period     Source and use
=============  =========  ==========================================================
``dfi_clk``    1111 ps    memory PLL through the PHY, the main clock
``hclk``       4000 ps    chip fabric, AHB slave, asynchronous to dfi_clk
``trc_clk``    2500 ps    chip trace fabric, trace port, asynchronous to the others
``scan_clk``   10000 ps   tester, shift mode only
=============  =========  ==========================================================

Each domain's root has an ``einj_clock_mux``. In ``func`` mode ``scan_mode``
is 0 and the three functional clocks run asynchronously to each other. In
``shift`` mode ``scan_mode`` and ``scan_en`` are 1, every flop runs on
``scan_clk``, and every clock gate is open because its test enable is
``scan_en``. The block has full scan in 16 chains, and no chain crosses a
clock domain. Crossings are bounded with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups.
The crossings are the dfi_clk and hclk bridge, the event FIFO's Gray pointers
between dfi_clk and trc_clk, and the reset flags that each side of a crossing
keeps of the other.

Shift mode needs hold work of its own. There all three trees hang on
``scan_clk``, so the paths between them are timed like any other, and every
port counts from the mean ``scan_clk`` arrival over all registers. A port
whose register sits on a late branch then needs more hold than in functional
mode. In run r12, ``trc_ready`` into ``trc_valid`` missed by 17.5 ps at TT,
because the trace registers, behind their root delay chain, see ``scan_clk``
about 50 ps after the mean. The Gray pointers into the trace side missed by
up to 8.9 ps for the same reason. The flow therefore repairs hold in shift mode too, at SS, TT and
FF, once after the clock tree and again after global routing.

ASAP7 has no scan flop with an asynchronous reset, so every reset is
synchronous. Each reset pin goes only to its own ``einj_reset_sync``, which
asserts two cycles after the pin is sampled low and releases two cycles after
it is sampled high. Every clock gate is forced open while its domain is in
reset, because a synchronous reset needs clock edges to act.

A reset must bring its domain to a defined state from any power-up value of
its flops. Synthesis therefore must not recode a state register as one-hot,
since the all-zero one-hot code has no transition out of it, the reset's
included. The AHB slave's state register carries ``fsm_encoding`` set to
``none`` for this reason, and the other registers that Yosys recodes take their
next value from their inputs alone.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Each reset can be asserted on its own while the other domains keep working.

=============  ==============================================  ==============================================
Reset          What it clears and what the ports show          Effect on the other domains
=============  ==============================================  ==============================================
``dfi_rst_n``  Pipe, decode, shadow, triggers (disarmed),      AHB accesses end with ERROR. The event FIFO is
               write queue, alert checks, retry tracker,       flushed by handshake, but the record already
               registers, counters and timestamp. The PHY      offered on the trace port stays. The records
               side shows CS_n passing, CA as NOP with         in the FIFO are discarded.
               parity 0, and no write data.
               ``mc_dfi_alert_n`` is 1. Both ranks are held
               until their CS_n is seen high.
``hresetn``    AHB slave, the hclk side of the bridge and      Registers and counters keep their values. A
               its timeout. ``ahb_hreadyout`` is 1 and         write in flight may take effect or not, and its
               ``ahb_hresp`` OKAY.                             answer is discarded.
``trc_rst_n``  Trace output register and the FIFO read side.   The FIFO is flushed by handshake. Events found
               ``trc_valid`` is 0.                             during the flush are dropped and counted. The
                                                               DFI path is not touched.
=============  ==============================================  ==============================================

The bridge passes each access as a toggle of a request flag, with the address
and data held beside it, and the DFI side answers with a toggle of an
acknowledge flag. It must not take a stale request after either side's reset.
While the DFI side is in reset, or sees the hclk side in reset, it copies the
request into its acknowledge, so that nothing is pending when it comes out,
and an access that arrives then is answered with an error. The hclk side keeps
the request flag through ``hresetn``, because with dfi_clk stopped the DFI
side still holds the flag's old value and would take any change as a new
request when the clock runs again. For example, after an odd number of
accesses a cleared flag would repeat the last one, say an ARM write, and
re-arm an entry that has already fired. The flag is cleared only while the DFI
domain is in reset as well, when the DFI side copies it, so it has a known
value after power-up. The hclk side toggles the request only while no earlier
request is outstanding and its synchronized copy of the DFI domain's ready
flag is set. That copy reads "in reset" from ``hresetn`` on until the DFI side
has reported, because dfi_clk may be stopped. Its synchronizer keeps sampling
during ``hresetn``, so the copy is valid from the first cycle after
``hresetn`` ends.

The copy lags the DFI domain by two crossings. After ``dfi_rst_n`` rises, the
pin is sampled within one dfi_clk cycle, and two cycles later the reset
synchronizer has released and the ready flag is set, at most 3 dfi_clk cycles
(3,333 ps) in all. On the hclk side the flag takes one cycle to be caught, two
synchronizer stages and one register, at most 4 hclk cycles (16,000 ps). So
for up to 19.3 ns after ``dfi_rst_n`` rises an access can still see the DFI
domain in reset and end with ERROR.

The event FIFO is flushed by a level handshake. The side in reset raises its
request, and the other side stops, clears its pointer and raises its
acknowledge for as long as it sees the request. The requester takes the
acknowledge only when it also sees the other side's pointer at zero, which
matters when dfi_clk is stopped at power-up. The DFI side's flops then hold
arbitrary values, and a high acknowledge among them would otherwise let the
trace side end its flush and read words that were never written. Instead the
trace side keeps its request up, with ``trc_valid`` at 0, until dfi_clk runs
and the DFI side answers. A stale pointer that happens to read zero does no
harm, because the FIFO then reads as empty.

Reset minimum lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until every clock gate has opened, every synchronous reset
has acted, the pipe has drained, and any handshake that it starts with another
domain has finished. An asynchronous crossing through two stages takes at most
three cycles of the receiving clock (one to catch the edge, two stages). The
interface's table gives 16 dfi_clk, 8 hclk and 16 trc_clk cycles, and the
derivation below meets all three.

For ``dfi_rst_n``, counted in dfi_clk cycles (1111 ps):

====================================================================  ======
Step                                                                  Cycles
====================================================================  ======
Reset synchronizer                                                    2
Clock gates open (the enable register, then the ICG latch)            2
FIFO flush: request into trc_clk, at most 3 x 2500 = 7,500 ps, and    10
acknowledge back, at most 3 x 1111 = 3,333 ps, together 10,833 ps
Both pointers clear together                                          1
Total                                                                 15
Pipe drain, NOP through P1 to P5, within the flush                    5
Interface minimum                                                     16
====================================================================  ======

For ``hresetn``, counted in hclk cycles (4000 ps), the synchronizer and the
gate latch take 3 cycles. Seeing the DFI side answer an open request and its
acknowledge come back takes at most 3 x 1111 + 3 x 4000 = 15,333 ps, or 4 hclk
cycles, and clearing the timeout and response takes 1 more. That is 8
cycles, equal to the interface's minimum. Because of the interlock above,
correctness does not rest on that round trip, and without it the count is 4
cycles, so the minimum leaves 4 cycles of margin.

For ``trc_rst_n``, counted in trc_clk cycles (2500 ps), the synchronizer and
gate latch take 3 cycles. The flush request into dfi_clk takes at most 3,333
ps and the acknowledge back at most 7,500 ps, together 10,833 ps or 5 trc_clk
cycles, and the pointers clear in 1 more. That is 9 cycles against the
interface's 16.

A shorter reset than the table leaves the block undefined. The counts assume
that every clock runs during the reset, as the interface states.

Clock gating and idle
---------------------

The idle power target is the hardest power figure. In idle the DFI is quiet,
both ranks are in self-refresh with CS_n low, the triggers are armed, and AHB
and trace are quiet, and the standard cells must then draw at most 15% of
their full-load power. Leaf gates alone cannot get there, because the tree
above them keeps switching, so every unit's branch starts with a coarse gate
near the root.

Clock gates use ``einj_clock_gate`` (an ICG with its test enable on
``scan_en``) on groups of at least 16 flops with one enable. Smaller groups
use enable muxes. All gates of one tier sit at one depth of the tree, so gated
and free branches balance.

=========================  ===================================================  =============================
Branch                     Coarse gate open when                                Leaf gates
=========================  ===================================================  =============================
Pipe, CS_n and enables     always (free)                                        none
Pipe, CA and parity        the input at P1 differs from what P1 holds, and the  one a stage (60 flops)
                           change travels down stage by stage
Pipe, write data           as CA, per phase group of two beats                  four a stage (80 flops)
Decode                     a change of CS_n, CA or parity entering P1, a        slot registers (own branch),
                           framing state change, a slot filled or cleared, and  P4 copies
                           the cycle after a P1 or framing change (the frame
                           registers take opcode fields in every cycle)
Shadow                     a slot at P2, P3 or P4, a pending ACT, a repair or   per bank (18 flops), open
                           an RCD block (an unslotted bank effect always comes  flags, snapshots
                           with a slot)
Trigger                    a register strobe in the next cycle, a slot at P2    per entry configuration
                           or P3, or a match at P4                              word (not action and high
                                                                                mask, 15 flops), counters
Write queue and burst      queue not empty, a WR at P3 or P4, or write data     queue entries
Alert                      always for capture, forward, compare and the window  CRC remainder and result,
                           flags, and for the rest a slot at P3 or P4, a burst  window fields
                           tag, a low alert sample or a busy window, held for
                           three cycles
Retry                      a slot at P3 to P7, a half burst due or at P3, a     slot fields at P5 to P7,
                           CRC result due, ALERT_n low, a host write, the idle  history record, per lane
                           count running (up to 255 cycles after a slot), an    incoming half and read copy
                           armed stream end or an open check, and three cycles
                           after. Every slot counts, not only recorded ones,
                           because sequence and write numbers and the stream
                           end run without RETRY_EN.
Retry class banks (16)     a write to one of the bank's 128 entries (a two-UI   none
                           command at P5, or a command dropped beyond a list a
                           cycle after P7)
Event                      a source about to change or valid, a holder full,    per holder, age order,
                           or a record or drop under way                        record
Event FIFO pointers        a pointer about to move or a flush clearing them     none
                           (combinational)
Registers and counters     a strobe in the next cycle, or count_add about to    per counter (32 flops)
                           change or not zero
Bridge, DFI side           always for the handshake flags                       captured request, answer
Timestamp, synchronizers   always (free)                                        none
SRAM group                 a chip enable of any of the seven macros in the      none (macro clock pins)
                           next cycle
AHB slave (hclk)           always for the state machine                         accepted request, read data
Trace (trc_clk)            a read or a record in the read stage or on offer, a  output register
                           flush, or the taken pointer's Gray copy catching up
                           (combinational)
=========================  ===================================================  =============================

A coarse gate's enable is a register loaded in the cycle before, because
the gate sees its clock 150 to 200 ps ahead of the flops. The register is set
when the branch may change at the coming edge, that is when one of its flops
loads or one of its inputs is about to move, and by the reset. The units that
drive a branch show their own coming edges through their enable registers
(``wrinj_open``, ``burst_open``, ``alert_open``, ``event_open``), and the
event and register branches take the OR of their sources' registers as
``source_open`` and ``count_open``. A branch whose flops sit a few register
stages behind such a term stays open for that many cycles more. So a gate is
closed only at an edge that would load the values its flops already hold, or
values that nothing reads before they are loaded again (the write queue's
time base while the queue is empty). The bench run against the same RTL with
these gates held open must give the same ports in every cycle. The gate opens
one cycle into a reset, which the minimum reset lengths allow for.

The trace side, the event FIFO's pointers and the bridge's request and answer
registers take a combinational enable instead and hang on the free clock.
Their input arrives through a synchronizer and must be taken in the cycle in
which it shows, so no register could see it a cycle ahead. Their enables
start at flops of their own domain and have most of the cycle.

The CA and write data stages are gated by change rather than by command,
because the pass-through must stay exact. When the controller holds CA and
data still, as it does in idle, those 1,900 flops see no clock at all. No
earlier stage can flag a change at P1, so P1's gates compare the port with
what P1 holds and hang on the trunk, as the later stages' gates do.

A coarse gate's enable is a register loaded in the cycle before, because the
gate sits near the root and sees its clock well ahead of the flops. A unit
can only change at an edge if one of its flops or one of its inputs changed
at the edge before, so the register is loaded with every way that can happen
at the coming edge: the unit's leaf gate enables and load conditions, and
each input's own gate enable or lookahead. Registers that load in every
cycle get a flag one cycle later instead (the decode's frame registers), and
registers that feed nothing inside their unit (counts, events, payloads,
carried masks) need no term. Each gate is open from the second cycle of a
reset, which the reset lengths above allow for. With the front end gated
this way, the idle run clocks 80 of the pipe's 1,980 flops (the CS_n and
enable pipe and the change flags) and only the enable registers of the
decode (2), the shadow (1) and the trigger (1). The shadow keeps a gate per
bank rather than per bank group, because a bank group gate would need an
enable mux on each of its 72 row flops.

The retry branch must see its inputs a cycle ahead, because its gate takes a
registered enable. It watches the slot valids at P3, the write queue (a half
burst can only end at P3 while a write is queued), host writes (RETRY_EN and
RETRY_GAP change only then) and its own sample of ``phy_dfi_alert_n``, taken
as the alert capture takes it. A CRC error comes three or four cycles after
the last half of its burst, inside the four cycles that the tracker already
waits before a pass. The registers that load every cycle sit at most three
stages behind one of these, so the branch stays open for three cycles after
the last activity. The SRAM group gate is open exactly at the edges where a
chip enable is set, because its register takes the next value of all seven.

In idle only the CS_n and enable pipe (60 flops), the alert capture, forward
and windows (about 70), the synchronizers and reset synchronizers (about 40),
the timestamp (16) and the gate enables (about 30) keep their clocks, about
220 of 10,000 flops. Full load is estimated as 45% clock network, 15% flop data,
35% logic and 5% leakage at the typical corner. In idle the trunk above the
coarse gates keeps switching, which is about a tenth of the clock network, and
the free branches add 2% of the sinks, so the clock network keeps about 4.5 of
its 45 points. Logic adds about 0.5 and leakage keeps its 5, so idle comes to
about 10% of full load, against 15%. Leakage is the largest unknown, so SLVT
cells are swapped back by slack after routing. These figures are estimates
until the idle and workload power runs exist.

Clock tree and offset schedule
------------------------------

The dfi_clk tree reaches about 10,000 flops, seven SRAM clock pins and the
FIFO's write clock. Its port is at the middle of the east edge. The root mux
stands beside the port and drives one root buffer, and that buffer drives
the trunk to a hub at the middle of the dfi_clk registers (about 71 x 113
um). Every clock gate on the root net stands at the hub: the coarse gate of
each unit, the pipe's stage gates, the SRAM group gate with a copy for each
macro, and one buffer that carries the free registers. So each branch starts
at the hub with exactly one gate between it and the root, and the tree
builder builds every branch from there. The P1 gates are the exception. Their
enables come straight from the controller ports, so they hang on the
free-register branch near P1, where their clock arrives about 200 ps later
than at the hub. At the hub their enables missed setup by 227 ps at SS. Flops without a scheduled offset
must see at most 350 ps insertion and 80 ps skew at every corner. Clock
buffers are the fast SLVT kind (BUFx16f) with leaf clusters of 40 sinks,
coarse gates are ICGx5 and leaf gates ICGx4, both LVT.

The tree builder's own latency balancing is turned off. It padded every
branch to the deepest one with delay buffers above the gates, which kept
switching while the gates were closed, and with the macros on the tree it
padded to their insertion delay as well. Instead each branch is padded once
the tree is built, from the top down. The gate or buffer that heads a subtree
whose latest register is early gets delay buffers behind it, so a subtree
that is early as a whole is padded once at its top, and the padding stops
with its gate. Registers that share a net with a later gate move behind a
short chain of their own. The target is the latency that 99.5% of the
registers reach, and the pad is the tree's own BUFx16f at about 17 ps a
stage at SS.

Trials on the frozen netlist with a coarse gate added to each unit showed
why. With the gates where placement put them, each at the middle of its unit,
every gate added trunk levels above it and the builder padded all branches
to the deepest: 396 ps mean insertion at SS on placement wires, against 291
ps for the r12 tree without coarse gates. With the hub and the padding the
same netlist gave 332 ps mean, 355 ps maximum and 39 ps skew, and r12 lost
about 11 ps from the clock-tree stage to the extracted layout.

An offset made by leaving cells out of a branch, or by hanging a gate on an
earlier tap, shrinks at FF to about 0.6 of its SS value.

Offsets follow the capture-clock delay and time borrowing of V. Betz's lecture
on registered routing and clocking (ECE1756, lecture 12, part 1). Delaying a
register's clock gives its incoming path more time and takes the same time
from its outgoing path, so it only helps where the other side has slack. Here
the plan uses the mirror image: an early clock on a register whose outgoing path is
long and whose incoming path has slack.

=========  ====================  ============================  ===========  ===========  ========  ========
Group      Members               Paths served                  Plan SS      Plan FF      Built SS  Built FF
=========  ====================  ============================  ===========  ===========  ========  ========
nominal    every flop without    all others                    302          182          331.5     220.7
           an offset
SRAM       clock pins of the     SRAM read into the channel    232 (-70)    142 (-40)    263.0     168.5
           seven 256x64 macros   capture registers and the                               (-68.6)   (-52.2)
                                 replay compare, hold on the
                                 SRAM inputs
decode     slot registers at P2  P2 into the shadow loop and   242 (-60)    147 (-35)    274.4     180.0
                                 the trigger field matches                               (-57.1)   (-40.7)
=========  ====================  ============================  ===========  ===========  ========  ========

Latencies are in ps from the clock root, with the offset from nominal in
parentheses. The built figures are group means on the extracted final
database of run r14, as the clock report counts them. Every SRAM pin lies
within 20 ps of plan at SS (-78.7 to -60.8 ps) and TT, and at FF all but
one: write-store macro 1 reads -60.2 ps, 20.2 ps off (the run record gives
four attempts).

The hand-off schedule also gives TT. The first planned stack, a root mux,
two trunk buffers, a unit gate, a branch buffer, a leaf gate and a leaf
buffer, summed to 302 ps at SS, 227 ps at TT and 182 ps at FF from the
Liberty tables, so TT lies 0.375 of the way from FF to SS. Each offset is
placed at the same fraction of its own FF to SS span, so the TT plan is -51
ps for the SRAM group and -44 ps for decode. Flops without an offset must
also stay within 80 ps of each other (skew) at every corner.

Each SRAM macro has its own copy of the SRAM group gate at the hub, on the
same enable. After the branches are padded, each copy is moved on its own
toward the nominal mean less 70 ps at SS. A wire of 130 to 150 um from the
hub to a macro's clock pin is too slow to set on placement estimates (r13
ended 45 ps early, with 190 ps slews at the pins), so the lead is rebuilt on
the routed database. A repeater halfway and a lead buffer beside the pin
shorten each wire, delay buffers behind the lead buffer set the pin, and a
trim on extracted wires adds buffers where a pin is still early. The trim
can only delay a pin, so the lead stage takes out a buffer that the tree
builder's net repair left alone on a macro's clock net, and a lead predicted
late loses the tree stage's delay buffers before its repeater and starts at
its gate.

The early clock matters most for SRAM input hold. At FF a launch flop's data
arrives at about 182 + 33 (clock to Q) + 3 (wire) = 218 ps, and the macro
needs it held until 142 + 55 (50 ps hold with the 10% typical-view derate) +
8 (hold uncertainty) = 205 ps. That leaves about 13 ps before OCV, instead of
a miss of about 27 ps with the macros on the nominal tree. So a few hold
buffers serve here, where the nominal tree would need several on each of the
518 SRAM inputs. On the read side the macro's 218 ps access, 240 ps with the
derate, starts 70 ps early and reaches its capture register in the channel
well within the cycle. The replay compare and the reduce in the middle of the
row then get the rest.

The decode slot gate sits inside the decode branch, below its coarse gate.
After the padding it hangs on the tap of that branch whose latency puts the
slot registers 60 ps ahead of the nominal mean at SS, and the trim on
extracted wires puts up to two delay buffers behind the slot gate where the
routed group is still early at every corner. The slots then start
the shadow read and the trigger compare 60 ps earlier, and the decode logic
between P1 and P2 gives up the same 60 ps of its slack.

Each group lies within 120 ps of the nominal latency at every corner. Its
built latency must lie within 20 ps of plan at each corner, and hold is
checked with the FF figure. The shadow state flops launch and capture their
own loop, so an offset would gain nothing there, and port registers take no
offset because the port budgets count from the mean clock arrival. The group
sinks are left out of the main tree and hung on branches of their own after it
is built, each with its own gate, because idle gating and the offsets share
this tree. The built columns are filled from the clock report on the routed
database, and the groups are confirmed or changed from the placed timing.

Hold buffers must stay under 8% of standard-cell area, which is 8% x 6,895 =
552 um2. Two HB1xp67 cells (0.058 um2) on each of the 518 SRAM inputs would
take 60 um2.

The tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps the hub, the gates, the offset groups and the SRAM leads,
and builds the network again for power at full load. The breakdown of
release 1.2 (run r17) set the order of the work. Of its 36.7 mW of standard
cells at full load the clock network took 18.5 mW. The 919 pads took 9.5 mW,
because each is a BUFx16f right below an open hub gate (10.4 uW each). The
branch and leaf buffers took 8.2 mW, of which 0.44 mW were the tree
builder's dummy loads, and the flops' clock pins 5.8 mW. Hold buffers took
only 1.0 mW, 0.36 mW of it on scan shift-in.

==============================  ==========================  ======================================
Item                            Release 1.x                 Release 2.0
==============================  ==========================  ======================================
Pad stage                       BUFx16f SLVT, 17 ps at SS   BUFx2 LVT, 25 ps at SS, 1.2 uW at TT
                                10 uW at TT                 against 10 uW; the last stage of each
                                                            chain stays BUFx16f to drive the
                                                            subtree
Pad target                      99.5% of registers          the same, with a second round of
                                                            single BUFx16f and legal places
                                                            between rounds
Late gates                      above the 95th percentile   above the 85th percentile
Dummy loads                     735 cells                   none
Leaf buffers                    BUFx16f SLVT, 40 sinks      the same
Scan order                      placement bands             clock arrival at FF, then placement
M8 strap pitch                  21.6 um (10.8 um from 1.2)  10.8 um, in the flow's grid stage
==============================  ==========================  ======================================

The leaf size is set by insertion, not by the slew limit. A leaf BUFx16f
drives 40 clock pins of about 0.6 fF and some 15 fF of wire, and its slew
stays far below the 60 ps limit at TT, so a smaller leaf would pass the
slew limit. But the leaf stage then takes longer at every register: with
the tree builder told to favour smaller buffers, the pad target rose by 7 ps
(derate 0.1) and by 48 ps (derate 0.3) on placement wires, and the second
already broke the 350 ps limit. Leaf clusters of 20 sinks drew more power
than 40 (19.8 against 18.4 mW for the clock network on release 1.0's
placement, run r17).

A lower pad target would take out more pads, but the decode group sets a
floor. Its slot registers reach no less than about 262 ps at SS through
their own gate and subtree, and each must lie at least 40 ps ahead of the
nominal mean. So the mean must stay above about 311 ps. With 25 ps pad
stages the mean falls about 21 ps below the pad target, and single BUFx16f
pads in a second round bring it back to about 14 ps below. The target 10
ps lower left the latest decode register 26.7 ps ahead (run r18, trial E),
and 3 ps lower left 41.0 ps on placement wires, of which routing takes
about 2 ps.

The scan chains are ordered again once the tree is built. Flops are grouped
by their leaf net and the groups taken by clock arrival at FF in 10 ps
bins, latest first, so that each shift-in hop goes to a capture clock no
later than its launch clock. On release 1.0's tree the hold repair then
needed 2,141 buffers in place of 5,286 (run r16c).

Timing budgets
--------------

Every budget is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Setup
uncertainty is 3% of each period (33.3 ps for dfi_clk, 120 ps for hclk, 75 ps
for trc_clk), and port delays count from the mean clock arrival at the port
registers.

====================================  ===========================================  ==========
Path                                  Arithmetic                                   Budget
====================================  ===========================================  ==========
Controller inputs to P1               1111 - 450 (input delay) - 33.3              628 ps
P5 to PHY outputs                     1111 - 600 (output delay) - 33.3             478 ps
``phy_dfi_alert_n`` to first flop     1111 - 550 - 33.3                            528 ps
Alert register to ``mc_dfi_alert_n``  1111 - 450 - 33.3                            628 ps
Shadow loop, state to state           1.05 x (100 + L) + 37 <= 1111 - 33.3 - 10    L = 880 ps
AHB ports, each way                   4000 - 1800 - 120                            2080 ps
Trace ports, each way                 2500 - 1200 - 75                             1225 ps
Scan ports in shift, each way         10000 - 2500 (a quarter) - 300               7200 ps
====================================  ===========================================  ==========

In the shadow loop, 100 ps is the SDFH clock to Q at SS, 37 ps its setup, and
10 ps the derate on the clock paths that launch and capture the loop. Solving
for the logic gives L = (1111 - 33.3 - 10 - 37) / 1.05 - 100 = 881 ps, so the
read, the row compare and the update for both slots, with the bypass from A to
B, get about 880 ps of logic and wire. Every port is driven by
BUFx4_ASAP7_75t_R and every output carries 4 fF.

Verification
------------

The specification (this plan, the retry section and the interface) and a
reference model come before the RTL. The top-level testbench is self-checking
and is written from the specification by someone other than the RTL's
authors. Its reference model (``tb/einj_model.sv``) predicts every PHY output,
``mc_dfi_alert_n``, every AHB response, every trace record and the counters.
The bench runs once per test name:

=============  ===============================================================================
Run            What it covers
=============  ===============================================================================
workload       two commands and 320 write bits every cycle with ``wrdata_en`` held high,
               exact five-cycle pass-through, ``FIGURE write_gbps`` and
               ``FIGURE commands_per_cycle`` over a window without the pipe fill
idle           both ranks in self-refresh with CS_n low after SRE and SREF, no phantom
               commands, an alert during idle forwarded in two cycles, the idle activity
triggers       every injection kind, occurrence counts, care masks, row match from the
               shadow, priority and FIRE_LOST, ARM in the firing cycle, LATE, NO_CRC
framing        three and four starts in every slot order, unslotted bank effects,
               non-target commands, cancelled commands, framing errors, phase 3 starts
alerts         parity and CRC prediction per device and nibble against independent
               vectors, all window outcomes, corrupted ACT, PRE and SRE with retries
retry          the retry rules, the Murphi counterexamples, the largest write latency,
               overlapping alerts, a controller that omits the last late command,
               a burst stored across a close, ranges and tails of over 90 commands,
               a list of 540 carried by an overlap, a WR without a record in each
               bank of a list's class copy, carried tails of WRs over all 1024 drop
               numbers
ahb            every register, ERROR cases, dfi_clk stopped, accesses around resets
trace          backpressure, a full FIFO, record order, an offered record through a
               DFI reset, a DFI reset while records are dropped
resets         each reset alone in mid-traffic, at its minimum length, together, from a
               random start, in each cycle of a pointer transfer, during self-refresh
reset_stream   ``dfi_rst_n`` alone in the middle of the sustained write stream, then
               injections that must land on their beats as bursts are framed again
=============  ===============================================================================

Two Murphi models check the retry protocol before the tracker's RTL is written
(``make model``): one of the messages and one of the shadow pipeline, cycle by
cycle. What they found, what they leave out, and their counterexamples are in
the retry section, and each counterexample is a bench case.

Sign-off (``signoff``) runs the bench on the RTL and on the synthesized and
final netlists from random and all-ones starts, with coverage and mutants, and
the timing, crossing, layout and deck checks. The project's own scripts cover the rest:
a scan shift simulation through every chain on the final netlist, a short
four-state Icarus run in which no control output is unknown after reset and
every AHB access that must be served ends OKAY with its known read value, a
clock report (insertion, skew and each offset group against this plan at SS
and FF), hold buffer area, SLVT share, the idle power ratio from the idle and
workload activities, and a check of the placed design against the floorplan
and scan settings.

Flow
----

The flow is the project's own Tcl library driven by make, in these steps:

#. Synthesis with Yosys on the ASAP7 libraries, clock gates only from the
   ``einj_clock_gate`` wrappers, DFFHQx4 barred so that every flop has a scan
   twin.
#. Floorplan from the synthesized area at 54%, macros and pins placed by
   script from the regions above, and the DFFHQN to SDFH swap.
#. Power grid, then placement with the chains stitched in placement order.
#. The main clock tree in LVT, then the offset branches hung on it.
#. Setup and hold repair at SS and FF in functional mode, and hold repair
   in shift mode at SS, TT and FF, each after the tree and again after
   global routing. A functional check after each shift-mode repair fails
   the step if functional setup or hold got worse.
#. Routing, fill and extraction.
#. Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC by mode) and the
   offset schedule, then sign-off.

CI runs the lock, design and bench checks, the flow through global placement,
the early sign-off checks on the placed database and the floorplan check.
``make signoff`` rebuilds everything from a clean checkout and runs the full
sign-off.

Limits of the design
--------------------

The block frames 1N mode with BL16 bursts only. A command sent to both ranks
at once with both CS_n low (an MRW or PREab broadcast, say) is a framing
error, so its bank effect does not reach the shadow. CS and CA training drive
CS_n in patterns that are not commands, so triggers and checks should be off
while the controller trains. A DFI reset that ends inside the tCPDED gap after
an SRE releases that rank's hold at the first CS_n high phase, and the
self-refresh that follows is then decoded as commands.

This version has further limits on the write path (a second WR in a cycle,
write latencies below 8, bursts cut short) and on alert prediction (unslotted
one-UI commands, eight windows at a time). The interface states each of them
with the write bursts and the alert prediction.
