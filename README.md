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

Release 1.2 is the current release, and it is signed off. It is the
release 1.0 database with the SRAM clock trim of release 1.1 and the M8
straps of release 1.2, and it adds min-delay timing models. The release
notes name every release by its commit and give its history.

## Targets

Every figure comes from run r16 (record `runs/r16_release_1_2.rst`), one
`make signoff` from an empty build folder, with the release 1.0 stages built
at ff4cf11 and the rest at e12c6b2. Release 1.2 is commit 622e362, which
differs from e12c6b2 only in records and documents.

| Target | Specification | Measured |
|---|---|---|
| Placed standard cells | about 50,000 (first estimate), corrected plan 59,000 | 58,789 at TRIGGER_ENTRIES = 8 before the tree, 68,710 final with tree, pads, hold buffers, repair and the 1.1 ECO |
| Synthesized cells (ceiling) | at most 100,000 | 58,309, 12,938 flops, 8,435.6 um2 |
| Outline | fixed at freeze: 28,050 to 28,130 um2, 1.49 to 1.51 | die 136.89 x 205.20 um (28,090 um2), 1.499, with 51.0% of the free core in standard cells |
| Setup at SS | no negative slack | +6.8 ps (func, extracted) |
| Hold at every corner | no negative slack | +4.0 ps, the worst of func and shift, with shift-mode input hold passing |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2.0 commands a cycle (RTL and both netlists) |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 10 of 10 runs, 99.78% of lines, 98.02% of branches, 96.7% of mutants (29 of 30), control 85% (17 of 20) |
| Clock gating transparent | same ports with the coarse gates held open | 10 of 10 tests equal at every clock edge, and enables one cycle late caught in 10 of 10 |
| dfi_clk insertion at flops without offset | at most 350 ps | 349.7 ps at SS (331.6 mean), 276.3 at TT, 237.9 at FF |
| Skew among flops without offset | at most 80 ps | 40.0 ps at SS, 36.5 at TT, 36.4 at FF |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan, each member | SRAM -62.5 / -52.4 / -48.4 ps at SS / TT / FF, every member within 14.3 ps of plan. Decode -57.0 / -45.7 / -40.6 ps, every member within 15.0 ps |
| Clock-pin slew at TT | at most 60 ps | 54.7 ps over 12,946 clock pins |
| Hold buffers | under 8% of cell area | 4.32% (6,476 buffers, 472.1 um2), of which 4,265 on scan shift-in, 2,038 on data and 173 on SRAM inputs |
| SLVT share | at most 35% of cells | 8.5% |
| Idle power | at most 15% of full load | 4.3% (1.550 mW idle against 35.97 mW in the stream window, standard cells at TT, extracted) |
| Static IR drop | at most 3% per rail | 1.87% on VDD, 1.64% on VSS at full load (89.22 mW at TT over the stream window) |
| DRC, LVS, routing | clean | DRC clean (258 rules), LVS with no short or open, 0 of 68,866 nets open |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** on the configurations of releases 1.0, 1.1 and 1.2, faults 2 of 2 in each ECO configuration, every own script passing on the 1.2 database, `signoff/pending` empty |

## Use

The flow needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur
(for `make model` only) and the `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS verdict counts as signed off. The test
command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement and its floorplan check, then `signoff run --early` on the placed database (16.5 minutes on a clean clone of 726624d with an empty HOME) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` |
| `make gds` | clock tree, shift-mode hold repair, routing, fill, the ECO on the routed database and GDS of release 1.0 (125 minutes in run r15, 50 of them in the two routed-database ECO stages) |
| `make views` | LEF, netlist, SPEF, SDC per mode, max and min Liberty at SS, TT and FF and the offset schedule into `views/` of `BUILD_DIR` (of `build/ddr5_einj_eco2` for the committed `views/`) |
| `make eco1`, `make eco2` | the 1.1 clock ECO on release 1.0 into `build/ddr5_einj_eco1/`, the 1.2 grid ECO on release 1.1 into `build/ddr5_einj_eco2/` |
| `make signoff` | all three releases with the 1.2 views, `signoff run --record` on their configurations, the 1.1 port comparison, the 1.2 drop split and the own scripts on the 1.2 database (154 minutes in run r16 after release 1.0 was built) |
| `make own-scripts` | the own checks and their bad inputs on `BUILD_DIR`: floorplan, cell and clock reports, path report, port arcs, view and abstract checks, four-state runs, gating check, scan shift, idle power |
| `make gating-check` | every bench test with the coarse gates working and held open, ports compared at every edge, gate probes in the working build |
| `make path-report` | the worst path in full of the shadow loop, the write store read and compare, the clock gate enables and each port group at SS, and of hold and each port group at FF, into `paths_ss.rpt` and `paths_ff.rpt` |
| `make port-arcs` | the max and min models' port arcs beside the block's longest and shortest clock to output into `port_arcs.rst` |
| `make port-compare` | the ECO's worst port path of each group against sign-off's, after sign-off on the ECO's configuration |
| `make ir-split` | with `BUILD_DIR` and `IR_SIGNOFF` (a sign-off output folder), each supply's static drop by layer and via level with a drop map (`ir-split-crossed` is its bad input) |
| `make power-parts` | with `BUILD_DIR` and `POWER_REFERENCE` (sign-off's `report.json` of that build, with the stream window as its power window), the standard cells' power at full load by part of the clock network, flops, hold buffers and logic, at TT, into `power_parts.txt`; it fails more than 2% from sign-off's standard cells (36.695 against 36.723 mW on release 1.2 in run r17); `power-parts-bad` gives it the idle dump |
| `make stage-power` | with `STAGE_ODB` (a database whose clock tree is built, not routed) and `STAGE_OUT`, the same parts on placement wires from a workload dump of that database's own netlist, into `stage_power_<stage>.txt` (11 minutes at four threads; 0.64% under the routed figure on release 1.0 in run r17); `STAGE_VCD`, the workload dump of another database of the same netlist, takes the place of the bench run (under 2 minutes) |
| `make power-windows` | after `idle-power`, the power over the whole workload run beside the stream window, judging nothing |
| `make model` | the Murphi models |

## Open items

- Release 2.0, a new implementation of the frozen netlist with a clock
  network built for power, is being built. No figure in this README comes
  from it.
- The max timing model's output tables leave out the resistance of the net
  to the pin, so at heavy load they lie under the block's extracted timing
  (38.6 ps at 184 fF at SS, 2.5 ps at 23 fF), and there the min arc lies up
  to 21.9 ps over the max one at FF. Both models agree with the block within
  1 ps at the 4 fF that the chip puts on the outputs. The generator checks
  the lightest index only, so an output loaded beyond about 23 fF must be
  timed flat (integration notes, Port timing).
- The min model generator's bad inputs (an unread line, a missing table, an
  arc of another kind, an output without its arc) were each run once by
  hand. No make target runs them.
- No bench case sends a power-down entry (PDE), so its decode is not covered
  (design review, second reading).
- The SRAM timing views are typical only, so every figure that touches the
  macros (SRAM paths, the SRAM group's hold, the macros' power and drop) is
  an estimate.
- Four mutants survive sign-off's function check (29 of 30 caught, 17 of 20
  in control logic). The two that hold a coarse gate open
  (`u_retry.sram_open_q`, `u_regs.count_open_q`) change no port, and the
  gate probes of `make gating-check` catch them. For the other two (bit 9 of
  the close counter of alert slot 0, the retry tracker's hangover
  `|activity_q`) we found no case that a port can see, by reading and, for
  the hangover, one simulation, not by proof (release notes, Surviving mutants).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `tests/` | RTL with the macro models, testbench and reference model, test inputs |
| `constraints/`, `flow/`, `eco/` | SDC by mode, flow scripts, ECO scripts |
| `scripts/`, `model/` | own checks, reports and bad inputs, Murphi models |
| `signoff/` | sign-off configurations, limits and pending list |
| `doc/` | specification, integration notes, design review, release notes |
| `runs/` | runs table, run records, `signoff.csv` (figures of the last recorded run) |
| `views/` | hand-off abstract, timing models, offset schedule |
