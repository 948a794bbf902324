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

## Releases

The release history of `ddr5_einj` is in the release notes.

## Open items

- Release 2.0, a new implementation of the frozen netlist with a clock
  network built for power, is being built. No figure in this README comes
  from it.
- The max timing model's output tables are the model writer's driver table
  without the resistance of the net to the pin, so at heavy load they lie
  under the block's extracted timing (38.6 ps at 184 fF at SS, 2.5 ps at
  23 fF), and the min arc lies up to 21.9 ps over the max one at FF. Both
  models agree with the block within 1 ps at the 4 fF that the chip puts on
  the outputs. The generator checks the lightest index only, so an output
  loaded beyond about 23 fF must be timed flat (integration notes, Port
  timing).
- The min model generator's bad inputs (an unread line, a missing table, an
  arc of another kind, an output without its arc) were each run once by
  hand. No make target runs them.
- No bench case sends a power-down entry (PDE), so its decode is not covered
  (design review, second reading).
- The SRAM timing views are typical only, so every figure that touches the
  macros (SRAM paths, the SRAM group's hold, the macros' power and drop) is
  an estimate.
- Four mutants survive sign-off's function check, which catches 29 of 30
  mutants and 17 of 20 in control logic. Two hold a coarse gate open
  (`u_retry.sram_open_q` at the SRAM group gate, `u_regs.count_open_q`),
  which no port can see, and the gate probes of `make gating-check` catch
  both. For bit 9 of the close counter of alert slot 0 and the retry
  tracker's three-cycle hangover (`|activity_q`) we found no case that a
  port can see, by reading and, for the hangover, one simulation, but this
  is no proof (release notes, Surviving mutants).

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
