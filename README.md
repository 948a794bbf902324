# Skua-EINJ: DDR5 command-parity and write-CRC error injector

`ddr5_einj` sits inline on the DFI bus of one DDR5-7200 subchannel, between
the memory controller under test and the PHY, at a 900 MHz dfi_clk (1:4). It
passes commands and write data through in exactly five cycles, corrupts a
chosen CA beat, parity bit, data bit or CRC bit of a chosen command, predicts
the ALERT_n that the RCD or the DRAM must raise, checks the controller's retry
against a command history and a write store in seven SRAM macros, and reports
64-bit event records on a trace port. Configuration and counters sit on
AHB-Lite. The block is built in ASAP7 as one flat level of about 59,000
placed standard cells (the first estimate was 50,000) and eight macros.

![Final database of release 1.1 (run r15), whose cells and fill release 1.2 keeps in place, cells coloured by unit: pipe red, decode yellow, shadow green, trigger blue, write queue orange, burst purple, alert cyan, retry magenta, event light green, trace pink, AHB teal, registers lavender, cells without a unit name dark grey, macros light grey](runs/r15_final.png)

Release 1.2 is the current release: release 1.1 with an M8 strap of each
supply every 10.8 um in place of 21.6 um, so that the static drop at full
load stays within 3%, and with min-delay timing models beside the max ones,
so that the chip can check hold at the outputs against the model. It is
signed off. `make signoff` in a clean clone rebuilds the release 1.0
database from the RTL, runs the release 1.1 clock ECO and the release 1.2
grid ECO on it, and gives **SIGNOFF PASS** on all three sign-off
configurations: ddr5_einj (release 1.0), ddr5_einj-eco1 (release 1.1) and
ddr5_einj-eco2 (release 1.2, power and drop at full load). Every one of the
project's own scripts passes on the release 1.2 database, and
`signoff/pending` is empty. That is run r16 (record:
`runs/r16_release_1_2.rst`). Its build folder started empty at ff4cf11,
where the release 1.0 stages were built from the RTL in 127 minutes. Those
stages' inputs are the same at every later commit. `make signoff` at e12c6b2 then
built both ECOs and the views of release 1.2 from that and ran the sign-off
runs and the own scripts. The
figures below come from run r16 unless another run is named, and later
commits change only records and documents.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed standard cells | about 50,000 (first estimate); corrected plan 59,000 | 58,789 at TRIGGER_ENTRIES = 8 before the tree; 68,710 final, with tree, pads, hold buffers, repair and the 1.1 ECO (the 1.2 ECO adds no cell) | r16 |
| Synthesized cells (ceiling) | at most 100,000 | 58,309, 12,938 flops, 8,435.6 um2 | r16 |
| Outline | fixed at freeze: 28,050 to 28,130 um2, 1.49 to 1.51 | die 136.89 x 205.20 um (28,090 um2), 1.499; 51.0% of the free core in standard cells at the end | r16 |
| Setup at SS | no negative slack | +6.8 ps (func, sign-off, extracted) | r16 |
| Hold at every corner | no negative slack | +4.0 ps (the worst of func and shift at every corner); shift-mode input hold passes | r16 |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2.0 commands a cycle (bench workload run, RTL and both netlists) | r16 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 10 of 10 runs; 99.78% of lines, 98.02% of branches; 96.7% of mutants (29 of 30), control 85% (17 of 20) | r16 |
| Clock gating transparent | same ports with the coarse gates held open | 10 of 10 tests equal at every clock edge; enables one cycle late differ in 10 of 10 | r16 |
| dfi_clk insertion at flops without offset | at most 350 ps | 349.7 ps maximum, 331.6 mean at SS; 276.3 at TT; 237.9 at FF | r16 |
| Skew among flops without offset | at most 80 ps | 40.0 ps at SS, 36.5 at TT, 36.4 at FF | r16 |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan, each member | SRAM -62.5 / -52.4 / -48.4 ps at SS / TT / FF (plan -70 / -51 / -40), every member within 14.3 ps of plan (history macro 0 at SS); decode -57.0 / -45.7 / -40.6 ps (plan -60 / -44 / -35), every member within 15.0 ps | r16 |
| Clock-pin slew at TT | at most 60 ps | 54.7 ps worst over 12,946 clock pins | r16 |
| Hold buffers | under 8% of cell area | 4.32% (6,476 buffers, 472.1 um2); 4,265 on scan shift-in, 2,038 on data, 173 on SRAM inputs | r16 |
| SLVT share | at most 35% of cells | 8.5% of 68,710 cells | r16 |
| Idle power | at most 15% of full load | 4.3% on the final netlist with extracted parasitics (1.550 mW idle, 35.97 mW in the stream window, standard cells at TT) | r16 |
| Static IR drop | at most 3% per rail | 1.87% on VDD, 1.64% on VSS at full load (89.22 mW at TT over the stream window, release 1.2); release 1.1 gave 2.90% and 2.94% there, and 2.20% and 1.80% at the whole-run average of its configuration | r16 |
| DRC, LVS, routing | clean | DRC clean (258 rules), LVS traced with no short or open, routing clean (0 of 68,866 nets open, 0 violations) | r16 |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS** on all three configurations; the 1.2 frozen check keeps logic, netlist, clock tree, ports, pins, pin order, outline, placement and base layers, with no cell changed and 86 nets routed again; faults 2 of 2 in each ECO configuration | r16 |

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
DEF and the same view files). The tag `v1.2` is on the commit that adds
this paragraph.

The hand-off views in `views/` are those of release 1.2. The LEF is the same
as in releases 1.0 and 1.1. The max Liberty files differ from 1.1 by the
rerouted nets (up to 0.4 ps at a port group's worst arc), and the min Liberty files and the
offset schedule are written from the 1.2 database. Chip integration should
take the 1.2 views, GDS, netlist and SPEF together.

## Release 1.1

Release 1.1 is the clock ECO on the release 1.0 database, tagged `v1.1`. In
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
apply). The tag `v1.1` is on the commit that adds this paragraph, which
differs from 8d04691 only in the README and the r15 record.

The hand-off views of release 1.1 were the ECO's (tag `v1.1`). The LEF was
unchanged. The Liberty files differed from 1.0 in the shortest dfi_clk tree path (an SRAM pin
was the earliest sink, 251.1 ps at SS against 240.7) and in the area. The
offset schedule was written from the ECO's database.

## Release 1.0

Release 1.0 is commit 75772c1, tagged `v1.0`, signed off in run r14 (record:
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
the offset schedule of tag `v1.0`.

## RTL freeze

The RTL was frozen at commit aa79016 and the outline with it. After freeze
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. The coarse clock gating of run r13 is such a change, with run
r12's idle power report as its reason, and so are the event drop during a
trace-side flush (bench case `events_during_trace_flush`). The outline stays
fixed: die 136.89 x 205.20 um (28,090 um2), core 132.57 x 200.88 um
(26,631 um2), derived in the specification from the frozen netlist.

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/retry.rst`,
  `doc/integration.rst`, `doc/units.rst`) and the review table
  (`doc/design_review.rst`). The plan gives the gating table, the clock tree
  from a hub, the offset schedule and the planned size by unit.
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
- The release 1.1 clock ECO on the release 1.0 database (`eco/`), with its
  own sign-off configuration, frozen table and goals, and the hand-off views
  written from its database.
- The release 1.2 grid ECO on the release 1.1 database, with its own
  configuration that takes power and drop at full load, and the min-delay
  timing models with their chip-level check.
- One `make signoff` from a clean checkout with an empty build folder (run
  r16, described at the top), which rebuilds release 1.0, runs both ECOs and
  signs off all three.
- Shift-mode hold: a repair with the shift constraints after the tree and
  after global routing, each with a functional check before and after.
  Every input port's shift hold passes at SS, TT and FF in r13, r14 and r15.
- Idle power: the idle figure is broken down by unit and cell class, and the
  coarse gates take it from 30.3% (r12) to 4.6% on r13's tree.
- Insertion and skew at every corner, the decode and SRAM offset groups at
  SS, TT and FF, clock-pin slew, hold buffers, SLVT share, and the hand-off
  views with their checks (Liberty against the block's own timing within
  1 ps at SS, TT and FF, LEF against the GDS).
- The project's own scripts, each seen to fail on a bad input in run r16:
  floorplan check, cell report, clock report, path report, port arcs, view
  check (now with the max model read as the min one) and abstract check,
  four-state run, gating check, functional check after shift repair, scan
  shift simulation, idle power, the port comparison of release 1.1 with
  sign-off, and the drop split (the ground run's files on the supply's
  network). The min model generator failed, with no file written, on
  copies of the max model with an unread line, a missing table, an arc of
  another kind and an output without its arc, each run once by hand.

Open, or known weaknesses:
- The timing models' output tables are read from one driver table. The
  max model's writer adds the output driver's table without the resistance
  of the net to the pin, so at heavy load its tables part from the extracted
  timing (38.6 ps at 184 fF at SS, 2.5 ps at 23 fF). The min model's tables
  are timed on the block at every index, so at 184 fF the min arc lies up to
  21.9 ps over the max one at FF. Both agree with the block within 1 ps at
  the 4 fF that the chip puts on the outputs; the generator checks the
  lightest index only, and an output loaded beyond about 23 fF must be timed
  flat (integration notes, Port timing).
- No bench case sends a power-down entry (PDE), so its decode is not covered
  (design review, second reading).
- The SRAM timing views are typical only, so every figure that touches the
  macros (SRAM paths, the SRAM group's hold, the macros' power and drop) is
  an estimate.

Mutants that survive the sign-off run, each listed with what we know. The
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
  run has no gate probes. We ran the probe build of `make gating-check` on
  copies of the RTL with each fault. `count_open_q` stuck at 1 fails the idle
  test (the register branch's gate open in all 600 idle cycles) and passes
  the other nine. The SRAM fault leaves the enable register itself alone, and the
  probes then read that register, so they passed it. They now read each
  coarse enable at its gate and also require the SRAM group gate to be
  closed at every edge without a chip enable outside reset, as the gating
  table states. With that, the ENA pin held at 1 and the register held at 1
  each fail all ten tests, and `make gating-check` still passes on the RTL.
- `|activity_q` stuck at 0 in the retry tracker's enable (the three-cycle
  hangover). We found no port-visible case and believe there is none. Every
  slot at P4 and every alert fall restart the idle count, which keeps the
  branch open for 255 cycles, so the hangover alone decides an edge only when
  a check closes with no slot at P4 in the 255 cycles before (a timeout, for
  example). The registers then left stale are the compare's read-ahead words
  (`head_q`, `second_q`) and the write store's entry numbers
  (`compare_entry_q`, `check_entry_q`, `result_entry_q`). Each is read only
  with a FIFO count or a valid bit that the close has cleared, and each is
  loaded again in the first open cycles of the next check, long before that
  check compares. We dumped every signal of `u_retry` in all ten tests with
  and without the fault. Clocks and gate enables aside, only these registers
  and the match terms formed from them differ, in the retry test alone and
  after the two checks that close in this way. This is an argument by
  reading and one simulation, not a proof.


## Use

Tools needed (all installed on the build machine): Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout, rumur (for `make model` only), and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its floorplan check, then `signoff run --early` on the placed database (16.5 minutes on a clean clone of commit 726624d with an empty HOME) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` |
| `make gds` | clock tree, shift-mode hold repair, routing, fill, the ECO on the routed database and GDS of release 1.0 (the whole 1.0 build from the RTL took 125 minutes at four threads a stage in run r15, the two routed-database ECO stages 50 of them) |
| `make views` | LEF, netlist, SPEF, SDC per mode, max and min Liberty at SS, TT and FF, and the offset schedule into `build/ddr5_einj/views/` (release 1.0) |
| `make eco1` | release 1.0 to GDS, then the release 1.1 clock ECO into `build/ddr5_einj_eco1/` (22 minutes in run r15); `make BUILD_DIR=build/ddr5_einj_eco1 views` writes its views, which were kept in `views/` until release 1.2 |
| `make eco2` | release 1.1, then the release 1.2 grid ECO into `build/ddr5_einj_eco2/` (17 minutes in run r16); `make BUILD_DIR=build/ddr5_einj_eco2 views` writes the views kept in `views/` (26 minutes) |
| `make ir-split` | with `BUILD_DIR` and `IR_SIGNOFF` (a sign-off output folder of that build), the static drop of each supply split by layer and via level, with a drop map, after sign-off has run (it judges nothing beyond meeting sign-off's voltage at every terminal); `ir-split-crossed` is its bad input |
| `make own-scripts` | the project's own scripts: floorplan, cell and clock reports, path report, port arcs, the Liberty against the block's timing and the LEF against the GDS, and their bad-input runs, four-state runs, the clock gating check and its bad input, scan shift, idle power; with `BUILD_DIR=build/ddr5_einj_eco2` on the database of release 1.2 |
| `make gating-check` | every bench test with the coarse clock gates working and held open, ports compared at every clock edge, with the gate probes in the working build |
| `make path-report` | the worst path of each class in full (shadow loop, write store read and compare, clock gate enables, each port group at SS; hold and each port group at FF) into `paths_ss.rpt` and `paths_ff.rpt` beside the database |
| `make port-arcs` | the max and min timing models' port arcs beside the block's longest and shortest clock to output, one session a corner, into `port_arcs.rst` beside the database |
| `make power-windows` | after `idle-power`, the standard-cell and macro power over the whole workload run beside the stream window (it judges nothing) |
| `make power-parts` | with `BUILD_DIR` and `POWER_REFERENCE` (sign-off's `report.json` of that build, with the stream window as its power window), the standard cells' power at full load by part of the clock network, flops, hold buffers and logic, at TT, into `power_parts.txt` beside the database; it fails more than 2% from sign-off's standard cells (36.695 against 36.723 mW on release 1.2 in run r17); `power-parts-bad` gives it the idle dump |
| `make stage-power` | with `STAGE_ODB` (a database whose clock tree is built, not routed) and `STAGE_OUT`, the same parts on placement wires from a workload dump of that database's own netlist, into `stage_power_<stage>.txt` (11 minutes at four threads; 0.64% under the routed figure on release 1.0 in run r17); `STAGE_VCD`, the workload dump of another database of the same netlist, takes the place of the bench run (under 2 minutes) |
| `make port-compare` | the ECO's worst port path of each group against sign-off's at SS, TT and FF, after sign-off has run on the ECO's configuration |
| `make signoff` | rebuilds release 1.0 and both ECOs to GDS, with the views of release 1.2, runs `signoff run --record` on the three configurations, the port comparison of release 1.1, the drop split of release 1.2 and `make own-scripts` on the database of release 1.2 (in run r16, with release 1.0 already built, 154 minutes: the ECOs 39, the views 23, and the sign-off runs beside the own scripts the rest) |
| `make model` | the Murphi models |

Test command: `make ci`

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` the project's own macro models |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | test inputs written by the project |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock, routing and finishing scripts |
| `scripts/` | the project's own checks (floorplan, cell and clock reports, four-state run, scan shift, idle power, bad inputs, pictures) and the path report |
| `signoff/` | sign-off configuration, limits and pending list |
| `model/` | Murphi models |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the runs table, a record of each run that decided something, and `signoff.csv` (figures of the last recorded run) |
| `views/` | hand-off abstract, timing models and offset schedule, written by `make views` |
