# Skua-EINJ: DDR5 command-parity and write-CRC error injector

`ddr5_einj` sits inline on the DFI bus of one DDR5-7200 subchannel, between
the memory controller under test and the PHY, at a 900 MHz dfi_clk (1:4). It
passes commands and write data through in exactly five cycles, corrupts a
chosen CA beat, parity bit, data bit or CRC bit of a chosen command, predicts
the ALERT_n that the RCD or the DRAM must raise, checks the controller's retry
against a command history and a write store in seven SRAM macros, and reports
64-bit event records on a trace port. Configuration and counters sit on
AHB-Lite. The block is built in ASAP7 as one flat level of about 60,000
placed standard cells (the first estimate was 50,000) and eight macros.

![Final database of release 2.2 (runs r22 and r23), cells coloured by unit: pipe red, decode yellow, shadow green, trigger blue, write queue orange, burst purple, alert cyan, retry magenta, event light green, trace pink, AHB teal, registers lavender, cells without a unit name dark grey, macros light grey](runs/r22_final.png)

Release 2.3 is the release in work. It mends the three faults of the
retry tracker that release 2.2 left (the replays of a carried tail's writes
were never compared, a tail carried again could misname sequences, and
RETRY_DATA at an overlap's stream end between a replay's halves named one
half's devices), each with testbench cases that fail on release 2.2's RTL,
and builds the repaired RTL with release 2.2's flow from its own synthesis
and floorplan, to replace release 2.2 at the chip with the same ports,
pins, pin order, outline and supply pins. `make v2` and `make signoff`
are set up for release 2.3. Its first layout run (run r24,
`runs/r24_release_2_3.rst`) stopped in the SRAM trim stage, and no sign-off
run of it has been made, so release 2.2 stays the signed-off release: `make signoff` at commit
eae1169 builds and signs it off, which one run from a clean checkout did
(run r23). Release 2.1 was built from the RTL before the 2.2 repairs (`make
v2` and `make signoff` at commit 84a7e13 build and sign off release 2.1,
which run r21 built at 0a69e40), and releases 1.0 to 2.0 from the RTL
before the 2.1 repairs, which `make signoff` at commit 24ecda4 rebuilds and
signs off (run r20). The scripts that only they use (release 1.0's flow
after the floorplan, the 1.1 and 1.2 ECO targets, `eco/grid*.tcl`, and
their sign-off configurations) stay in the tree, outside `make signoff` and
CI. The release notes name every release by its commit and give its
history.

## Targets

The table gives release 2.2, the signed-off release. Every layout figure
comes from run r23 (record `runs/r23_clean_signoff.rst`): release 2.2 built and signed off by one `make
signoff` in a clean clone of commit 3a8de02 with an empty build folder,
whose `signoff run --record` gave SIGNOFF PASS. It reproduced run r22's
build (`runs/r22_release_2_2.rst`) stage by stage, with views equal to the
committed ones and the same figures. The bench figures come from `.ci/run`
on a clean clone of commit 9a3fcb5 with an empty HOME, also in run r23. The
targets of releases 1.0 to 2.1 stand in the release notes.

| Target | Specification or release goal | Measured |
|---|---|---|
| Placed standard cells | about 50,000 (first estimate), corrected plan 59,000 | 60,205 before the tree, 66,027 final with tree, pads, hold buffers, repair, the SRAM trim, the decode enable gate, the clock leaf twins and the slew step |
| Synthesized cells (ceiling) | at most 100,000 | 59,840, 13,085 flops |
| Outline | fixed at freeze: 28,050 to 28,130 um2, 1.49 to 1.51 | die 136.89 x 205.20 um (28,090 um2), 1.499, with 49.6% of the free core in standard cells |
| Setup at SS | no negative slack | +1.8 ps (func, extracted) |
| Hold at every corner | no negative slack | +5.8 ps, the worst of func and shift |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2.0 commands a cycle (RTL and both netlists) |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | the ten sign-off runs pass (the `open_faults` test outside them fails, Open items), 99.73% of lines and 97.60% of branches, 28 of 30 mutants (93.3%), 16 of 20 in control logic (80%) |
| Clock gating transparent | same ports with the coarse gates held open | 10 of 10 tests equal at every clock edge, and enables one cycle late caught (run r23) |
| Power at full load (release goal) | at most 85.5 mW, standard cells at most 33.0 mW | 83.58 mW, standard cells 31.08 mW (release 2.1: 82.72 and 30.22) |
| dfi_clk insertion at flops without offset | at most 350 ps; release goal 340 ps at SS | 345.7 ps at SS (320.8 mean), 270.8 at TT, 235.3 at FF: the specification is met and the release goal missed (release 2.1: 338.5 ps) |
| Skew among flops without offset | at most 80 ps | 58.0 ps at SS, 50.9 at TT, 51.3 at FF |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan, each member | SRAM -68.0 / -55.3 / -49.5 ps at SS / TT / FF, every member within 14.1 ps of plan. Decode -69.6 / -51.6 / -42.1 ps, every member within 16.5 ps |
| Clock-pin slew at TT | at most 60 ps | 48.7 ps over 13,093 clock pins |
| Hold buffers | under 8% of cell area | 2.23% (3,256 buffers, 237.4 um2), of which 251 on scan shift-in, 2,890 on data and 112 on SRAM inputs |
| SLVT share | at most 35% of cells | 7.6% |
| Idle power | at most 15% of full load | 3.9% (1.190 against 30.462 mW of standard cells, `scripts/idle_power`, mended in this release; release 2.1's own dumps give 4.0% with it) |
| Static IR drop | at most 3% per rail | 1.86% on VDD (sign-off) and 1.50% on VSS (drop split) at full load |
| DRC, LVS, routing | clean | DRC clean, LVS with no short or open, 0 routing violations |
| Pins and outline | those of release 2.1 | frozen ports, pins, pin order and outline against release 2.1's frame, 0 changes; abstract pins and outline equal to release 2.1's (`make lef-compare`, 987 pins) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** on ddr5_einj-v2.2 (31 checks); faults 2 of 2, goals 8 of 8, frozen 4 of 4, rebuilt 8 of 8 (views equal to the committed ones); every own script ended and passed with its bad input caught, and `scripts/release_signoff` ended RELEASE SIGNOFF PASS |

Release 2.3 has no signed-off figures yet. At commit ac15d84 (its RTL,
testbench and flow), `.ci/run` with an empty HOME passed: the ten bench runs
pass, with 99.61% of lines and 97.54% of branches, 28 of 30 mutants (93.3%)
and 16 of 20 in control logic (80%), the same survivors as release 2.2's;
its placement passes the floorplan check but for the utilization, which is
unmet (Open items), and `signoff run --early`. Synthesis gives 65,731 cells
and 13,552 flops (9,314.4 um2). Run r24's `make v2` (clean clone at 79e287f, equal in RTL, flow and
configuration) routed release 2.3 with 0 violations, and its flow's final
database has no setup or hold violation after extraction, with the latest
register without an offset at 345.5 ps at SS. The SRAM trim stage then
stopped on the history macro 0's clock pin, 44.5 ps late at SS (Open
items), so release 2.3 has no views, final GDS or sign-off run yet.

## Use

The flow needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur
(for `make model` only) and the `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS verdict counts as signed off. The test
command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` on release 2.3's configuration beside its flow through placement and the floorplan check, then `signoff run --early` on the placed database (35.7 minutes by `.ci/run` on a clean clone of ac15d84 with an empty HOME, at lower priority beside run r24's layout) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` (release 2.3 takes the synthesis and floorplan from there, and the later stages are release 1.0's) |
| `make gds` | release 1.0's flow to GDS in `build/ddr5_einj/` (clock tree, shift-mode hold repair, routing, fill, the ECO on the routed database), which only the releases before 2.1 use |
| `make views` | LEF, netlist, SPEF, SDC per mode, max and min Liberty at SS, TT and FF and the offset schedule into `views/` of `BUILD_DIR` (of `build/ddr5_einj_v2_3` for the committed `views/2.3/`) |
| `make eco1`, `make eco2` | the 1.1 clock ECO and the 1.2 grid ECO of the releases before 2.1, which build them at commit 24ecda4 |
| `make v2` | release 2.3: synthesis and floorplan in `build/ddr5_einj/`, the flow with `flow/settings_2_0.tcl` on 12 threads into `build/ddr5_einj_v2_3_flow/`, then the SRAM trim (with the decode slot gate's enable, the clock leaf twins and the slew step), GDS and views into `build/ddr5_einj_v2_3/` (release 2.2 took 180.8 minutes in run r23) |
| `make signoff` | release 2.3 from the RTL, `signoff run --record` on `signoff/ddr5_einj_v2_3.toml`, the own scripts on its database beside it (three at a time), then the SRAM trim's port comparison, the drop split and the power by part (`scripts/release_signoff`, which ends RELEASE SIGNOFF PASS or FAIL; SIGNOFF_JOBS sets the sign-off run's jobs, 6 by default; 257.8 minutes for release 2.2 from a clean checkout with 8 jobs in run r23) |
| `make own-scripts` | the own checks and their bad inputs on `BUILD_DIR`: floorplan, cell and clock reports, path report, port arcs, view and abstract checks, four-state runs (with AHB responses judged), gating check, scan shift, idle power |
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

- The dfi_clk insertion of release 2.2, 345.7 ps at SS, meets the
  specification's 350 ps but not the release goal of 340 ps that release
  2.1 met (338.5 ps). The pad target, the 99.5th percentile of the
  registers before padding, lay 9.5 ps later than in release 2.1 (334.0
  against 324.5 ps), and store lanes 3 and 4, whose gates the late-gate
  step had moved, are the latest registers. No further tree attempt was
  made.
- Release 2.3 is not signed off. In run r24 its SRAM trim stage stopped:
  the clock pin of `u_retry.u_history0` (the macro in the north-west
  corner) arrives 44.5 ps late against its plan at SS, behind a buffer that
  a repair put on its long clock net from the group gates at the hub, and
  the trim only delays early pins. The next layout run must bring that pin
  back on plan, and then release 2.3 needs its views committed and one
  `make signoff` from a clean checkout with every own script (issue open).
- The specification's starting utilization of 54% (the floorplan check's
  band is 3 points) is unmet by release 2.3's netlist: it fills 57.9% of the
  core (58.5% with the taps) under the outline that release 1.0's frozen
  netlist sized at 54.0% and that every release since keeps for the chip.
  The release 2.3 repairs of the retry tracker added about 720 um2 of
  synthesized cells (9,314 against 8,596 um2). The floorplan check reports
  the item as UNMET for the release's build folders and still fails it for
  any other floorplan.
- A carried tail keeps four runs of sequences and four runs of writes
  (retry section, Overlapping alerts). Beyond them, RETRY_WRONG and
  RETRY_NOT_RECORDED name sequence 0 for an entry of the joined run of
  sequences, and the replays of a joined run of writes are not compared.
  The bench covers five runs of each kind (`retry_tail_runs`,
  `retry_tail_write_runs`).
- RETRY_DATA at an overlap's stream end between a replay's halves takes the
  second half's devices from the store's result register, matched by the
  write's place in the list. No bench case drives a replay that a later
  burst cuts at such a close.
- A change of WRLAT or CRC_EN with writes in flight is not specified by
  the interface and not covered by the bench. The block fixes each burst's
  start when its WR is queued, as the model does. By reading, a lower WRLAT
  lets a younger write start first and pop the older head, which is then
  never framed.
- Two scratch sweeps near a check's close, from the mutant analysis of run
  r23 and run again on the mended reference model (not in the testbench),
  still have the RTL and the model apart in some rounds. After a timeout
  or a RETRY_WRONG that leaves an entry without a record, the RTL's
  RETRY_NOT_RECORDED names that entry's own sequence and waits, while the
  model names the next sequence and closes at once; the retry section
  supports the RTL, so this is a model fault. A timeout close lies one cycle
  earlier in the RTL than in the model, because the RTL restarts the
  timeout when a replayed half is stored and the model when it is compared,
  and the retry section does not fix that cycle; an ACT at P4 three cycles
  before the close then passes in the RTL and is counted not recorded in
  the model. In one round set the RTL closes RETRY_WRONG where the model
  takes the command for an entry without a record; which is right was not
  traced.
- The reference model finds the retry events up to a cycle away from the
  block's cycle and does not model the extra cycle that an ALERT_OK can
  wait for its report, so the bench holds those codes to a bound of one
  cycle and drops among them are only approximated. The model also closes
  a check a few cycles before the RTL's state change (3 of 716 stored-copy
  decisions of the retry run differ, none of them looked up by a check),
  does not wait for replays without a stored copy before
  RETRY_NOT_RECORDED, and resumes recording one cycle late after a wrong
  command that waited for a write.
- Two windows without a free slot in one cycle (one parity, one CRC) give
  one record and one counted drop in the RTL, and in the reference model
  since commit 30c0ca0; no bench case checks it.
- A scratch case during the mutant analysis (a CRC error on the last burst
  before a long idle, and retries whose last replay has a bad CRC beat)
  ended with the model and the RTL apart (RETRY_DATA against RETRY_OVERLAP,
  RETRY_NOT_RECORDED against RETRY_WRONG). It is likely the case's own
  stimulus leaving checks open, or the model fault that release 2.2 mends
  (a replay compared by the next check). It was not run again, and the
  case is not in the testbench.
- A dropped RD in slot B one cycle after a dropped ACT is rated legal by
  the shadow's pending bypass, while in slot A it is rated illegal. Dropped
  reissues are no longer judged for legality, so no outcome depends on it.
- The flow's shift-mode hold repair times hold with `scan_en` free, so it
  also buffers port-to-D paths that the scan mux blocks in shift mode. On
  release 2.1 this cost the path from `mc_dfi_address[16]` into
  `decode_open` 59 ps on placement wires, which the later repairs took up.
- The SRAM timing views are typical only, so every figure that touches the
  macros (SRAM paths, the SRAM group's hold, the macros' power and drop) is
  an estimate.
- A new mutant survives sign-off's function check on release 2.2's RTL
  (bit 7 of the write queue's third offset register `u_wrinj.after_offset_q`
  stuck at 1; 28 of 30 caught, 16 of 20 in control logic in run r22). No
  input within the interface's write latencies (8 to 120 phases) can show
  it, so no better test exists. The argument is by reading, a bounded
  formal run and simulation, not a full proof (release notes, Surviving
  mutants).
- Setup at SS is +1.8 ps, against +14.3 ps in release 2.1, which leaves
  little margin for the next change of the netlist.
- Five mutants survived sign-off's function check on release 2.1's RTL (29
  of 30 caught, 16 of 20 in control logic). Three hold or close a coarse
  gate (`u_retry.sram_open_q` and `u_regs.count_open_q` stuck at 1, the
  load of `crc_settle_q` stuck at 0), change no port, and fail the gate
  probes of `make gating-check`. For the other two (bit 9 of the close
  counter of alert slot 0, the retry tracker's hangover `|activity_q`) no
  case that a port can see was found, by reading and simulation, not by
  proof (release notes, Surviving mutants).
- The releases before 2.1 keep their own open items in the release notes
  (the min model generator's bad inputs for the 1.x views run by hand, and
  the 1.x max models' heavy-load tables).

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
