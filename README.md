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

![Final database of release 1.1 (run r15), cells coloured by unit: pipe red, decode yellow, shadow green, trigger blue, write queue orange, burst purple, alert cyan, retry magenta, event light green, trace pink, AHB teal, registers lavender, cells without a unit name dark grey, macros light grey](runs/r15_final.png)

Release 1.1 is signed off. `make signoff` in a clean clone rebuilds the
release 1.0 database from the RTL, runs the release 1.1 clock ECO on it, and
gives **SIGNOFF PASS** on both sign-off configurations: ddr5_einj (release
1.0, 29 checks pass; frozen, antenna, rebuilt, levels and record do not
apply) and ddr5_einj-eco1 (release 1.1, 31 checks pass; antenna, levels and
record do not apply). Every one of the project's own scripts passes on the
ECO's database, the clock report among them at SS, TT and FF, and
`signoff/pending` is empty. That is run r15 at commit dc107ce (record:
`runs/r15_release_1_1.rst`). Its build folder started empty at 9a1864a,
whose release 1.0 stages have the same inputs as dc107ce's. The ECO stages
ran at b9bd8e3 and the views at 0738c80, whose ECO inputs equal dc107ce's.
`make signoff` found every stage up to date, first at 726624d, where the ECO
configuration's scan fault failed in its own build, and again at dc107ce,
which mends the fault. The figures below come from run r15, and later
commits change only records and documents.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed standard cells | about 50,000 (first estimate); corrected plan 59,000 | 58,789 at TRIGGER_ENTRIES = 8 before the tree; 68,710 final, with tree, pads, hold buffers, repair and both ECOs | r15 |
| Synthesized cells (ceiling) | at most 100,000 | 58,309, 12,938 flops, 8,435.6 um2 | r15 |
| Outline | fixed at freeze: 28,050 to 28,130 um2, 1.49 to 1.51 | die 136.89 x 205.20 um (28,090 um2), 1.499; 51.0% of the free core in standard cells at the end | r15 |
| Setup at SS | no negative slack | +6.7 ps (func, sign-off, extracted), as in release 1.0 | r15 |
| Hold at every corner | no negative slack | +4.0 ps (shift mode at FF, the worst of func and shift at every corner; func +4.9 ps at FF); shift-mode input hold passes | r15 |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2.0 commands a cycle (bench workload run, RTL and both netlists) | r15 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 10 of 10 runs; 99.78% of lines, 98.02% of branches; 96.7% of mutants (29 of 30), control 85% (17 of 20) | r15 |
| Clock gating transparent | same ports with the coarse gates held open | 10 of 10 tests equal at every clock edge; enables one cycle late differ in 10 of 10 | r15 |
| dfi_clk insertion at flops without offset | at most 350 ps | 349.7 ps maximum, 331.5 mean at SS; 276.2 at TT; 237.9 at FF | r15 |
| Skew among flops without offset | at most 80 ps | 40.0 ps at SS, 36.5 at TT, 36.4 at FF | r15 |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan, each member | SRAM -62.6 / -52.5 / -48.4 ps at SS / TT / FF (plan -70 / -51 / -40), every member within 14.2 ps of plan (history macro 0 at SS); decode -57.1 / -45.8 / -40.7 ps (plan -60 / -44 / -35), every member within 14.8 ps | r15 |
| Clock-pin slew at TT | at most 60 ps | 54.7 ps worst over 12,946 clock pins | r15 |
| Hold buffers | under 8% of cell area | 4.32% (6,476 buffers, 472.1 um2); 4,265 on scan shift-in, 2,038 on data, 173 on SRAM inputs | r15 |
| SLVT share | at most 35% of cells | 8.5% of 68,710 cells | r15 |
| Idle power | at most 15% of full load | 4.3% on the final netlist with extracted parasitics (1.550 mW idle, 35.96 mW in the stream window, standard cells at TT) | r15 |
| Static IR drop | at most 3% per rail | 2.20% on VDD, 1.80% on VSS at sign-off's power figure (52.09 mW, the whole workload run); at full load not computed, see Open | r15 |
| DRC, LVS, routing | clean | DRC clean (258 rules), LVS traced with no short or open, routing clean (0 of 68,866 nets open, 0 violations) | r15 |
| Sign-off (`signoff run`) | SIGNOFF PASS | **SIGNOFF PASS** on both configurations; the ECO's frozen check keeps logic, ports, pins, pin order, outline and placement, with 3 cells added and 6 nets routed again; faults 2 of 2 in each | r15 |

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

The hand-off views in `views/` are the ECO's. The LEF is unchanged. The
Liberty files differ from 1.0 in the shortest dfi_clk tree path (an SRAM pin
is now the earliest sink, 251.1 ps at SS against 240.7) and in the area. The
offset schedule is written from the ECO's database. Chip integration should
take the 1.1 views, GDS, netlist and SPEF together.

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
- One `make signoff` from a clean checkout with an empty build folder (run
  r15, described at the top), which rebuilds release 1.0, runs the ECO and
  signs off both.
- Shift-mode hold: a repair with the shift constraints after the tree and
  after global routing, each with a functional check before and after.
  Every input port's shift hold passes at SS, TT and FF in r13, r14 and r15.
- Idle power: the idle figure is broken down by unit and cell class, and the
  coarse gates take it from 30.3% (r12) to 4.6% on r13's tree.
- Insertion and skew at every corner, the decode and SRAM offset groups at
  SS, TT and FF, clock-pin slew, hold buffers, SLVT share, and the hand-off
  views with their checks (Liberty against the block's own timing within
  1 ps at SS, TT and FF, LEF against the GDS).
- The project's own scripts, each seen to fail on a bad input in run r15:
  floorplan check, cell report, clock report, path report, port arcs, view
  and abstract checks, four-state run, gating check, functional check after
  shift repair, scan shift simulation, idle power, and the ECO's port
  comparison with sign-off.

Open, or known weaknesses:
- Static IR drop at full load has not been computed. Sign-off's drop
  (2.20% on VDD) is taken at its power figure, the average over the whole
  workload run, while the standard cells draw about 2.7 times that in the
  stream window. Scaled by current, the drop at full load could come to
  about 3.7%, over the specification's 3%. This is an estimate by reasoning,
  not a run (integration notes, Power).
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
| `make eco1` | release 1.0 to GDS, then the release 1.1 clock ECO into `build/ddr5_einj_eco1/` (22 minutes in run r15); `make BUILD_DIR=build/ddr5_einj_eco1 views` writes its views, which are kept in `views/` |
| `make own-scripts` | the project's own scripts: floorplan, cell and clock reports, path report, port arcs, the Liberty against the block's timing and the LEF against the GDS, and their bad-input runs, four-state runs, the clock gating check and its bad input, scan shift, idle power; with `BUILD_DIR=build/ddr5_einj_eco1` on the ECO's database |
| `make gating-check` | every bench test with the coarse clock gates working and held open, ports compared at every clock edge, with the gate probes in the working build |
| `make path-report` | the worst path of each class in full (shadow loop, write store read and compare, clock gate enables, each port group at SS; hold and each port group at FF) into `paths_ss.rpt` and `paths_ff.rpt` beside the database |
| `make port-arcs` | the max and min timing models' port arcs beside the block's longest and shortest clock to output, one session a corner, into `port_arcs.rst` beside the database |
| `make power-windows` | after `idle-power`, the standard-cell and macro power over the whole workload run beside the stream window (it judges nothing) |
| `make port-compare` | the ECO's worst port path of each group against sign-off's at SS, TT and FF, after sign-off has run on the ECO's configuration |
| `make signoff` | rebuilds release 1.0 and the ECO to GDS and views, runs `signoff run --record` on both configurations, the port comparison and `make own-scripts` on the ECO's database (in run r15 the 1.0 build took 125 minutes, the ECO with its views 33, and the sign-off runs beside the own scripts 64) |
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
