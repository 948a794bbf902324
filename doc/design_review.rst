Skua-EINJ design review
=======================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding below was shown with a concrete failing case, and the
fix is now part of the specification (the plan and the interface). No finding
eases a requirement. Bench runs are named by their ``+test=`` argument.

The last column names the bench case or check that covers each finding and the
run in which it passed. Run r14 ran the whole ``make signoff`` on the complete
routed netlist. Its sign-off run gave SIGNOFF PASS with 30 checks, among them
the bench on the RTL (``bench``), the same runs on the synthesized and the
final netlist from random and all-ones starts (``gatesim``), setup and hold at
SS and FF, equivalence, crossings, DRC and LVS. Every one of the project's own scripts
that ran on r14 passed except the clock report, which failed only on the SRAM
offset group at FF, where the clock pin of write-store macro 1 lies 20.2 ps off
its plan. Run r15 (release 1.1, the clock ECO on the r14 database) ran the
whole ``make signoff`` again from a clean checkout. Both configurations gave
SIGNOFF PASS, and every own script passed on the ECO's database, the clock
report at SS, TT and FF and each bad-input run among them.

The Murphi models are run by ``make model``, outside the numbered runs, and
the retry section of the specification gives how many states each explored. A
finding that no run of this block covers yet is marked open, with the reason.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - PREpb to rank 1 in phase 0, PREpb to rank 0 in phase 1 and a WR to
       rank 0 in phases 2 and 3. Taking the first two starts leaves the WR
       without a slot, so it is neither queued nor recorded, and every later
       burst gets its neighbour's mask. With PRE, PRE, ACT the lost ACT leaves
       the shadow stale.
     - Two-UI commands take the slots first (at most two start in a cycle).
       A one-UI start without a slot is counted and still applies its bank
       effect to the shadow.
     - ``framing`` (three and four starts in every slot order),
       run r14 (``bench``, ``gatesim``)
   * - DR-2
     - serious
     - Parity injected on an ACT. The shadow opens the bank at P3, the entry
       fires at P4, and the RCD drops the ACT. A correct retry then looks like
       an ACT to an open bank, and a faulty retry that skips the ACT passes.
     - The shadow holds the DRAM's state. A corrupted command is applied as
       the DRAM sees it, and each slot's prior state is kept until the fire
       decision, as settled in the pipeline model.
     - Murphi pipeline model (``make model``). ``alerts`` (corrupted ACT,
       PRE and SRE followed by right and wrong retries) and ``retry``,
       run r14 (``bench``, ``gatesim``)
   * - DR-3
     - serious
     - At a CAS write latency of about 56 clocks, writes issued 10 to 14
       cycles before the alert are recorded, but their bursts arrive after
       recording stops, so their replays have no stored copy.
     - The write store keeps recording until every recorded write's burst has
       arrived. The history records until the original stream ends (second
       reading, case 1).
     - ``retry`` (writes in flight at the alert at the largest write
       latency), run r14 (``bench``, ``gatesim``)
   * - DR-4
     - serious
     - The shipped ``fakeram_256x64`` model ORs each write into the old word
       and reads X while idle, so every replay compare gives X or a false
       mismatch.
     - The project's own models of both macros with the LEF's pin names. A write
       replaces the word, a read holds its data, and nothing reads X.
     - every bench case on the RTL and both netlists with the project's macro models,
       run r14 (``bench``, ``gatesim``, ``macros``)
   * - DR-5
     - moderate
     - Parity injected on an SRE. Both ranks then read as in self-refresh,
       the block idles, the alert branch is gated off, and the RCD's ALERT_n
       never reaches the controller.
     - Alert capture, forward and compare sit on a branch that is never
       gated.
     - ``idle`` (an alert during idle is forwarded two cycles later),
       run r14 (``bench``, ``gatesim``)
   * - DR-6
     - serious
     - Power-up with a coarse gate closed. The synchronous reset never reaches
       the gated flops, the write queue keeps a random count, and the first
       burst gets a mask nobody programmed, seen as X on ``phy_dfi_wrdata``.
     - Every gate is forced open while its domain is in reset, and the
       minimum reset lengths include the gate's latch.
     - four-state Icarus run on the RTL and the final netlist, run r14 (own
       scripts). ``resets`` and every other bench case on both netlists from
       three random starts and from all ones, run r14 (``gatesim``)
   * - DR-7
     - serious
     - A sustained write stream holds ``wrdata_en`` high. After ``dfi_rst_n``
       alone, framing from the first enable edge is off by up to nine phases
       and never recovers, so masks, stored words and CRC all straddle bursts.
     - Bursts are framed from the queued command and the programmed write
       latency. ``wrdata_en`` is only checked against that schedule.
     - ``reset_stream`` (``dfi_rst_n`` alone in mid-traffic under the
       workload stream), run r14 (``bench``, ``gatesim``)
   * - DR-8
     - serious
     - ``dfi_rst_n`` alone clears write pointer 37 (Gray 00110111) on one
       edge. The trace side samples a mix that decodes to 57 and presents 20
       stale records. ``trc_rst_n`` alone is the mirror case.
     - A flush handshake. The side in reset holds its pointer and requests,
       the other side stops and acknowledges, then both clear together. The
       minimum reset lengths include the round trip.
     - ``resets`` (each side alone in each cycle of a pointer transfer), run
       r14 (``bench``, ``gatesim``, ``crossings``)
   * - DR-9
     - moderate
     - A second alert during a retry check, for a command that was never
       recorded because recording had stopped. The tracker reports a false
       wrong command.
     - Records carry sequence numbers. A retry that reaches unrecorded history
       is reported as not recorded, and a second alert closes the open check
       as overlapped and opens a new one.
     - Murphi message model (``make model``). ``retry`` (overlapping alerts,
       retries that reach unrecorded history), run r14 (``bench``, ``gatesim``)
   * - DR-10
     - moderate
     - The locked ceiling of 100,000 synthesized cells lets 150,000 pass the
       size check, three times the planned 50,000.
     - Not adopted. The ceiling guards against a blow-up and is set at twice
       the estimate, because synthesis settings alone move the count by half.
       The size itself is held by setting ``TRIGGER_ENTRIES`` at the first
       synthesis and by the placed count in the README.
     - run r14 (``size``, 58,309 synthesized cells) and its placed count in
       the runs table (58,789)
   * - DR-11
     - serious
     - The far SRAM sits about 205 um from the clock root. In RVT its branch
       arrives at about 260 ps, so an 80 ps early offset pushes the nominal
       insertion to 340 ps or more against the 350 ps limit.
     - Clock buffers and gates are LVT, and the SRAM offset is derived from
       the tree's stack (leaf gate and leaf buffer) instead of being fixed.
     - clock report on the routed database of run r14 (insertion 349.7 ps
       at most, SRAM group within plan at SS and TT)
   * - DR-12
     - moderate
     - An offset built from buffers shrinks at FF to about 0.53 of its SS
       value. A -80 ps offset becomes about -42 ps, 38 ps off plan, and SRAM
       input hold at FF keeps only a few ps.
     - Offsets are planned for SS and FF separately, and hold is checked with
       the FF figure.
     - Hold at FF passes in runs r14 and r15 (``slack``). The clock report
       of run r14 found write-store macro 1 at -60.2 ps against -40 ps
       planned at FF. The release 1.1 ECO chose the trim for SS, TT and FF
       together, and the clock report of run r15 puts every SRAM pin within
       14.2 ps of plan at every corner.
   * - DR-13
     - moderate
     - The shadow loop budget of 950 ps left out the 5% derate. With about
       100 ps clock to Q and 37 ps setup the logic gets about 880 ps. The
       budgets also used 33 ps where the limit is 33.3 ps.
     - An 880 ps budget with the derated arithmetic, and the SDC writes
       33.3 ps.
     - run r14 (``slack`` with setup at SS +6.7 ps, and ``sdc``)
   * - DR-14
     - moderate
     - Gating every enable gives over 150 leaf gates, and the stock tree
       builder has shown 133 to 330 ps of skew when it balances gated against
       free branches, against a limit of 80 ps.
     - Gates only on groups of 16 flops or more, all at one depth of the
       tree. Smaller groups use enable muxes.
     - clock report of run r14 (skew among flops without an offset,
       40.0 ps at most over SS, TT and FF)
   * - DR-15
     - moderate
     - The stage table fed the predictor the original beats at P3, but the
       DRAM checks CRC on the injected data, whose mask exists only at P4.
     - The predictor works on what leaves for the PHY.
     - ``alerts`` and ``triggers`` (CRC injection on every device, nibble
       and CRC beat), run r14 (``bench``, ``gatesim``)

Second reading
--------------

A second pass worked through the retry and reset cases and held the
interface against the DDR5 SDRAM standard (JESD79-5), in particular its
command truth table, its self refresh operation and its CRC sections. Each
rule below now stands in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 32 26

   * - Case
     - Severity
     - Failing case
     - Rule that now stands
     - Covered by
   * - 1
     - serious
     - When the alert arrives, about 16 commands (eight cycles at two a cycle)
       are already past the controller, and the RCD ignores all of them. A
       history that stops at the alert cannot check their reissue, and a
       controller that omits the last one passes.
     - The history keeps recording until the original stream ends, which is
       the first run of ``RETRY_GAP`` cycles without a command start after the
       alert. The check starts only there (retry section).
     - Murphi message model (``make model``). ``retry`` (a controller that
       omits the last late command), run r14 (``bench``, ``gatesim``)
   * - 2
     - serious
     - One CRC-8 per x8 device does not match the DRAM, which computes two,
       one per nibble over 64 bits, and sends them in the two CRC beats. A
       wrong bit order or mapping makes every good write look bad.
     - Two CRCs per device. Message bit ``i`` is DQ ``i mod 4`` of the nibble
       in beat ``i / 4``, bit 63 is shifted in first (bit ``i`` is the
       coefficient of x^i), and CRC bit ``j`` is on DQ ``j mod 4`` in beat
       ``16 + j / 4`` (interface, alert prediction).
     - ``alerts`` (CRC on every device and nibble) and the CRC self-test
       that starts every bench run (the interface's vectors and an
       independent bit-serial computation), run r14 (``bench``, ``gatesim``)
   * - 3
     - serious
     - CS_n stays low through self-refresh, so every phase would decode as a
       command start. A hold that ends at the first CS_n high also ends at the
       DES phases (CS_n high for tCPDED) that follow the SRE.
     - A rank is held from its SRE until CS_n rises after having been low,
       and after a DFI reset until CS_n is seen high. During ``dfi_rst_n``
       CS_n keeps passing, with CA forced to NOP and parity 0.
     - ``idle`` (CS_n low after SRE and SREF) and ``resets`` (``dfi_rst_n``
       during self-refresh), run r14 (``bench``, ``gatesim``)
   * - 4
     - serious
     - DFI update and low-power requests bypass the block and would overtake
       the commands ahead of them by five cycles.
     - Chip integration delays every bypassed controller-to-PHY group,
       ``dfi_rddata_en`` included, by five cycles, and every PHY-to-controller
       signal timed against ALERT_n by two (integration notes).
     - Open. The delayed groups never pass through the block, so its bench
       and runs cannot see them, and only chip integration can check them.
   * - 5
     - moderate
     - An AHB access while dfi_clk is stopped would wait for ever.
     - The bridge times out after 64 hclk cycles with ERROR and discards a
       late answer. The hclk side's copy of the DFI reset state reads "in
       reset" until the DFI side has reported.
     - ``ahb`` (dfi_clk stopped before its first edge and in mid-access),
       run r14 (``bench``, ``gatesim``)
   * - 6
     - moderate
     - A reset of the DFI domain alone would withdraw a trace record that is
       already offered, which breaks the valid/ready rule.
     - The offered record sits in a trc_clk output register that only
       ``trc_rst_n`` clears.
     - ``trace`` (``dfi_rst_n`` alone while a record waits),
       run r14 (``bench``, ``gatesim``)
   * - 7
     - serious
     - SRE and PDE were told apart by CA9, but the standard uses CA10, and
       CA9 low is SRE with frequency change (SREF). An SREF then decoded as
       PDE, its rank was not held, and its self-refresh read as a stream of
       starts.
     - SRE and SREF have CA10 low and hold the rank, and PDE has CA10 high.
     - ``idle`` with SRE and SREF and ``framing`` with SRE,
       run r14 (``bench``, ``gatesim``). ``triggers`` with PDE in active
       and in precharge power-down, and with a parity entry on it, run r23
       (``bench`` on the RTL only, not yet on the netlists).
   * - 8
     - moderate
     - Other two-UI commands were given as CA[1:0]=10, which the standard
       reserves, so WRP (CA[1:0]=01) matched no row.
     - CA1 low marks a two-UI command (CA[1:0]=00 or 01), and the reserved
       CA[1:0]=10 decodes as a one-UI command.
     - ``framing`` (WRP and a reserved one-UI code),
       run r14 (``bench``, ``gatesim``)
   * - 9
     - serious
     - Non-target termination puts both ranks' CS_n low in the first UI of a
       WR, RD or MRR. Read as a framing error, every such command went
       unslotted and unrecorded, and a WRA or RDA left the shadow stale.
     - The rank whose CS_n is high in the second UI is the target and starts
       the command. A rank low in both UIs of a WR, RD or MRR only gets
       non-target termination.
     - ``framing`` (non-target and cancelled commands),
       run r14 (``bench``, ``gatesim``)
   * - 10
     - moderate
     - CRC errors in back-to-back writes open overlapping windows, and the
       DRAM's alerts can merge into one low period. Nothing said whether one
       low answers both.
     - Every window with at least one low phase gives ALERT_OK, and only a
       falling edge outside every window is unexpected.
     - ``alerts`` (one alert over a parity and a CRC window, nine CRC
       windows at once), run r14 (``bench``, ``gatesim``)
   * - 11
     - moderate
     - A controller that starts a burst before the previous one ends leaves
       two bursts on one phase, and nothing said which one the beats belong
       to.
     - The later write takes the bus from its first phase. The earlier burst
       ends there, its CRC is not checked, and a WREN event flags the overlap.
       The retry tracker is not told in this version (interface, write
       bursts).
     - ``framing`` (a burst framed inside the previous one),
       run r14 (``bench``, ``gatesim``)
