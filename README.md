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

![Final database of release 2.0 (run r18), cells coloured by unit: pipe red, decode yellow, shadow green, trigger blue, write queue orange, burst purple, alert cyan, retry magenta, event light green, trace pink, AHB teal, registers lavender, cells without a unit name dark grey, macros light grey](runs/r18_final.png)

Release 2.0 is the current release, and it is signed off at its goals but
one. It is release 1.0's netlist and floorplan built again with a clock
network designed for power at full load, the M8 straps of release 1.2 and
the SRAM clock trim of release 1.1, with max and min timing models timed on
the block at every load. It replaces release 1.2 at the chip with the same
ports, pins, outline and supply pins. One `make signoff` from a clean
checkout rebuilds all four releases and signs each off (run r20, commit
40e58ce, SIGNOFF PASS on all four). The release notes name every release by
its commit and give its history.

## Targets

Every figure comes from run r20 (record `runs/r20_clean_signoff.rst`):
one `make signoff` from a clean checkout of commit 40e58ce with an empty
build folder, which rebuilt all four releases from the RTL and gave SIGNOFF
PASS on each. Every figure equals that of run r18 (record
`runs/r18_release_2_0.rst`, commit 0b584f6), where release 2.0 was first
built. The targets of releases 1.0 to 1.2 stand in the release notes.

| Target | Specification or release goal | Measured |
|---|---|---|
| Placed standard cells | about 50,000 (first estimate), corrected plan 59,000 | 58,792 before the tree, 64,160 final with tree, pads, hold buffers, repair and the SRAM trim |
| Synthesized cells (ceiling) | at most 100,000 | 58,309, 12,938 flops, 8,435.6 um2 |
| Outline | fixed at freeze: 28,050 to 28,130 um2, 1.49 to 1.51 | die 136.89 x 205.20 um (28,090 um2), 1.499, with 48.6% of the free core in standard cells |
| Setup at SS | no negative slack | +11.3 ps (func, extracted) |
| Hold at every corner | no negative slack | +5.0 ps, the worst of func and shift |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2.0 commands a cycle (RTL and both netlists) |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | every run passes, 99.78% of lines and 98.02% of branches, 96.7% of mutants, control 85% |
| Clock gating transparent | same ports with the coarse gates held open | 10 of 10 tests equal at every clock edge, and enables one cycle late caught |
| Power at full load (release goal) | at most 85.5 mW, standard cells at most 33.0 mW | 82.72 mW, standard cells 30.22 mW (release 1.2: 89.22 and 36.72) |
| dfi_clk insertion at flops without offset | at most 350 ps; release goal 340 ps at SS | 347.2 ps at SS (316.8 mean), 269.5 at TT, 229.1 at FF; the 340 ps goal is open |
| Skew among flops without offset | at most 80 ps | 61.7 ps at SS, 50.7 at TT, 46.1 at FF |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan, each member | SRAM -65.3 / -53.1 / -47.5 ps at SS / TT / FF, every member within 12.7 ps of plan. Decode -51.0 / -41.4 / -36.7 ps, every member within 18.3 ps |
| Clock-pin slew at TT | at most 60 ps | 49.2 ps over 12,946 clock pins |
| Hold buffers | under 8% of cell area | 2.08% (2,972 buffers, 216.7 um2), of which 224 on scan shift-in, 2,417 on data and 331 on SRAM inputs |
| SLVT share | at most 35% of cells | 7.7% |
| Idle power | at most 15% of full load | 3.9% (1.166 mW idle against 29.66 mW in the stream window, standard cells at TT, extracted) |
| Static IR drop | at most 3% per rail | 1.86% on VDD, 1.50% on VSS at full load |
| DRC, LVS, routing | clean | DRC clean, LVS with no short or open, 0 routing violations |
| Pins and outline | those of release 1.2 | abstract byte-identical to release 1.2's (`make lef-compare`) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** on ddr5_einj-v2 (31 checks), and with `--release` (32 checks, record 23 of 23) in the same build; faults 2 of 2, every own script passing on the 2.0 database; one item in `signoff/pending` (the 340 ps goal) |

## Use

The flow needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur
(for `make model` only) and the `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS verdict counts as signed off. The test
command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement and its floorplan check, then `signoff run --early` on the placed database (12.8 minutes by `.ci/run` on a clean clone of 027d915 with an empty HOME) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` |
| `make gds` | clock tree, shift-mode hold repair, routing, fill, the ECO on the routed database and GDS of release 1.0 (125 minutes in run r15, 50 of them in the two routed-database ECO stages) |
| `make views` | LEF, netlist, SPEF, SDC per mode, max and min Liberty at SS, TT and FF and the offset schedule into `views/` of `BUILD_DIR` (of `build/ddr5_einj_v2` for the committed `views/2.0/`, of `build/ddr5_einj_eco2` for release 1.2's `views/`) |
| `make eco1`, `make eco2` | the 1.1 clock ECO on release 1.0 into `build/ddr5_einj_eco1/`, the 1.2 grid ECO on release 1.1 into `build/ddr5_einj_eco2/` |
| `make v2` | release 2.0: the flow from release 1.0's floorplan with `flow/settings_2_0.tcl` into `build/ddr5_einj_v2_flow/` (about 115 minutes in run r18), then the SRAM trim, GDS and views into `build/ddr5_einj_v2/` (about 35 minutes) |
| `make signoff` | all four releases, 2.0 beside the 1.x chain, `signoff run --record` on their configurations one at a time in the order 1.0, 1.1, 1.2, 2.0 as each is built (2.0's frozen item reads 1.2's database), the port comparison of 1.1 and 2.0, and the drop split, power by part and own scripts on the 2.0 database (`scripts/release_signoff`, which ends RELEASE SIGNOFF PASS or FAIL; 205.2 minutes from a clean checkout of 40e58ce in run r20, with SIGNOFF PASS on all four) |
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

- The release goal of 340 ps insertion at SS is missed (347.2 ps, the
  specification's 350 ps is met), and stands in `signoff/pending`. The
  trees that brought the latest register under 340 ps on placement wires
  left a decode slot register 26.7 and 41.0 ps ahead of the nominal mean,
  where its offset plan needs 40 ps after routing, and the built tree lost
  8 ps in global routing (run r18, three attempts).
- The min model generator's bad inputs for the 1.x views (an unread line,
  a missing table, an arc of another kind, an output without its arc) were
  each run once by hand. The 2.0 generator's bad input runs in
  `scripts/bad_inputs`.
- The max timing model of releases 1.0 to 1.2 leaves out the net's
  resistance at heavy load (38.6 ps at 184 fF at SS), so their outputs
  loaded beyond about 23 fF must be timed flat. Release 2.0's models are
  timed on the block at every load.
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
  `|activity_q`) no case that a port can see was found, by reading and, for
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
