When the RDIMM register finds a parity error it raises ALERT_n, drops the
command and every command after it until the controller's original stream
ends, and the controller must then reissue them. When a DRAM finds a write CRC
error it raises ALERT_n and the write must be reissued with its data. The
retry tracker (``einj_retry``) records what went to the PHY and checks that
the controller's retry repairs exactly what the DRAM did not carry out, in
order, with the right data.

Recording
~~~~~~~~~

Every two-UI command that passes P4 is written to the command history, which
holds the last 512 in two macros (even and odd sequence numbers). A record
holds the sequence number, the CA of both UIs, the rank and whether the
command is a WR. One-UI commands have no sequence number and are not recorded.

Every write burst is written to the write store as the controller sent it,
before any injection. The store has one macro per x8 device. Device ``k``'s
eight bits of eight beats make one 64-bit word, so a burst of 16 beats takes
two words, and the store holds 128 bursts. WRs are numbered in the order they
pass P4 and bursts in the order they arrive, so the burst of write ``n`` is
burst ``n`` and goes to slot ``n mod 128``.

Recording in the history needs RETRY_EN. The write store takes every original
burst whether RETRY_EN is set or not, so a WR sent with RETRY_EN clear still
has a stored copy. The history is not written while a check compares, because
the macros are single-port and the check reads them. The block keeps a
window of the sequences recorded since recording last started, and a sequence
outside it counts as not recorded even when an old record with that number is
still in the macro. The window stands still while RETRY_EN is clear, so an
open check keeps its records, and it starts again when recording does
(RETRY_EN set again, or the end of a compare).

A check
~~~~~~~

A falling edge of ``phy_dfi_alert_n`` while RETRY_EN is set opens a check. The
check collects the errors that the block predicted: the first command that the
RCD drops (from ``p4_slot_s_dropped``) and every write with a predicted CRC
error (``alert_crc_error``). Recording goes on, because the commands that were
in flight when the alert arrived (about 16 at two a cycle) are also dropped by
the RCD and must be reissued.

The original stream ends at the first run of RETRY_GAP consecutive dfi_clk
cycles with no command start at P4 after the alert. The tracker then pulses
``retry_stream_end`` (the command path stops treating commands as dropped),
stops recording and starts to compare. A CRC error predicted in the cycle of
the stream end still joins the list that is built there. This edge is the only
way the tracker can tell a late original command from a reissued one, so two
conditions must hold for the programmed value:

* The controller must stay idle for at least RETRY_GAP cycles before it
  reissues.
* RETRY_GAP must be larger than 3 plus the number of cycles that the
  controller can still issue commands after ``mc_dfi_alert_n`` falls, so that
  an idle run that began before the controller saw the alert cannot complete
  before its last command. The reset value of 8 allows 4 cycles.

Values below 4 act as 4, because the three slot stages behind P4 must be empty
when the compare starts. The run is counted from the alert that armed it, and
an alert during the run does not restart it.

The tracker compares the reissued commands against an expected list, built at
the stream end in this order:

1. The writes with a predicted CRC error, in order. In this part only WRs are
   compared, and other commands are skipped, because a retried write may need
   its bank opened again first.
2. The first two-UI command that the RCD dropped and every later recorded one,
   up to the stream end. Here every two-UI command is compared.

For example, suppose the controller sends ACT (sequence 40), WR (41), PREpb,
ACT (42) and RD (43), and the block injects a parity error into the WR. The
RCD drops the WR and everything after it, so the list is 41, 42, 43. A correct
retry reissues WR, PREpb, ACT, RD, and the tracker compares the WR, the ACT and
the RD against records 41, 42 and 43. If the block had instead injected a CRC
error into the WR's burst, the list would be 41 alone, and ACT, WR would be a
correct retry.

A reissued command matches its entry when the CA of both UIs and the rank
equal the record and the command is legal against the shadow
(``p4_slot_s_legal``). A reissue that the RCD drops is not judged for
legality, because the shadow does not apply dropped commands. For every WR matched in the list, the replayed burst
must equal the stored original in all 16 beats of every device. The CRC beats
are not compared, because the controller recomputes them.

Outcomes
~~~~~~~~

A check closes with exactly one event and one counter increment. When several
things go wrong, the earliest entry in list order decides, and a replayed
write's data counts at the position of its WR. A data failure therefore wins
over a wrong command later in the list, and a wrong command waits for the
replayed data of the writes before it.

========================  ============================================  ===========
Event                     When                                          Counter
========================  ============================================  ===========
``RETRY_PASS``            every entry matched, every replay equal,      RETRY_PASS
                          and no new error predicted during the
                          compare
``RETRY_WRONG``           a considered command differs from its entry   RETRY_FAIL
                          or is illegal, or 4095 cycles pass without
                          a matched command or a replayed half burst,
                          counted from the stream end and from the
                          last of these (CA seen is then 0x3FFF). A
                          reissue is matched three cycles after it
                          passes P4
``RETRY_DATA``            a replayed write differs from its stored      RETRY_FAIL
                          copy
``RETRY_NOT_RECORDED``    the check would have passed, but an entry     RETRY_OTHER
                          had no record or a replay no stored copy
``RETRY_OVERLAP``         a second alert arrived during the compare     RETRY_OTHER
========================  ============================================  ===========

The payloads are as in the interface's event table. The sequence of RETRY_WRONG
is the entry's own (0 for a CRC entry beyond the four kept or an entry of a
joined tail run, see Overlapping alerts), that of RETRY_DATA is the replayed
WR's new sequence, and that of RETRY_NOT_RECORDED is the first entry without a
record (0 in the same cases). A timeout can
also come after every entry has matched, when an error predicted during the
compare is not followed by its alert. No entry is then waiting, so RETRY_WRONG
carries the list's first sequence, which is the one that RETRY_PASS would have
given. After the list is matched, later commands are new traffic and are not
compared. Commands that pass P4 in the cycle in which a check closes, or later,
are recorded.

The close is counted in cycles at the controller ports. ``L`` is the cycle that
carries the last data beat of a replayed write and ``C`` the cycle that carries
the first UI of a reissued command. A check closes, and STATUS[3] falls, at the
end of the cycle given below.

======================  ===========================================================
Outcome                 Close
======================  ===========================================================
RETRY_PASS              ``L + 9`` of the last replayed write, or ``C + 8`` of the
                        last matched command for a list without writes
RETRY_NOT_RECORDED      as RETRY_PASS, also waiting for the replays of writes
                        without a stored copy, except those of commands dropped
                        after an earlier list was complete
RETRY_WRONG             ``C + 8`` of the wrong reissue, or ``L + 7`` of the last
                        replayed write before it in the list when that is later
RETRY_DATA              ``L + 8`` of the failing replayed write
RETRY_OVERLAP           the new stream end (see Overlapping alerts)
======================  ===========================================================

A dropped command keeps a check from passing only if it passes P4 four or more
cycles before the cycle in which the check would close. A CRC error of another
burst keeps a check from passing only if that burst's CRC beats pass P4 four or
more cycles before that cycle, which means that they arrive at the controller
ports eight or more cycles before it. For a list of one ACT reissued in cycle
``C``, CRC beats at the controller ports in ``C`` still block the pass in
``C + 8``, and those in ``C + 1`` do not.

Entries without a record
~~~~~~~~~~~~~~~~~~~~~~~~

An entry has no record when its sequence is outside the history window (more
than 512 two-UI commands back, recorded while RETRY_EN was clear, or issued
while a check compared). A write has no stored copy when 128 or more writes
followed it (write ``n + 128`` takes its slot), or when a half of its burst
arrived while a check compared and its WR had passed P4 after that check's
stream end. A WR entry's replay is compared wherever its stored copy exists,
with or without a record. An entry without a record takes any legal command of
its class (a WR in the CRC part, any two-UI command elsewhere), so the rest of
the retry stays aligned and is still checked, and the check ends as
RETRY_NOT_RECORDED at best.

The write store pairs replays with the expected writes in list order, so the
tracker must know which entries without a record stand for a WR. It keeps
whether each of the last 1024 two-UI commands was a WR, and the same for the
last 1024 commands dropped after a list was complete, numbered in the order in
which they were dropped. A list built from new drops takes a copy of the first
of these in the cycle after its build, and its range reads that copy for as
long as the list lives, so an entry that an overlap carries keeps its class
however many reissues have taken sequence numbers since. One alert can drop
about 650 commands at most: the alert comes up to 64 cycles after the
erroneous command reaches the PHY and two cycles later at the controller,
which can still issue for up to 251 cycles at RETRY_GAP 255, two commands a
cycle. A range therefore lies within the 1024 commands before its build, and
the dropped commands that a list's tail holds carry consecutive numbers that
span no more than the list, so every entry of a list keeps its class. An
entry without a record whose class is not kept (a range longer than 1024
commands, which the register ranges can't give) ends the pairing as described
below for a WR that takes another command's entry.
A WR can take the entry of another command there,
and another command the entry of a WR. From such an entry on, no replay can
be paired with its copy. The replays of the WRs matched before it are still
compared, but no later replay of the check is compared or waited for. For
example, with the tail MRW (3), WR (4), MRW (5) and the retry WR, MRW, MRW,
the replayed WR takes entry 3 and is not compared with the copy of write 4,
and the check ends as RETRY_NOT_RECORDED naming 3 at ``C + 8`` of the last
MRW. A list with nothing to compare (no error predicted,
only one-UI commands dropped, or an overlap that leaves nothing to carry) ends
at once, unless an alert overlaps it in its stream-end cycle, as
RETRY_NOT_RECORDED with the next sequence number. One-UI commands (REF, PREpb,
PREab) take no entry.

The CRC part keeps four writes with their sequence and burst number. Later
CRC errors in the same check become entries without a record, up to 31 CRC
entries in all. Further CRC errors of the check are ignored, and their replays
are new traffic.

Overlapping alerts
~~~~~~~~~~~~~~~~~~

An alert that arrives while the check is still collecting joins it. An alert
during the compare starts a new run towards a stream end, and the check goes on
comparing the commands that were already in flight, but it can no longer pass.
At the new stream end it closes as RETRY_OVERLAP (or with its failure, if one
was found) and a new check starts at once. An alert in the cycle of the stream
end overlaps the check that starts there, also one with nothing to compare,
which then closes as RETRY_OVERLAP with payload 0 at the new stream end. The
new check's list holds what the DRAM has not carried out yet: the old check's
entries from its first reissue that the RCD dropped, or else from its compare
position, then the CRC writes predicted since, and last every two-UI command
that was dropped after the old list was complete (these were never recorded).
The CRC entries go first in the new list, as in any check. The tracker keeps
this tail of unrecorded commands as up to four runs of consecutive sequences,
and the tail's writes as up to four runs of consecutive write numbers. Only
runs that hold a WR take a run of writes, so the two kinds are counted apart.
When a carry would make a fifth run of either kind, the new run is joined to
the fourth: the entries of a joined run of sequences name sequence 0, and the
writes of a joined run of writes have no stored copy.

For example, the list is 41, 42, 43 and the controller reissues 41 and 42, and
the block injects a parity error into the reissued 42. The RCD drops it, the
alert overlaps the check, and the new check expects 42 and 43 again from their
original records.

The two kinds of failure move the compare position differently. A wrong
command stops the compare at its entry, so the new check starts from that
entry. A replayed write whose data differs does not stop it, because the DRAM
has carried out that write and every reissue after it that the RCD did not
drop. Those reissues are still matched, and the new check starts behind the
last of them. For example, with the list 41 (a WR), 42, 43, 44, an alert
arrives after the reissued 41, its replayed data then fails, and 42 is
reissued before the new stream end. The old check closes with RETRY_DATA, and
the new check expects 43 and 44.

A data failure is found as soon as the half burst that differs has been
compared, without waiting for the other half. A differing half decides the
old check's close when the new stream end falls in cycle ``H + 8`` or later,
where ``H`` carries that half's last data beat at the controller ports.
RETRY_DATA names the failing devices of both halves of the write. This holds
also when the new stream end falls between the halves and a differing first
half decides, because the second half has been compared by then.

An error predicted during the compare (a dropped reissue, or a CRC error on
any burst) keeps the check from passing, because its alert will overlap the
check. If that alert never comes, the check ends through the timeout. The
replayed data of writes that the old check matched before the carried part
is not compared.

Write store during a check
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bursts numbered below the write count at the stream end are originals and are
stored even after the stream end, because at long write latencies the bursts
of the writes in flight arrive late (design review, finding DR-3). Later
bursts are replays, which always follow every original on the data bus.
A replay is not written, so a slot serves as a write's stored copy only when
both halves of that write's burst were written as originals. The store keeps
this per slot with bits 8 and 7 of the burst number, and a write whose burst
came in part or whole as a replay has no stored copy.

The tracker reads the stored copies ahead in list order, two half bursts
before the bus. The first read is issued in the cycle after the stream end and
its half is staged two cycles later. The first reissue passes P4 no earlier
than the cycle after the stream end, and at the smallest write latency (8
phases) its first half reaches the store two cycles after that, so the copy is
staged in time. Each compared half starts the read of the half two places
after it, which keeps up with back-to-back bursts. Every replayed write is
therefore compared at every supported write latency. The macros are single
port, so a cycle in which a late original is written cannot read ahead. A
replay whose copy is not staged when it arrives is not compared, and the check
then ends as RETRY_NOT_RECORDED at best.

RETRY_EN and resets
~~~~~~~~~~~~~~~~~~~

With RETRY_EN clear nothing is recorded in the history and no check opens, but
the stream end is still detected after each alert, because the command path
needs it. A check that is open when RETRY_EN is cleared runs to its end. A
reset of the DFI domain clears the tracker, and ``retry_check_open`` (STATUS
bit 3) reads 0.

What the other units must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``alert_crc_error`` is not given for a write that the RCD dropped, because
  the DRAM never checks its CRC.
* Every WR that passes P4 yields exactly one burst bundle of two halves, in WR
  order, since the store slots are assigned by that order. The interface's
  write bursts section lists the cases in which this version breaks this.
* ``alert_crc_error`` comes within four bursts of the burst it concerns,
  because the tracker looks the burst number up in a ring of the last four.

Models
~~~~~~

The rules were checked with two Murphi models in ``model/`` before the RTL was
written (``make model``, rumur with two threads).

The message model (``retry.m``) has a controller, the injector with the
tracker, and the RCD and DRAM, with FIFO buses between them. The controller
runs a program of three commands (every mix of two-UI commands, WRs and
one-UI commands), stops at the alert, idles, and reissues what the DRAM did
not carry out, in program order. Once in a run it may make one fault: omit the
first or last command, swap two, add an executed command in front, or replay a
write with bad data. The injector may inject two parity errors and two CRC
errors anywhere. The history holds two records and the store one burst, the
CRC part one write, and at most two writes are in flight, which is the
smallest size at which the history and store overflow, errors overlap and
bursts arrive after the stream end. A message that a state does not expect is
an error. It checks that a correct retry never fails, that a retry with a
fault that the check can see never passes, that every command and every write
is carried out exactly once with its data when the system is quiet, that the
DRAM carries out commands in order, that every replayed write finds its stored
copy, and that every check ends (liveness). It explores 11,149,498 states in
about 2 minutes.

The pipeline model (``pipeline.m``) runs the shadow cycle by cycle with two
banks, two rows and two slots, with decode at P2, shadow update with the bypass
from slot A to slot B at P3, the fire decision at P4 with the restore of a
dropped slot's prior state, and P5, with no stall. ACT, PREpb, PREab and RD
enter at up to two a cycle (four commands in a run), any P4 slot may carry a
parity error (two in a run), and the stream may end in any cycle with P4 and
P5 empty. The RCD drops as the DRAM sees it, and the model checks that every
command's legal flag and open row equal the DRAM's state before it, that the
block's dropped flag equals the RCD's, and that the shadow equals the DRAM
when the pipeline is empty. It explores 525,115 states in about 50 seconds.

The shadow rules that the pipeline model settled are these. On the first
dropped slot the shadow takes back that slot's prior state for the banks it
touched (slot A's before slot B's where both touch a bank) and discards the
update from P3 in the same cycle. Slots dropped while the RCD is blocking are
not restored, because P3 never applied them. P3 applies no update while the
RCD is blocking, except in the cycle of ``retry_stream_end``, whose P3 slots
are the first reissue.

The message model has no cycle timing on its buses. It takes a gap as longer
than the bus from the controller to P4, and the controller as seeing the alert
when the tracker does, which is what the two RETRY_GAP conditions above
guarantee. It also takes a DRAM's CRC alert as arriving with its prediction.
A CRC error predicted in the last CRC_WINDOW.MAX phases before the stream end
is therefore not covered. Its write joins the check although the controller
may not have seen its alert yet, and a correct controller that goes on
without it gets RETRY_WRONG if its next WR comes before that alert. The message
model has no banks, CA bits, ranks or legality, and the pipeline model has no
third or fourth start in a cycle and no unslotted commands.

Bench cases from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample that the models found on the way to these rules is a case
for the bench. Cycles count from the first command at P2 in the pipeline
cases, and sequences are relative in the others.

1. Same-bank pair dropped. ACT bank 0 row 0 in slot A and ACT bank 0 row 0 in
   slot B of one cycle, two idle cycles, parity error injected on slot A. Both
   are dropped, and the shadow must show bank 0 closed (a restore of slot B's
   prior state leaves it open). A reissued ACT to bank 0 is then legal.
2. Dropped by blocking. ACT bank 0 row 0 in both slots in two consecutive
   cycles, parity error on slot A of the first pair. The second pair must not
   be restored from its own prior state, which already held the first pair's
   update, and bank 0 must stay closed.
3. Update while blocking. ACT bank 0 row 0 and PREpb bank 0 in one cycle, then
   ACT bank 0 row 0 in each of the next two cycles, parity error on the first
   ACT. The later ACTs are dropped and bank 0 must stay closed.
4. Reissue at the stream end. ACT bank 0 row 0 and ACT bank 1 row 0, parity
   error on slot A, then the gap, with the reissued pair at P3 in the cycle of
   ``retry_stream_end``. The shadow must apply the reissue, so that both banks
   are open afterwards and the retry passes.
5. Idle run before the alert. The controller idles for RETRY_GAP cycles that
   end before ``phy_dfi_alert_n`` falls, then sends two more commands before
   it sees the alert. That run must not end the stream, so the two commands are
   recorded and dropped, and the retry that reissues them passes.
6. ACT ahead of a CRC retry. WR 1 with a CRC error injected; the controller
   reissues ACT then WR 1 and gets RETRY_PASS with one command checked. An
   extra WR in front of WR 1 gives RETRY_WRONG.
7. Two CRC errors around the stream end. WR 0 and WR 1 back to back with CRC
   errors injected on both and the largest write latency, so that WR 1's
   burst arrives after the stream end and its alert overlaps the check. The
   controller reissues WR 0 and WR 1 after the second gap. The result is
   RETRY_OVERLAP, then RETRY_PASS of the new check with both writes.
8. Overflowed store, then a second alert. As case 7 with WR 0 written more
   than 128 writes before the alert: WR 0 has no stored copy, the first check
   must not close early, and it ends as RETRY_OVERLAP or RETRY_NOT_RECORDED,
   never RETRY_WRONG.
9. Dropped reissue. List 5, 6, 7, 8 (with a PREpb inside); the controller
   reissues 5 and 6, and the block injects a parity error into the reissued 6.
   The result is RETRY_OVERLAP, then RETRY_PASS of 6, 7 and 8 from their
   original records.
10. Omitted last command. The controller leaves out the last late command and
    goes on with new traffic. RETRY_WRONG follows at the first new two-UI
    command, or after 4095 idle cycles if none comes.

These cases check the remaining rules:

11. Writes in flight at the alert at the largest write latency (design review,
    finding DR-3): every burst arrives after the stream end, and the retry
    passes with every write's data compared.
12. A replayed write with one bit changed in device 3 gives RETRY_DATA with
    failing devices 01000.
13. An alert with nothing predicted gives RETRY_NOT_RECORDED after the gap.
14. RETRY_EN set after the first dropped command gives RETRY_NOT_RECORDED once
    the retry has been compared.
15. Two commands a cycle in the original stream and in the retry, with
    back-to-back bursts, give RETRY_PASS.
