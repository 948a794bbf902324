Skua-EINJ interface
===================

The injector ``ddr5_einj`` sits on the DFI bus of one DDR5-7200 subchannel,
between the memory controller (west, ``mc_dfi_`` ports) and the PHY (east,
``phy_dfi_`` ports). This document gives what is seen at the ports and in the
registers, fully enough to verify the block from. Timing budgets and the
floorplan are in the plan.

Clocks and resets
-----------------

=============  =======  ==========================================================
Clock          Period   Use
=============  =======  ==========================================================
``dfi_clk``    1111 ps  DFI, injection, checks, registers and counters
``hclk``       4000 ps  AHB-Lite slave; asynchronous to the others
``trc_clk``    2500 ps  trace port; asynchronous to the others
``scan_clk``   10 ns    scan shift only (``scan_mode`` high)
=============  =======  ==========================================================

Each reset (``dfi_rst_n``, ``hresetn``, ``trc_rst_n``) is active low, is
synchronized to its own clock inside the block, and acts synchronously. A
reset must be held low for at least its minimum length (table below), counted
in cycles of its own clock while every clock of the block runs. A shorter
pulse leaves the block in an undefined state. The plan derives each length and
says what a reset of one domain alone does.

=============  =================  ============================================
Reset          Minimum length     What it covers
=============  =================  ============================================
``dfi_rst_n``  16 dfi_clk cycles  2 synchronizer stages, five pipeline stages,
                                  the FIFO flush round trip (at most 3 trc_clk
                                  plus 3 dfi_clk cycles, 11 dfi_clk cycles in
                                  all), clock-gate latches
``hresetn``    8 hclk cycles      synchronizer, bridge request and timeout
``trc_rst_n``  16 trc_clk cycles  synchronizer, FIFO flush round trip
=============  =================  ============================================

Ports
-----

DFI phase ``p`` (0 to 3) of a dfi_clk cycle is one DRAM clock. Beat ``b`` (0
to 7) of write data is one unit interval of the 40-bit data bus (32 data bits
and 8 ECC bits, five x8 devices, device ``k`` on bits ``8k+7..8k``). Phase
``p`` carries beats ``2p`` and ``2p+1``.

=====================  ===  =====  ========  ==================================
Port                   Dir  Width  Clock     Meaning
=====================  ===  =====  ========  ==================================
``mc_dfi_address``     in   56     dfi_clk   CA of phase p in bits 14p+13..14p
``mc_dfi_cs_n``        in   8      dfi_clk   phase p, rank r in bit 2p+r
``mc_dfi_parity``      in   4      dfi_clk   CA parity of phase p
``mc_dfi_wrdata``      in   320    dfi_clk   beat b in bits 40b+39..40b
``mc_dfi_wrdata_en``   in   4      dfi_clk   phase p enables beats 2p, 2p+1
``mc_dfi_alert_n``     out  4      dfi_clk   ``phy_dfi_alert_n`` two cycles later
``phy_dfi_address``    out  56     dfi_clk   ``mc_dfi_address`` five cycles later, injected
``phy_dfi_cs_n``       out  8      dfi_clk   ``mc_dfi_cs_n`` five cycles later
``phy_dfi_parity``     out  4      dfi_clk   ``mc_dfi_parity`` five cycles later, injected
``phy_dfi_wrdata``     out  320    dfi_clk   ``mc_dfi_wrdata`` five cycles later, injected
``phy_dfi_wrdata_en``  out  4      dfi_clk   ``mc_dfi_wrdata_en`` five cycles later
``phy_dfi_alert_n``    in   4      dfi_clk   ALERT_n from the PHY, per phase, active low
``dfi_clk``            in   1                DFI clock
``dfi_rst_n``          in   1      dfi_clk   reset of the DFI domain
``hclk``               in   1                AHB clock
``hresetn``            in   1      hclk      reset of the AHB domain
``ahb_hsel``           in   1      hclk      AHB-Lite slave select
``ahb_haddr``          in   12     hclk      byte address
``ahb_htrans``         in   2      hclk      transfer type
``ahb_hwrite``         in   1      hclk      write
``ahb_hsize``          in   3      hclk      transfer size; only 2 (word) is legal
``ahb_hwdata``         in   32     hclk      write data
``ahb_hready``         in   1      hclk      previous transfer done
``ahb_hrdata``         out  32     hclk      read data
``ahb_hreadyout``      out  1      hclk      transfer done
``ahb_hresp``          out  1      hclk      1 for ERROR
``trc_clk``            in   1                trace clock
``trc_rst_n``          in   1      trc_clk   reset of the trace domain
``trc_valid``          out  1      trc_clk   an event record is offered
``trc_data``           out  64     trc_clk   the record
``trc_ready``          in   1      trc_clk   the record is taken
``scan_clk``           in   1                scan shift clock
``scan_mode``          in   1      static    1 selects scan_clk for every flop
``scan_en``            in   1      scan_clk  1 shifts the chains
``scan_in``            in   16     scan_clk  chain inputs
``scan_out``           out  16     scan_clk  chain outputs
=====================  ===  =====  ========  ==================================

The other DFI groups (read data, status, update, low power, initialization,
DRAM clock disable) do not pass through the block. Chip integration must
delay every controller-to-PHY signal of those groups, ``dfi_rddata_en``
included, by five dfi_clk cycles, so that they keep their DFI timing relative
to commands and write data, and must delay every PHY-to-controller signal that
is timed against ALERT_n by two cycles.

Pass-through
------------

Every controller-to-PHY signal takes exactly five dfi_clk cycles. CS_n and the
write enables are never changed. CA, parity and write data are changed only by
an armed trigger entry, by XOR with its mask.

While the DFI domain is in reset, ``phy_dfi_cs_n`` still follows
``mc_dfi_cs_n`` five cycles later, the CA of every phase is forced to the NOP
pattern (all ones, parity 0), ``phy_dfi_wrdata_en`` is 0 and ``phy_dfi_wrdata``
is 0. CS_n keeps passing because a rank in self-refresh holds CS_n low, and a
rising CS_n would start its exit. ``mc_dfi_alert_n`` is 1 (no alert) while the
domain is in reset.

The reset follows ``dfi_rst_n`` with a fixed delay, set by its two-stage
synchronizer. Cycles are counted at the ports. A port's value in cycle ``c``
is the one sampled at the ``c``-th rising edge of dfi_clk, and controller
cycle ``c`` leaves for the PHY in cycle ``c + 5``. When ``dfi_rst_n`` is first low
in cycle ``k - 3``, the domain is in reset from cycle ``k`` on:

* The PHY side shows NOP with idle write data from cycle ``k``. Controller
  cycles ``k - 5`` to ``k - 2``, which are in the pipe at that point, are
  lost.
* Every controller cycle from ``k - 1`` on enters as NOP and leaves as NOP
  with idle write data, even when it leaves after the reset has ended.
* ``mc_dfi_alert_n`` is 1 from cycle ``k - 1``, one cycle earlier than the
  PHY side, because the reset masks the output of the forward register
  directly.

When ``dfi_rst_n`` is first high again in cycle ``m - 3``, the domain is out of
reset from cycle ``m``. Controller cycle ``m - 1`` is the first to pass
through, and it leaves in cycle ``m + 4``. Cycle ``m - 2``, which leaves as NOP
with its own CS_n, is the first that the block decodes. Its NOP starts are
counted, and CS_n high in it ends a rank's hold. ``mc_dfi_alert_n`` is still 1
in cycle ``m`` and follows ``phy_dfi_alert_n`` again from cycle ``m + 1``.

Commands
--------

A DDR5 command takes one or two unit intervals (UI) of the CA bus. The block
works in 1N mode, so each UI is one phase. It decodes the opcode from CA[4:0]
of the first UI, as in the command truth table of the DDR5 SDRAM standard
(JESD79-5), where CA1 low marks a two-UI command.

==========  ============================  ====  ===========================================
Command     First UI                      UIs   Fields
==========  ============================  ====  ===========================================
ACT         CA[1:0]=00                    2     UI1: R[3:0]=CA[5:2], BA=CA[7:6], BG=CA[10:8];
                                                UI2: R[16:4]=CA[12:0], R[17]=CA[13]
WR          CA[4:0]=01101                 2     BA=CA[7:6], BG=CA[10:8]; UI2: AP when CA[10]=0
RD          CA[4:0]=11101                 2     as WR
MRW         CA[4:0]=00101                 2     none used
MRR         CA[4:0]=10101                 2     none used
other 2-UI  CA[1:0]=01, other CA[4:2]     2     none used (WRP, WRPA, reserved codes)
PREpb       CA[4:0]=11011                 1     BA=CA[7:6], BG=CA[10:8]
PREab       CA[4:0]=01011, CA[10]=0       1     all banks of the rank
PREsb       CA[4:0]=01011, CA[10]=1       1     bank BA in every bank group
REF         CA[4:0]=10011                 1     none used (REFab, REFsb, RFMab, RFMsb)
SRE         CA[4:0]=10111, CA[10]=0       1     the rank enters self-refresh (SRE, and SREF
                                                with CA[9]=0)
PDE         CA[4:0]=10111, CA[10]=1       1     none used
NOP         CA[4:0]=11111                 1     none used (NOP, PDX)
other 1-UI  CA[1:0]=11, other CA[4:2],    1     none used (MPC, VrefCA, VrefCS, reserved)
            or CA[1:0]=10
==========  ============================  ====  ===========================================

Bits are written CA[4] first, so WR has CA0=1, CA1=0, CA2=1, CA3=1 and CA4=0.
The standard reserves CA[1:0]=10 (CA0=0, CA1=1), and the block takes it as a
one-UI command because CA1 is high. A bank is numbered ``32*rank + 4*BG + BA``
(0 to 63). The chip ID bits are ignored, and so is the burst length bit (CA5 of
WR and RD): every burst is BL16, so burst chop and BL32 are not supported.

Framing
~~~~~~~

A phase can start a command for a rank whose CS_n is low in it, unless that
rank is held (below) or the phase is the second UI of a two-UI command or of a
non-target command that began in the previous phase (the previous cycle's phase
3 for phase 0). CS_n low on the second UI of a WR, RD or MRR asks that rank for
non-target termination only (command truth table, note 8), so the block needs
the second UI to tell a command from a non-target command:

* One rank's CS_n low in the first UI starts a command for that rank. If the
  same rank's CS_n is also low in the second UI of a WR, RD or MRR, it is a
  non-target command instead and nothing starts. If it is low in the second
  UI of any other two-UI command, the DRAM cancels the command. It still starts
  (slot, sequence number, counters), but it has no bank effect, and its second
  UI gives a ``FRAMING`` event.
* Both ranks' CS_n low in the first UI of a WR, RD or MRR, with exactly one of
  them low in the second UI, starts the command for the rank whose CS_n is high
  in the second UI. The other rank gets a non-target command.
* Both ranks' CS_n low in both UIs of a WR, RD or MRR gives two non-target
  commands and no start.
* Every other phase with both ranks' CS_n low in a first UI, and CS_n low on
  the second UI of the other rank's command or non-target command, is a framing
  error.

A framing error is not a start. The phase passes through unchanged, is counted
and gives a ``FRAMING`` event. Non-target commands pass through unchanged, are
not starts and give no event.

A rank is held from its SRE. After SRE the controller keeps that rank's CS_n
high for tCPDED, then holds it low through the whole self-refresh and raises it
to begin the exit (the DDR5 SDRAM standard, self refresh operation). The hold
ends at the first phase with CS_n high after CS_n has been low. A held rank's
CS_n is left out of framing altogether, as if it were high. While rank 0 sits
in self-refresh with its CS_n low, a command to rank 1 therefore frames as a
one-rank start, never as a framing error or a non-target command. SRE holds
the rank even when the RCD drops it, because the hold follows the
controller's CS_n. After a reset of the DFI domain both ranks are held until
their CS_n is seen high, since the block cannot know whether they were in
self-refresh.

Slots
~~~~~

Each cycle's starts (at most four) are decoded into two slots, A and B. Two-UI
commands take slots first, in phase order, then one-UI commands in phase
order, until both slots are taken. Slot A is the earlier of the two in phase
order, and a start belongs to the cycle of its first UI. At most two two-UI
commands can start in a cycle, so every ACT, RD and WR gets a slot. A one-UI start left without a slot passes through unchanged,
is counted, gives an ``UNSLOTTED`` event, and still applies its bank effect
(PREpb, PREsb, PREab, SRE) to the bank-state shadow in phase order. Trigger
entries do not see unslotted starts.

Every two-UI command gets a 16-bit sequence number, counting from 0 after
reset, in phase order. One-UI commands get none.

Bank-state shadow
~~~~~~~~~~~~~~~~~

The block holds an open flag and an 18-bit row for each of the 64 banks, as
the DRAM holds them. ACT opens a bank at its row. PREpb, PREsb and PREab close
banks, and WR and RD with auto-precharge close their bank after their own
check. SRE closes nothing (banks must already be closed). Every slotted ACT,
RD and WR is checked against the state before it: ACT to an open bank, or RD and WR to a
closed bank, is illegal and gives an ``ILLEGAL`` event. The command is applied
anyway (ACT to an open bank reopens it at the new row).

A command that the RCD will drop is not applied and not checked, so it never
gives ``ILLEGAL``. The RCD drops a command whose parity is wrong as it leaves
the block (an injected or an original parity error), and every command after
it until the end of the original stream (see retry).

A CA injection that the RCD lets through changes the command that the DRAM
sees. The block does not decode the corrupted command. It applies the original
one and gives a ``CA_ALIAS`` event. That happens when the applied mask[13:0]
is not zero and the command is not dropped. On a UI that the controller sent
with correct parity this means a mask of even weight, and a mask of odd weight
makes a parity error, so the command is dropped and gives ``PARITY`` instead.
On a UI sent with wrong parity it is the other way round. An odd mask repairs
the parity, so the command reaches the DRAM changed and gives ``CA_ALIAS`` and
no ``PARITY``, and an even mask leaves the error in place. A zero mask changes
nothing and gives no ``CA_ALIAS``.

Trigger entries
---------------

``TRIGGER_ENTRIES`` entries (8 in this block) watch the slots.
An armed entry matches a slot when every field with its care bit set is equal:
command, rank, bank group and bank, and row. The row of an ACT is its own; the
row of RD and WR is the open row of the bank in the shadow (a closed bank
matches no row with any care bit set).

Each match increments the entry's occurrence count. The slot at which the
count reaches the programmed occurrence fires the entry: the entry disarms,
sets its fired status, and gives a ``FIRE`` event. A slot A and a slot B
match in one cycle count as two, in slot order. Where several entries fire on
one slot, the lowest-numbered entry's action is applied, the next-lowest
gives a ``FIRE_LOST`` event, and every one of them disarms and sets its fired
status. COUNT[4] counts the applied fires. An entry whose occurrence is 0
behaves as 1.

==========  =====  ============================================================
Kind        Code   Action on the firing command
==========  =====  ============================================================
CA          0      XOR mask[13:0] into the CA of UI ``select[0]`` (0 first, 1 second)
parity      1      invert the parity bit of UI ``select[0]``
data        2      XOR mask[39:0] into beat ``select[3:0]`` (0 to 15) of the command's write burst
CRC         3      XOR mask[39:0] into CRC beat ``16 + select[0]`` of the command's write burst
==========  =====  ============================================================

A one-UI command has only UI 0, so a CA or parity entry with ``select[0]`` of 1
acts on UI 0 there. Only the applied entry acts, so a command carries at most
one injection, and a parity entry makes exactly one UI of it wrong.

A data or CRC entry matches only WR. It can fire and still be unable to act,
and it then counts as fired all the same. It gives ``FIRE``, adds to COUNT[4],
disarms and sets its fired status, and in place of its action it gives the
event of the first case below that applies. The burst passes unchanged.

======================================  ==========
Case                                    Event
======================================  ==========
WL below 8                              ``LATE``
CRC entry while write CRC is off        ``NO_CRC``
WR that the write queue does not take   ``LATE``
======================================  ==========

The write bursts section below gives the WL rule and the WRs that the queue
does not take.

Write bursts
~~~~~~~~~~~~

A WR that starts in phase ``p`` of cycle ``t`` (counted at the controller
side) has its burst from phase ``4t + p + WL`` on, where WL is the programmed
write latency in phases. The burst is 16 beats (eight phases), or 18 beats
(nine phases) when write CRC is on, and beats 16 and 17 then carry the CRC.
Bursts are framed only from their commands, never from write-enable edges.
``mc_dfi_wrdata_en`` must be high in every phase of every framed burst and low
elsewhere; a phase that differs gives a ``WREN`` event. Data that arrives with
no write command is neither stored nor checked. After a reset of the DFI
domain the write-enable check starts WL/4 + 4 cycles after the reset ends,
because bursts of write commands that the reset swallowed can still arrive.

A data or CRC injection needs the write command's fire decision one cycle
before its first beat reaches the aligning stage, so WL must be at least 8
phases (the plan derives this). WL from 8 to 120 phases is supported, and
larger values are reserved. Below 8 the write queue takes no WR at all, so no
burst is framed, injected or stored, and neither ``wrdata_en`` nor the CRC is
checked. Every data or CRC entry that fires then gives ``LATE``, whatever the
write's phase.

Two bursts never share a phase in a legal stream. If a burst is framed to
start while the previous one is still running, the later write takes the bus
from its first phase. The earlier burst ends there, its CRC is not checked,
and the first shared phase gives a ``WREN`` event with bit 8 of the payload
set.

This version has three more limits on the write path:

* Only the first WR of a cycle is queued. A second WR in the same cycle,
  which breaks tCCD anyway, gets no burst of its own. The bus is framed as
  though it had not been sent, and a data fire on it, or a CRC fire with
  write CRC on, gives ``LATE``.
* A burst cut short by the next one is not reported to the retry tracker, so
  its stored copy is not marked as not recorded.
* The tracker pairs the ``n``-th WR that passes P4 with the ``n``-th burst
  that arrives with all 16 data beats. A WR sent while WL is below 8, the
  second WR of a cycle, and a burst cut short before its last data beat each
  leave a WR without such a burst. From then on until the next reset of the
  DFI domain the tracker looks up the wrong stored copies, so retry results
  that involve write data cannot be trusted.

Alert prediction
----------------

The block checks what leaves for the PHY. Windows are counted in phases at the
PHY-side ports: phase ``4c + p`` is phase ``p`` of dfi_clk cycle ``c`` on
``phy_dfi_*``, for the outputs and for ``phy_dfi_alert_n`` alike.

Parity: the RCD computes even parity over the 14 CA bits of each command UI
(both UIs of a two-UI command). A UI whose ``phy_dfi_parity`` differs from the
XOR of its CA bits is a parity error. A command with a parity error in either
UI opens one window: the block expects ALERT_n low in at least one phase from
``PAR_WINDOW.MIN`` to ``PAR_WINDOW.MAX`` phases after its first erroneous UI.
A parity error in a command that the RCD drops anyway (while it blocks, see
retry) opens no window, and it is still counted and reported. However many
UIs of a command are wrong, it gives one ``PARITY`` event, with the phase of
its first wrong UI, and one count in PARITY_ERRORS.

Parity is predicted only for slotted commands in this version. A parity error
in an unslotted one-UI command gives no ``PARITY`` event, no count and no
window, so the RCD's alert for it is reported as ``ALERT_UNEXPECTED`` unless
another window covers it. The command path still treats that command and
every later one as dropped until the original stream ends.

CRC: with write CRC on, each x8 device computes two CRC-8 values, one for each
nibble (DQ[3:0] and DQ[7:4]), each over the 64 bits that its nibble carries in
beats 0 to 15, as in the DDR5 SDRAM standard, CRC data bit mapping for x8
devices. Bit ``i`` of a nibble's message (0 to 63) is DQ ``i mod 4`` of the
nibble in beat ``i / 4``, so beat 0 carries bits 0 to 3. Bit ``i`` is the
coefficient of x^i, and the CRC is the remainder of the message times x^8,
divided by x^8+x^2+x+1. This is a serial CRC with initial value 0 that shifts
in bit 63 first, and it matches the XOR equations of the standard's CRC
polynomial and logic equation section. CRC bit ``j`` travels on DQ ``j mod 4``
of the nibble in beat ``16 + j / 4``, so bits 3..0 are in beat 16 and bits
7..4 in beat 17. A device whose received CRC beats differ from the values
computed on the data it receives is a CRC error, and the block expects ALERT_n
low in at least one phase from ``CRC_WINDOW.MIN`` to ``CRC_WINDOW.MAX`` phases
after the phase that holds the burst's last beat. Vectors for one nibble, with
the nibble's value in a beat read as DQ3..DQ0:

==============================  =====  =======  =======
Nibble in beats 0 to 15         CRC    Beat 16  Beat 17
==============================  =====  =======  =======
0x1 in beat 0, 0 elsewhere      0x07   0x7      0x0
0x8 in beat 15, 0 elsewhere     0xBF   0xF      0xB
0xF in every beat               0xD7   0x7      0xD
beat ``b`` holds ``b``          0xC9   0x9      0xC
==============================  =====  =======  =======

Every window that holds at least one phase with ALERT_n low gives ``ALERT_OK``
at the window's first low phase, so one long alert can answer several windows.
A window that closes with none gives ``ALERT_MISSING``. A falling edge of
ALERT_n (a low phase after a high one) in a phase that lies in no window gives
one ``ALERT_UNEXPECTED``. With ALERT_EN clear no window opens and no alert
event is given.

The block tracks at most 8 windows at a time. A window holds its slot from its
prediction until it has closed and been reported. Counted in cycles at the
PHY-side ports, a closed window's slot serves a new window whose reference
phase lies three cycles after the cycle that holds the old window's last
phase, or later. If the old window's ALERT_OK or ALERT_MISSING is only found
in that last cycle, its report takes one more cycle. Every report of the same
kind from another slot that is written before it adds one, and so does, for
an ALERT_MISSING, a window reported missing at once in the cycle in which it
would be written. A window predicted while all
8 slots are in use is reported at once as ``ALERT_MISSING`` and counted, and
an alert that only it would have covered gives ``ALERT_UNEXPECTED``.

Forwarding to ``mc_dfi_alert_n`` is fixed at two cycles, never gated and
never changed.

Retry
-----

The retry rules are settled in the plan's retry section, which is
model-checked. The events that the tracker gives are ``RETRY_PASS``,
``RETRY_WRONG``, ``RETRY_DATA``, ``RETRY_NOT_RECORDED`` and
``RETRY_OVERLAP``.

Registers
---------

The registers sit in the dfi_clk domain behind the AHB bridge. Every register
is 32 bits wide and word-aligned. An access completes with OKAY, or with the
two-cycle ERROR response in these cases: an address that maps no register
(unaligned addresses and entries at or above ``TRIGGER_ENTRIES`` included), a
size other than a word, a write to a read-only register, the DFI domain in
reset, and no answer from the DFI domain within 64 hclk cycles (dfi_clk
stopped). A late answer after a timeout is discarded. A write that ends with
ERROR because dfi_clk stopped takes effect when dfi_clk runs again, before any
later access, or not at all. Reserved bits read as 0, and COUNT_CLEAR reads as
0.

==========  =================  ====  =========================================================
Address     Name               Acc   Fields
==========  =================  ====  =========================================================
0x000       ID                 RO    0x45494E4A
0x004       CONFIG             RO    [7:0] TRIGGER_ENTRIES
0x008       CTRL               RW    [0] CRC_EN write CRC on; [1] ALERT_EN alert checks on;
                                     [2] RETRY_EN retry checks on
0x00C       WRLAT              RW    [7:0] WL, write latency in phases (reset 16)
0x010       PAR_WINDOW         RW    [7:0] MIN, [15:8] MAX, phases (reset 4 and 40)
0x014       CRC_WINDOW         RW    [7:0] MIN, [15:8] MAX, phases (reset 4 and 40)
0x018       RETRY_GAP          RW    [7:0] idle cycles that end the original stream (reset 8)
0x01C       STATUS             RO    [1:0] rank held; [2] RCD blocking; [3] retry check open
0x020       COUNT_CLEAR        WO    any write clears every counter
0x040+4n    COUNT[n]           RO    32-bit counters, n in the table below
0x400+32i   ENTRY[i].MATCH     RW    [3:0] command code, [4] care; [5] rank, [6] care;
                                     [11:7] {BG,BA}, [16:12] care bits for {BG,BA}
+0x04       ENTRY[i].ROW       RW    [17:0] row
+0x08       ENTRY[i].ROWCARE   RW    [17:0] care bits for the row
+0x0C       ENTRY[i].COUNT     RW    [15:0] occurrence that fires
+0x10       ENTRY[i].ACTION    RW    [1:0] kind, [8:4] select, [31] ARM (write 1 to arm; clears the count and fired status)
+0x14       ENTRY[i].MASK_LO   RW    mask[31:0]
+0x18       ENTRY[i].MASK_HI   RW    [7:0] mask[39:32]
+0x1C       ENTRY[i].STATUS    RO    [15:0] occurrence count, [16] fired
==========  =================  ====  =========================================================

Writing ACTION with ARM set while an entry is counting restarts it, and
writing it with ARM clear disarms the entry and keeps its count and fired
status. ARM reads 1 while the entry is armed. When a register write and a
trigger decision fall in the same dfi_clk cycle, the decision uses the old
value and the write takes effect from the next cycle. An ARM write in the
cycle that the entry fires leaves it armed with a count of 0.

A read returns the value that the register holds at the start of the dfi_clk
cycle in which the DFI side performs it. A COUNT_CLEAR write in a cycle in
which a counter also counts leaves that cycle's amount in the counter.

The hclk side learns the DFI domain's reset state through a synchronizer that
keeps sampling during ``hresetn``, so an access in the first hclk cycle after
``hresetn`` ends is answered as the DFI domain's state requires. The slave's
own reset is released two hclk edges after ``hresetn`` is sampled high, and an
address phase sampled in between is held with ``ahb_hreadyout`` low and
served once that reset has ended. An access whose address phase is sampled at
the first rising edge of hclk with ``hresetn`` high therefore takes two more
wait states than usual, and one at the second edge takes one more.

An access in flight when ``hresetn`` is asserted is abandoned, and a write may
take effect or not. An access that has already ended is never performed again
because of ``hresetn``, whether or not dfi_clk runs during it. An access that
the DFI domain has not answered when it enters reset ends with ERROR, and the
registers then hold their reset values whether or not a write took effect. An
access answered before that ends with its answer. The hclk side learns that
the DFI domain has left reset up to 3 dfi_clk cycles plus 4 hclk cycles after
``dfi_rst_n`` rises (19.3 ns at the nominal periods). An access whose address
phase is sampled within that time may still end with ERROR, and every later
one is served.

Command codes for ENTRY.MATCH: 0 ACT, 1 WR, 2 RD, 3 MRW, 4 MRR, 5 other 2-UI,
6 PREpb, 7 PREab, 8 PREsb, 9 REF, 10 SRE, 11 PDE, 12 NOP, 13 other 1-UI.

Counters (COUNT[n]), each wrapping at 2^32:

===  ===================  ==================================================
n    Name                 Counts
===  ===================  ==================================================
0    COMMANDS             command starts
1    WRITES               WR commands
2    UNSLOTTED            one-UI starts left without a slot
3    FRAMING              framing errors
4    FIRES                fires applied (FIRE events)
5    PARITY_ERRORS        commands with a parity error predicted
6    CRC_ERRORS           CRC errors predicted (per burst)
7    ALERTS               ALERT_n falling edges from the PHY, ALERT_EN set or not
8    ALERT_MISSING        windows closed with no alert
9    ALERT_UNEXPECTED     alerts outside every window
10   WREN_ERRORS          write-enable phases off schedule
11   RETRY_PASS           retry checks passed
12   RETRY_FAIL           retry checks failed (wrong command or data)
13   RETRY_OTHER          retry checks not recorded or overlapped
14   EVENTS_DROPPED       event records dropped
15   ILLEGAL              commands illegal against the shadow
===  ===================  ==================================================

Event records
-------------

Each event leaves as one 64-bit record on the trace port, in the order that
the block saw them. Bits [63:59] give the code and [58:43] the low 16 bits of
a free-running dfi_clk cycle count (0 after reset of the DFI domain) taken when
the event was found; the payload below fills [42:0], zero elsewhere.

====  ====================  ======================================================
Code  Name                  Payload
====  ====================  ======================================================
1     FIRE                  [15:0] sequence (0 for one-UI), [20:16] entry, [22:21] kind, [23] slot B
2     FIRE_LOST             as FIRE
3     UNSLOTTED             [1:0] phase, [2] rank, [16:3] CA of the UI
4     FRAMING               [1:0] phase, [9:2] CS_n of the cycle
5     WREN                  [3:0] expected enables, [7:4] seen enables, [8] bursts overlap
6     PARITY                [15:0] sequence (0 for one-UI), [17:16] phase
7     CRC                   [15:0] sequence, [25:16] failing nibbles (device k: bits 2k, 2k+1)
8     ALERT_OK              [0] 0 parity, 1 CRC window; [16:1] sequence
9     ALERT_MISSING         as ALERT_OK
10    ALERT_UNEXPECTED      [1:0] phase of the falling edge
11    RETRY_PASS            [15:0] first sequence, [25:16] commands checked
12    RETRY_WRONG           [15:0] expected sequence (first sequence after a timeout with the list matched), [29:16] first UI CA seen
13    RETRY_DATA            [15:0] sequence, [20:16] failing devices
14    RETRY_NOT_RECORDED    [15:0] sequence reached
15    RETRY_OVERLAP         [15:0] first sequence of the closed check
16    ILLEGAL               [15:0] sequence, [21:16] bank
17    LATE                  [15:0] sequence
18    NO_CRC                [15:0] sequence
19    CA_ALIAS              [15:0] sequence (0 for one-UI)
====  ====================  ======================================================

The stamp is the cycle in which the event is found. For a command at the
controller ports in cycle t, UNSLOTTED is found in t + 4, FIRE, FIRE_LOST,
CA_ALIAS and ILLEGAL in t + 5, LATE and NO_CRC in t + 6, and PARITY in t + 8.
WREN is found five cycles after the controller cycle that carries its phase,
and CRC eight cycles after the one that carries the burst's CRC beats.

Records are written oldest first, one per dfi_clk cycle from the cycle after
they are found. Several events found in one cycle are written in code order,
lowest first, and two of one code (slot A and slot B) slot A first. Each event source (a code, with slot A and slot B
apart) holds one record until it is written. A holder that is written into the
FIFO in a cycle takes a new event in that same cycle. A source that finds
several events in one cycle (FRAMING, ALERT_UNEXPECTED, or ALERT_MISSING for
windows that find no free slot) takes the first, and each other is dropped and
counted. An event whose source still holds an earlier record that is not
written in that cycle, or that finds the FIFO full (128 records, the one on
offer included), is dropped and counted, and the DFI path is never stalled. The
trace port is a plain valid/ready port: a record offered with ``trc_valid``
stays unchanged until ``trc_ready`` takes it, and only ``trc_rst_n`` withdraws
it. A reset of the DFI domain alone flushes the records that the FIFO holds,
but not the one already offered. Records that a flush discards are not counted
as dropped. Events found while a flush is under way are dropped and counted,
even when their holders are free. A record that already waits in its holder
when the flush starts is kept and written once the flush is over. If dfi_clk is
stopped when ``trc_rst_n`` is applied, ``trc_valid`` stays 0 after the reset
ends, and the flush that the reset started completes once dfi_clk runs.