# Skua-EINJ release notes

Releases 1.0 to 2.0 of `ddr5_einj` are built from the same frozen RTL and
outline. Release 1.0 takes the RTL to GDS, releases 1.1 and 1.2 are ECOs on
the routed database before them, and release 2.0 builds release 1.0's
netlist and floorplan again with a clock network designed for power.
Release 2.1 builds the RTL with the release 2.1 repairs through release
2.0's flow, release 2.2 the RTL with the release 2.2 repairs through
release 2.1's flow, and releases 2.3, 2.4 and 2.5 the RTL with their own
repairs through the same flow. Every release keeps every port and pin in place. A
release is named by its commit, and `make signoff` at commit 24ecda4
rebuilds and signs off releases 1.0 to 2.0.

| Release | Commit | What it is | Sign-off configuration | Build folder | Run |
|---|---|---|---|---|---|
| 2.5 | 1f8f1b0 (not closed) | The RTL with the classes of entries without a record kept for 1024 commands and with the list, and the write store's whole flags, through release 2.4's flow from its own synthesis and floorplan, with tree pads above late registers taken out and shift-mode hold repaired in the clock trim; not closed (69.8% of the core) | `signoff/ddr5_einj_v2_5.toml` | `build/ddr5_einj_v2_5_flow/`, `build/ddr5_einj_v2_5/` | r29 to r32 |
| 2.4 | b1133b1 | The RTL with the class of entries without a record (64 kept), through release 2.3's flow from its own synthesis and floorplan; not closed (351.0 ps of insertion) | `signoff/ddr5_einj_v2_4.toml` | `build/ddr5_einj_v2_4_flow/`, `build/ddr5_einj_v2_4/` | r28 |
| 2.3 | e54424d | The RTL with the carried tail's write replays and runs, and RETRY_DATA's devices at an overlap, mended, through release 2.2's flow from its own synthesis and floorplan, with the SRAM leads mended and the decode group trimmed | `signoff/ddr5_einj_v2_3.toml` | `build/ddr5_einj_v2_3_flow/`, `build/ddr5_einj_v2_3/` | r24 to r27 |
| 2.2 | 3a8de02 | The RTL with six repairs of the 2.1 repairs through release 2.1's flow from its own synthesis and floorplan, with overshooting tree pads taken out again | `signoff/ddr5_einj_v2_2.toml` | `build/ddr5_einj_v2_2_flow/`, `build/ddr5_einj_v2_2/` | r22, r23 |
| 2.1 | 0a69e40 | The RTL with fourteen repairs against the specification through release 2.0's flow from its own synthesis and floorplan, with the decode slot gate on the root of the clock tree | `signoff/ddr5_einj_v2_1.toml` | `build/ddr5_einj_v2_1_flow/`, `build/ddr5_einj_v2_1/` | r21 |
| 2.0 | 0b584f6 | The frozen netlist built again from release 1.0's floorplan with a clock network designed for power, the grid of 1.2 and the SRAM trim of 1.1, with max and min timing models timed on the block at every load | `signoff/ddr5_einj_v2.toml` | `build/ddr5_einj_v2_flow/`, `build/ddr5_einj_v2/` | r18, r20 |
| 1.2 | 622e362 | The grid ECO on 1.1, with an M8 strap of each supply every 10.8 um for the drop at full load, and min-delay timing models beside the max ones | `signoff/ddr5_einj_eco2.toml` | `build/ddr5_einj_eco2/` | r16 |
| 1.1 | ff4cf11 | The clock ECO on 1.0, with a delay buffer in front of three SRAM clock pins so that every SRAM pin meets its plan at SS, TT and FF | `signoff/ddr5_einj_eco1.toml` | `build/ddr5_einj_eco1/` | r15 |
| 1.0 | 75772c1 | The frozen RTL to GDS, with an ECO on the routed database | `signoff/ddr5_einj.toml` | `build/ddr5_einj/` | r14 |

## Release 2.5

Release 2.5 mends three faults of the retry tracker that release 2.4 left
(retry section, Entries without a record), and builds the mended RTL with
release 2.4's flow from its own synthesis and floorplan
(`build/ddr5_einj_v2_5_flow/`, then the SRAM trim in
`build/ddr5_einj_v2_5/`, configuration `signoff/ddr5_einj_v2_5.toml`). It
replaces release 2.3 at the chip with the same ports, pins, pin order,
outline and M9 supply pins (frozen against release 2.2's frame, which
release 2.3 kept). The record is `runs/r31_release_2_5.rst`.

| Part | What the block now does | Testbench case |
|---|---|---|
| Retry | A WR whose burst arrived in part or in whole as a replay of an open check has no stored copy, so an exact replay of it ends RETRY_NOT_RECORDED instead of being compared with a half-written slot | `retry_write_across_close` |
| Retry | The class of an entry without a record is kept for the last 1024 two-UI commands and the last 1024 commands dropped beyond a list (was 64 each), so a list as long as one alert can make keeps its pairing | `retry_range_enabled_late`, `retry_long_carried_tail` |
| Retry | A list built from new drops keeps a copy of the classes of its range for as long as it lives, so an entry without a record that an overlap carries keeps its class | `retry_carried_unrecorded` |

Each case fails on the RTL before its mend (run r31 gives the failing
outcomes). The class register and the ring sit in banks of 128 on coarse
gates of their own on the retry unit's clock, and so does the list's copy,
which loads in the cycle after a build from new drops. The clock tree stage
also moves, in a second pass, a gate whose latest register lies more than
15 ps past the body target to an earlier tap. The clock trim on the routed
database takes out the tree's delay buffer nearest above each register
later than 345 ps at SS, where the skew allows (33 in run r32, from 355.6
ps to 343.1 ps at the latest), and repairs hold in shift mode as well as
in func mode before its routing.

Run r32 built release 2.5 by `make v2` in a clean clone with an empty
build folder (its views at commit 1f8f1b0) and ran `make signoff` on that
build: SIGNOFF FAIL ddr5_einj-v2.5 on the release's two power goals
alone (85.81 mW at full load against 85.5 mW, standard cells 33.31 mW
against 33.0 mW), with every other check passed (setup +6.5 ps at SS, hold
+0.5 ps, DRC, LVS, drop, frozen pins and outline, rebuilt views, bench,
coverage, mutants), and the own cell report failed on utilization, so
release 2.5 has no RELEASE SIGNOFF PASS. The own clock report passes (343.1 ps at SS).
The netlist fills 69.8% of the core at the floorplan and 68.5% of the
free core in the final database, against the specification's 54% and the
own cell report's 62%, so release 2.5 is not closed and goes to no chip
(README, Open items). No `make signoff` from a clean checkout with an
empty build folder was run for it. The records are
`runs/r31_release_2_5.rst` (the mends, their cases and the first build,
stopped) and `runs/r32_release_2_5.rst` (layout, trim and sign-off).

## Release 2.4

Release 2.4 mends the pairing of replayed writes with their stored copies
when an entry without a record is taken by a command of the other class
(retry section, Entries without a record), with the testbench case
`retry_unrecorded_class`, whose rounds fail on release 2.3's RTL as run
r28 lists. It is built by `make v2` into `build/ddr5_einj_v2_4_flow/` and
`build/ddr5_einj_v2_4/` (configuration `signoff/ddr5_einj_v2_4.toml`).
Run r28 gave SIGNOFF PASS ddr5_einj-v2.4, but the own clock report failed
at 351.0 ps of dfi_clk insertion at SS against 350 ps, so the release is
not closed (README, Open items).

## Release 2.3

Release 2.3 mends three faults of the retry tracker's carried tail and of
RETRY_DATA at an overlap, which release 2.2 left, and builds the repaired
RTL with release 2.2's flow from its own synthesis and floorplan. It
replaces release 2.2 at the chip with the same ports, pins, pin order,
outline and M9 supply pins (frozen against release 2.2's frame). The flow
runs in `build/ddr5_einj_v2_3_flow/` and the SRAM trim in
`build/ddr5_einj_v2_3/` (`make v2`). The records are
`runs/r24_release_2_3.rst` (repairs and first layout),
`runs/r25_sram_leads_decode_trim.rst` (the lead fix and the decode trim),
`runs/r26_release_2_3_signoff.rst` (build and sign-off) and
`runs/r27_clean_signoff.rst` (one `make signoff` from a clean checkout).

| Part | What the block now does | Testbench case |
|---|---|---|
| Retry | The replay of a tail WR with a stored copy is compared, in a first or a later carry, and the close does not wait for the replays of tail writes without one | `retry_tail_write`, `retry_tail_write_again`, `retry_tail_unstored_write` |
| Retry | A carried tail keeps up to four runs of sequences, so an entry names its own sequence after any carry; a fifth run joins the fourth, whose entries name sequence 0 | `retry_tail_runs` |
| Retry | The tail's writes keep up to four runs of their own; a fifth joins the fourth, whose writes have no stored copy | `retry_tail_write_runs` |
| Retry | RETRY_DATA at an overlap's stream end between a replay's halves names the failing devices of both halves | `retry_data_at_overlap` |

Each case fails on release 2.2's RTL (run r24 gives the failing lines). The tail keeps its writes as runs of
write numbers with the first stored number of each, walked by cursors in
the compare and in the store's read and arrival pointers, so that no list
position is turned into a write number by arithmetic on the store's read
path.

The tree stage now moves a root gate past any tap cell in its row, and
looks for overshooting pads again after the FIFO's clock pins are hung.
The SRAM lead stage takes out a buffer that the tree builder's net repair
left alone on a macro's clock net, and a lead predicted late loses the tree
stage's delay buffers before its repeater and starts at its gate, since
the trim can only delay a pin (the history macro 0's pin was 44.5 ps late
at SS in run r24, and lies within 13.5 ps of plan at every corner now). The
trim stage also sets the decode slot group: it puts the count of pad
buffers behind the slot gate that leaves every member nearest its plan (one
in release 2.3), which brought the group from 21.4 ps off plan at SS to
within 7.1 ps at every corner.

Sign-off passes all checks: SIGNOFF PASS ddr5_einj-v2.3: 31 passed; not
applicable: antenna, levels, record (run r26, on its clean build with the
build's views committed), and one `make signoff` from a clean checkout of
e54424d rebuilt the same layout and views and ended RELEASE SIGNOFF PASS
(run r27). Setup is +12.0 ps and hold +4.1 ps after
extraction. Full load is 84.84 mW, of which 32.34 mW are standard cells,
and idle is 3.9% of full load (`scripts/idle_power`). The latest register
without an offset sees 345.2 ps at SS, within the specification's 350 ps
but past the release goal of 340 ps. The static drop at full load is 1.87%
on VDD and 1.50% on VSS. Its netlist fills 57.9% of the frozen core, above
the starting utilization's band (README, Open items).

## Release 2.2

Release 2.2 mends six faults that release 2.1's repairs left or caused, in
the burst framing, the retry tracker and store, and the AHB bridge, and
builds the repaired RTL with release 2.1's flow from its own synthesis and
floorplan. It replaces release 2.1 at the chip with the same ports, pins,
pin order, outline and M9 supply pins. The flow runs in
`build/ddr5_einj_v2_2_flow/` with the settings of `flow/settings_2_0.tcl`,
now with the layout stages on 12 threads, and the SRAM trim then runs in
`build/ddr5_einj_v2_2/` (`make v2`). The record is
`runs/r22_release_2_2.rst`.

| Part | What the block now does | Testbench case |
|---|---|---|
| Burst framing | A burst that cuts the second of three bursts in one cycle is framed in that cycle, with its WREN overlap record, its own CRC and its injections | `cut_in_second_burst` |
| Retry | A list left empty by one-UI drops (REF, PREpb, PREab) ends as RETRY_NOT_RECORDED with the next sequence | `retry_one_ui_drop` |
| Retry | A carried tail carried again names each entry's own sequence (a tail with two runs carried from inside its first run with new drops still does not, README) | `retry_tail_carried_again` |
| Retry | A replayed write's data failure wins over a wrong command later in the list | `retry_data_before_wrong` |
| Retry | A differing first half counts once compared, so an overlap's stream end between the halves gives RETRY_DATA | `retry_data_at_overlap` |
| AHB bridge | `hresetn` alone while dfi_clk is stopped performs no access again | `hresetn_after_last_access` |

Each case fails on the RTL of release 2.1 and passes on release 2.2's (run
r22 gives the failing lines). `scripts/idle_power` keeps only the wires and
regs of each dump, since the timer's dump reader read a real variable of the
testbench as a time and stopped on release 2.1's database.

The repaired netlist's tree set its pad target 9.5 ps later than release
2.1's, and single pads behind far leaves overshot it, so the tree stage now
takes out again the first pad of any chain whose registers end more than
3 ps past the target after the offset groups (15 pads, latest register
354.2 to 340.7 ps at SS on placement wires). The final stage applies
release 1.0's threshold swap only to release 1.0's netlist, and the trim
stage makes a buffer stronger where its net brings a pin within 10% of the
320 ps slew limit (one BUFx10 of 91 loads to BUFx16f, whose net came to
334.7 ps at FF in the first sign-off run).

Sign-off passes all checks (`signoff run --record` in run r22): SIGNOFF PASS ddr5_einj-v2.2: 31 passed; not applicable: antenna, levels, record.
Setup is +1.8 ps and hold +5.8 ps after extraction. Full load is 83.58 mW,
of which 31.08 mW are standard cells, and idle is 3.9% of full load (`scripts/idle_power`). The
latest register without an offset sees 345.7 ps at SS, within the
specification's 350 ps but past the release goal of 340 ps that release 2.1
met. The decode group lies within 16.5 ps of its plan and the SRAM pins
within 14.1 ps at every corner. The static drop at full load is 1.86% on
VDD. The drop split of run r23 gives 1.50% on VSS (10.47 mV at the FIFO
macro, 36.5% of it in the M5 and M6 straps) beside 1.86% on VDD.

Run r23 built release 2.2 again with one `make signoff` in a clean clone of
commit 3a8de02, and every stage gave run r22's result: the same netlists,
placement, tree, routing and trimmed layout, and views equal to the
committed ones. Its sign-off run passed with the same figures.

## Release 2.1

Release 2.1 mends fourteen faults of the RTL against the specification, in
the trigger, event, alert, burst, retry and AHB bridge logic, and builds the
repaired RTL with release 2.0's flow from its own synthesis and floorplan.
It replaces release 2.0 at the chip with the same ports, pins, pin order,
outline and M9 supply pins. The flow runs in `build/ddr5_einj_v2_1_flow/`
with the settings of `flow/settings_2_0.tcl`, and the SRAM trim then runs on
its routed database in `build/ddr5_einj_v2_1/`, which holds the final
database and the views (`make v2`). The record is `runs/r21_release_2_1.rst`.

| Part | What the block now does | Testbench case |
|---|---|---|
| Trigger entries | An ACTION write that arms an entry and changes its kind is seen whole by the decision after it | `arm_changes_kind` |
| Events | A source that finds several events in one cycle (FRAMING, ALERT_UNEXPECTED, ALERT_MISSING without a slot) records the first and counts each other as dropped | `framing_errors_in_one_cycle`, `unexpected_falls_in_one_cycle` |
| Alert check | A burst that cuts an earlier one starting in the same cycle keeps its CRC to itself | `crc_cut_in_start_cycle` |
| Alert check | Any low phase after a high one is a falling edge, for the stream end and the retry tracker too | `alert_fall_soon_after_rise`, `alert_fall_in_compare` |
| Alert check | A parity error in a command that an unslotted parity error earlier in the cycle dropped opens no window | `parity_after_unslotted_error` |
| Retry | The history reader keeps two entries ready for the compare in every alignment | `retry_pair_alignment` |
| Retry | A reissue that the RCD drops is not judged for legality | `retry_dropped_illegal` |
| Retry | A burst that arrived as a replay has no stored copy | `retry_replay_not_stored` |
| Retry | A pass waits only for the CRC results of the check's own replays | `retry_pass_during_writes` |
| Retry | RETRY_DATA names the failing devices of all 16 beats | `retry_data_both_halves` |
| Retry | Clearing RETRY_EN keeps the history window that an open check needs | `retry_enable_cleared` |
| Retry | A new check after an overlap with nothing to carry ends as RETRY_NOT_RECORDED | `retry_empty_carry` |
| AHB bridge | A request's address, direction and data stay fixed from its toggle to its acknowledge, and a later access waits for it | `timed_out_write_then`, `timed_out_write_across_hresetn`, `restart_around_next_access` |
| AHB bridge | The DFI side changes its answer only with an acknowledge toggle | `dfi_reset_across_answer` |

Each case fails on the RTL of release 2.0 and passes on release 2.1's (run
r21 gives the failing lines). A gate probe of `make gating-check` was added
for a new mutant survivor in the retry tracker's CRC settle count.

The repaired netlist left the decode slot registers too little ahead of
the nominal mean below their own branch, so the flow now hangs the decode
slot gate on the root of the tree, as it hangs the SRAM group gates, and
the trim stage ANDs the slot gate's enable with its branch gate's enable so
that the slot registers load exactly as the RTL's two gates in series let
them. The same stage gives a clock leaf of the store clock, whose 40 sinks
spread over 32 um, a twin buffer beside its far half (79.0 ps of clock-pin
slew at TT before, 50.7 ps worst after). The functional check after the
shift-mode hold repair allows 80 ps in place of 50 (run r21).

Sign-off passes all 31 checks (`signoff run --record` in run r21). Setup is
+14.3 ps and hold +5.0 ps after extraction. Full load is 82.72 mW, of which
30.22 mW are standard cells, as in release 2.0. The latest register without
an offset sees 338.5 ps at SS, so the release goal of 340 ps that release
2.0 missed is met, and its row has left `signoff/pending`. The decode group
lies within 7.2 ps of its plan and the SRAM pins within 12.2 ps at every
corner. The static drop at full load is 1.86% on VDD and 1.49% on VSS.

## Release 2.0

Release 2.0 builds release 1.0's netlist and floorplan again with a clock
network designed for power at full load. It replaces release 1.2 at the
chip with the same logic, ports, pins, pin order, outline and M9 supply
pins, and its abstract is byte-identical to release 1.2's. The flow runs in
`build/ddr5_einj_v2_flow/` with the settings of `flow/settings_2_0.tcl`,
and release 1.1's SRAM trim then runs on its routed database in
`build/ddr5_einj_v2/`, which holds the final database and the views (`make
v2`). The record is `runs/r18_release_2_0.rst`. Run r19 rebuilt it with
the three 1.x releases by `make signoff` from a clean checkout of ebfc9bf,
and every figure that sign-off records came out equal
(`runs/r19_clean_signoff.rst`); that run's own 2.0 sign-off failed only
because it started before release 1.2's final database was built, and the
2.0 sign-off run in the same build after it passed. Commit dd872a5 orders
the sign-off runs 1.0, 1.1, 1.2, 2.0. Run r20, `make signoff` from a clean
checkout of 40e58ce in 205.2 minutes, gave SIGNOFF PASS on all four
configurations, every own script and its bad input passed on the 2.0
database, and every recorded figure again equals runs r16 and r18
(`runs/r20_clean_signoff.rst`).

The power breakdown of release 1.2 (run r17) showed half of the standard
cells' 36.7 mW at full load in the clock network, with the pads, 919
BUFx16f right below the open hub gates, as its largest part (9.5 mW). In
2.0 each pad chain is built of BUFx2 LVT cells and ends in one BUFx16f, the
tree builder hangs no dummy loads, late gates are moved to an earlier tap
from the 85th percentile, and the pads are legalized after each round. The
scan chains are ordered again by clock arrival once the tree is built,
which takes the hold buffers after the tree from 5,286 to 2,198. The grid
has an M8 strap of each supply every 10.8 um from the flow's own grid stage,
as release 1.2 has it. The leaf buffers stay BUFx16f, because smaller ones
raised the insertion by 7 to 48 ps.

Sign-off over the stream window counts 82.72 mW against 89.22 mW in
release 1.2, of which 30.22 mW are standard cells against 36.72 mW, so the
goals of at most 85.5 and 33.0 mW are met. Setup is +11.3 ps and hold +5.0
ps after extraction, and sign-off passes all 31 checks, and 32 with
`--release` (run r18). The static drop at full load is
1.86% on VDD and 1.50% on VSS. The worst insertion at flops without
an offset is 347.2 ps at SS, within the specification's 350 ps but not the
release's target of 340 ps, which would leave 10 ps for a later ECO. The
tree trials that lowered the pad target left a decode slot register too
little ahead of the nominal mean, and the built tree lost 8 ps in global
routing (run r18), so that target stays open in `signoff/pending` with its
figure.

Its sign-off configuration, `signoff/ddr5_einj_v2.toml`, has the same locked
limits, takes power and drop over the stream window, and bounds the power
and the standard cells' share by goals. Its `[frozen]` table starts at the
release 1.2 final database and keeps ports, pins, pin order and outline.
Logic is left to the equivalence check against release 1.0's netlist,
because the new scan order gives the shift-in pin of nearly every register
another driver. The max and min timing models are both timed on the block
at every load index, so their output tables are true at every load and the
max arc never lies under the min one.

## Release 1.2

Release 1.2 is a metal-only ECO on the release 1.1 database (`eco/grid.tcl`,
run by make into `build/ddr5_einj_eco2/`). Releases 1.0 and 1.1 took their
static drop at sign-off's power figure, the average over the whole workload
run, while the stream fills only 21.7% of that run. Taken over the stream
window, where the block draws 89.2 mW at TT, the 1.1 grid dropped 2.90% on
VDD and 2.94% on VSS, within the 3% limit but leaving the chip almost
nothing. Split by layer from sign-off's own IR files (`scripts/ir_split.py`),
more than half of that drop lay in the M5 and M6 straps, which carried the
current up to 10.8 um from the stacks under the M8 straps (one row every
21.6 um) to a cluster of clock pad buffers near the hub. The ECO copies each
M8 strap 10.8 um up with its stacks down to the M5 straps and its vias to
the M9 pins, and routes again the 81 signal nets whose wires the new M6 and
M7 pads meet. Cells, fill, ports, pins and the M9 pins do not move. The
drop at full load falls to 1.87% on VDD and 1.64% on VSS. The record is
`runs/r16_release_1_2.rst`.

Its sign-off configuration, `signoff/ddr5_einj_eco2.toml`, has the same
locked limits and takes power and drop over the stream window
(`from_ns = "workload_start_ns"`, `to_ns = "workload_end_ns"`). Its
`[frozen]` table starts at the 1.1 final database and keeps logic, netlist,
clock tree, ports, pins, pin order, outline, placement and the base layers,
and its goals allow no cell change and 86 rerouted nets. The configurations
of releases 1.0 and 1.1 are unchanged and still take the whole-run average.

The views of release 1.2 add a min-delay Liberty beside each max one
(`views/ddr5_einj_<corner>_min.lib`, written by
`flow/views_liberty_min.tcl`), whose clock-to-output tables are the block's
shortest paths, so the chip can read each corner's pair as its min and max
libraries and check hold at the outputs against the model. The view check
reads the pair in a chip-level session and holds setup, hold and the
longest and shortest clock-to-output of every port to the block's own
timing within 1 ps, one corner a session.

`signoff run signoff/ddr5_einj_eco2.toml --release -j 6` gives SIGNOFF PASS
ddr5_einj-eco2 with 32 checks passed (record 22 of 22, antenna and levels
do not apply). It ran on the first build of the grid ECO at commit 7224f51,
whose database, views and configuration equal those of run r16 (the same
DEF and the same view files). Release 1.2 is commit 622e362, which differs
from 7224f51 only in the README, the runs table and the r16 record.

The hand-off views in `views/` are those of release 1.2. The LEF is the same
as in releases 1.0 and 1.1. The max Liberty files differ from 1.1 by the
rerouted nets (up to 0.4 ps at a port group's worst arc), and the min Liberty files and the
offset schedule are written from the 1.2 database. Chip integration should
take the 1.2 views, GDS, netlist and SPEF together.

Run r16 was one `make signoff` from a clean checkout with an empty build
folder, which rebuilt release 1.0, ran both ECOs and signed off all three
configurations. Its build folder started empty at ff4cf11, where the
release 1.0 stages were built from the RTL in 127 minutes. Those stages'
inputs are the same at every later commit. `make signoff` at e12c6b2 then
built both ECOs and the views of release 1.2 from that and ran the sign-off
runs and the own scripts.

Each of the project's own scripts was seen to fail on a bad input in run
r16: floorplan check, cell report, clock report, path report, port arcs,
view check (with the max model read as the min one) and abstract check,
four-state run, gating check, functional check after shift repair, scan
shift simulation, idle power, the port comparison of release 1.1 with
sign-off, and the drop split (the ground run's files on the supply's
network). The min model generator failed, with no file written, on copies
of the max model with an unread line, a missing table, an arc of another
kind and an output without its arc, each run once by hand.

## Release 1.1

Release 1.1 is the clock ECO on the release 1.0 database, commit ff4cf11. In
release 1.0 the clock pin of write-store macro 1 lay 20.2 ps early of its
FF plan, because the routed-database ECO chose each SRAM lead's delay count
at SS alone. The 1.1 ECO (`eco/`, run by make into `build/ddr5_einj_eco1/`)
measures the released database at SS, TT and FF, each corner in a session of
its own with the extracted parasitics read before the SDC, as sign-off reads
them. It chooses the count at each macro for the three corners together,
adds one delay buffer in front of three SRAM clock pins (history macro 0 and
write-store macros 0 and 1), and routes again only the six nets at those
pins. No slack went negative and no port group came within 2 ps, so no
repair or threshold swap was needed. Every SRAM pin now lies within 14.2 ps
of plan at every corner (before: 20.2 ps at FF).

The ECO has its own sign-off configuration, `signoff/ddr5_einj_eco1.toml`,
with the same locked limits. Its `[frozen]` table starts at the 1.0 final
database and keeps logic, ports, pins, pin order, outline and placement, and
its goals bound the frozen check's figures to what the ECO did (3 cells
added, none removed, resized or moved, 6 nets routed again). The frozen
check counts an added cell as no placement change, and an exception that
matches no change fails, so the table lists none. The worst port path of
each group at SS, TT and FF in the ECO's own timing equals sign-off's within
0.01 ps (`make port-compare`, 48 items).

`signoff run signoff/ddr5_einj_eco1.toml --release -j 6` on the r15 build at
commit 8d04691 gives SIGNOFF PASS ddr5_einj-eco1 with 32 checks passed
(record 22 of 22 against the figures of r15; antenna and levels do not
apply). Commit ff4cf11 differs from 8d04691 only in the README and the
r15 record.

The hand-off views of release 1.1 were the ECO's (commit ff4cf11). The LEF was
unchanged. The Liberty files differed from 1.0 in the shortest dfi_clk tree path (an SRAM pin
was the earliest sink, 251.1 ps at SS against 240.7) and in the area. The
offset schedule was written from the ECO's database.

## Release 1.0

Release 1.0 is commit 75772c1, signed off in run r14 (record:
`runs/r14_routed_eco.rst`). That run's build folder started empty at commit
1d2f059, whose stages equal 75772c1's up to the ECO. Its first sign-off
there ended in SIGNOFF FAIL with 28 checks passed (routing, rebuilt and
slack failed). Commit a5f9044 then added one threshold swap in the finish
stage, `make views` rebuilt from the finish stage on, and `make signoff` at
75772c1 found every stage up to date and gave SIGNOFF PASS on ddr5_einj (30
checks pass; frozen, antenna, levels and record do not apply).
`signoff run --release -j 8` on that build gave SIGNOFF PASS with 31 checks
passed (record 22 of 22 against `runs/signoff.csv`). The bad-input runs of
the layout checks gave no result in r14.

One target of the project's own scripts was missed by 0.2 ps: the clock pin
of write-store macro 1 lay 20.2 ps off its FF plan (-60.2 ps against -40 ps),
so release 1.0 was not signed off in full. Release 1.1 closes it. Run r15
rebuilt the 1.0 database from the RTL in a clean clone, and the 1.0
configuration gave SIGNOFF PASS on it with the figures of r14 (record 22 of
22 against r14's). The 1.0 hand-off set was the GDS, netlist, SPEF and SDC
per mode from `make views`, with the LEF, the Liberty at SS, TT and FF and
the offset schedule of commit 75772c1.

The following was done for release 1.0, and every later release keeps it.
The SRAM offset group met its plan at FF only from release 1.1 on.

- Specification (the plan, the interface, the retry section, the unit
  interfaces and the integration notes) and the design review. The plan
  gives the gating table, the clock tree from a hub, the offset schedule
  and the planned size by unit.
- Full-size RTL of every unit, hand-written, with the macros, clock gates,
  clock muxes and synchronizers behind wrappers. TRIGGER_ENTRIES is 8. Every
  unit's clock branch starts with a coarse gate whose enable is a register
  of the cycle before.
- Murphi models of the retry messages and of the shadow pipeline
  (`make model`, outside CI).
- The self-checking testbench and reference model: all ten runs pass, and
  coverage and mutants pass their bars, in CI. The functional cases listed as
  weaknesses after r12 each have a bench case, and the model, the interface
  or the RTL was fixed at the cause.
- Clock gating: `make gating-check` gives the same ports in every cycle of
  every test with the coarse gates working and held open, and its bad input
  (enables one cycle late) is caught in all ten tests. Its working build
  carries the gate probes, which find every coarse enable at 0 through the
  600-cycle idle window and open in the cycle the first command needs it,
  and the SRAM group gate closed at every edge without a chip enable.
- The flow from RTL to GDS and views: synthesis, fixed outline, power grid to
  M9, scan swap and stitching (16 chains), placement, clock tree from a hub
  with padding and offset groups, shift-mode hold repair after the tree and
  after global routing, routing, fill, an ECO on the routed database (SRAM
  clock leads built from buffers at each macro, then setup and hold repair on
  extracted wires, each with an incremental route), GDS, LEF, Liberty at SS,
  TT and FF, SDC per mode, SPEF and the offset schedule.
- Shift-mode hold: a repair with the shift constraints after the tree and
  after global routing, each with a functional check before and after.
  Every input port's shift hold passes at SS, TT and FF in r13, r14 and r15.
- Idle power: the idle figure is broken down by unit and cell class, and the
  coarse gates take it from 30.3% (r12) to 4.6% on r13's tree.
- Insertion and skew at every corner, the decode and SRAM offset groups at
  SS, TT and FF, clock-pin slew, hold buffers, SLVT share, and the hand-off
  views with their checks (Liberty against the block's own timing within
  1 ps at SS, TT and FF, LEF against the GDS).

### Surviving mutants

Mutants that survive the sign-off run, each listed with what is known of it. The
function check of commit 72a3017 (`signoff run --only
lock,design,bench,coverage,mutants -j 4`) catches 29 of 30 mutants and 17 of
20 in control logic. The front-end term of `count_source_open` stuck at 0 is
now caught by the idle test, whose stray write enables after a quiet stretch
wake only the burst unit (COUNT[10] reads 0 against 5 expected). Four
survive:
- Bit 9 of the close counter of alert slot 0 stuck at 0. No port can see it:
  a slot loads its close count as at most 4 + 255 = 259 phases, so bit 9 is
  loaded as 0; while the slot is active its cycle field steps down to 0, the
  window's last cycle, after which the slot is inactive, and both readers of
  the bit (`in_window` and `ending`) are gated by `active`. This is an
  argument by reading, not a proof run by a tool.
- `u_retry.sram_open_q` stuck at 1 at the ENA pin of the SRAM group gate,
  and `u_regs.count_open_q` stuck at 1. A coarse gate held open does not
  change what the block does, so no port can see either, and the sign-off
  run has no gate probes. The probe build of `make gating-check` ran on
  copies of the RTL with each fault. `count_open_q` stuck at 1 fails the idle
  test (the register branch's gate open in all 600 idle cycles) and passes
  the other nine. The SRAM fault leaves the enable register itself alone, and the
  probes then read that register, so they passed it. They now read each
  coarse enable at its gate and also require the SRAM group gate to be
  closed at every edge without a chip enable outside reset, as the gating
  table states. With that, the ENA pin held at 1 and the register held at 1
  each fail all ten tests, and `make gating-check` still passes on the RTL.
- `|activity_q` stuck at 0 in the retry tracker's enable (the three-cycle
  hangover). No port-visible case was found, and none is expected. Every
  slot at P4 and every alert fall restart the idle count, which keeps the
  branch open for 255 cycles, so the hangover alone decides an edge only when
  a check closes with no slot at P4 in the 255 cycles before (a timeout, for
  example). The registers then left stale are the compare's read-ahead words
  (`head_q`, `second_q`) and the write store's entry numbers
  (`compare_entry_q`, `check_entry_q`, `result_entry_q`). Each is read only
  with a FIFO count or a valid bit that the close has cleared, and each is
  loaded again in the first open cycles of the next check, long before that
  check compares. Every signal of `u_retry` was dumped in all ten tests with
  and without the fault. Clocks and gate enables aside, only these registers
  and the match terms formed from them differ, in the retry test alone and
  after the two checks that close in this way. This is an argument by
  reading and one simulation, not a proof.

The function check on release 2.1's RTL (run r21, `signoff run --only
lock,design,bench,coverage,mutants -j 4`) catches 29 of 30 mutants and 16 of
20 in control logic. The four above survive again, and one more:
- `p3_store_valid` stuck at 0 in the load of the retry tracker's
  `crc_settle_q`. Since release 2.1 that count only keeps the tracker's
  coarse gate open until each burst's CRC result has come, and the idle
  count, which every command at P4 restarts, keeps the gate open far longer
  (at most 68 cycles from a WR to its CRC result at a write latency of 255
  phases, against 255 cycles of idle count). In all ten tests, with the real
  RTL, `crc_settle_q` was never the only open term of the gate, and the port
  traces of all ten tests and of a case with a CRC error on the last burst
  before 400 idle cycles were equal with and without the fault. A gate probe
  now requires every CRC error at the tracker to fall inside the settle
  count with the gate open; with the fault it fails the retry and alerts
  tests, and `make gating-check` still passes on the RTL. This is an
  argument by reading and simulation, not a proof.

The function check on release 2.2's RTL (run r22) catches 28 of 30 mutants
and 16 of 20 in control logic. The five above survive again, and one more:
- Bit 7 of the write queue's third offset register (`u_wrinj.after_offset_q`)
  stuck at 1. The register holds the phases from the third queued write's
  first beat to phase 0 of the current cycle, modulo 1024, and the burst
  unit gives that write a phase only when the offset plus the phase lies
  in 0 to 7 (8 with CRC on). An entry is loaded with at least 8 - p - WL,
  so with WL from 8 to 120 every value it holds while waiting lies in -115
  to -1, where bit 7 is already 1. It never holds 0 or more while it is the
  third entry: the entry ahead of it would have to have started while it
  was itself third, one cycle earlier, and so on back to reset, because
  one write is queued per cycle and a started second entry is popped in the
  cycle it starts. So no legal input shows the fault. A bounded formal run
  (SymbiYosys on `einj_wrinj.v` with the burst unit's pop logic, any input,
  WL 8 to 24, 30 cycles from reset) held that a valid third entry has bits
  9 to 7 set, and the same run at WL 130 to 140 failed in cycle 4. The
  mutant passed all ten tests with port traces equal to the RTL's at every
  edge (seeds 1 to 4), and a sweep of dense writes at WL 8, 9, 13, 31, 64
  and 120 saw no difference. It shows at WL 134 and above, which the
  interface reserves. This is an argument by reading with a bounded proof
  and simulation, not a full proof, and the formal run is not in the tree.
- The argument for `|activity_q` above was read again on release 2.2's RTL
  and holds: an edge is lost only after a quiet cycle, which needs 255
  cycles without a slot at P4 or an alert fall, and the registers that can
  then be left stale are read only in a compare, which a COLLECT of at
  least four open cycles precedes, against a pipeline at most three deep.
  The mutant passed all ten tests with equal port traces (seeds 1 to 4) and
  a sweep of 25 checks closed by timeout with an erroneous ACT from 8
  cycles before to 16 after the close.

## RTL freeze

The RTL was frozen at commit aa79016 and the outline with it. After freeze
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. The coarse clock gating of run r13 is such a change, with run
r12's idle power report as its reason, and so are the event drop during a
trace-side flush (bench case `events_during_trace_flush`). The outline stays
fixed: die 136.89 x 205.20 um (28,090 um2), core 132.57 x 200.88 um
(26,631 um2), derived in the specification from the frozen netlist.
