# Skua-EINJ: DDR5 command-parity and write-CRC error injector

`ddr5_einj` sits inline on the DFI bus of one DDR5-7200 subchannel, between
the memory controller under test and the PHY, at a 900 MHz dfi_clk (1:4). It
passes commands and write data through in exactly five cycles, corrupts a
chosen CA beat, parity bit, data bit or CRC bit of a chosen command, predicts
the ALERT_n that the RCD or the DRAM must raise, checks the controller's retry
against a command history and a write store in seven SRAM macros, and reports
64-bit event records on a trace port. Configuration and counters sit on
AHB-Lite. The block is built in ASAP7 as one flat level of standard cells
(95,330 placed in release 2.5, 71,458 in release 2.3; the first estimate
was 50,000) and eight macros.

![Final database of release 2.5 (run r32), cells coloured by unit: pipe red, decode yellow, shadow green, trigger blue, write queue orange, burst purple, alert cyan, retry magenta, event light green, trace pink, AHB teal, registers lavender, cells without a unit name dark grey, macros light grey](runs/r32_final.png)

Release 2.5 mends three faults of the retry tracker that release 2.4 left
(retry section, Entries without a record): the class of an entry without
a record is kept for the last 1024 commands by sequence and by drop number
(was 64), a list built from new drops keeps a copy of the classes for its
range as long as it lives, so an entry that an overlap carries keeps its
class, and a WR whose burst was stored only in part across a check's close
has no stored copy. The testbench cases `retry_write_across_close`,
`retry_range_enabled_late`, `retry_long_carried_tail` and
`retry_carried_unrecorded` fail on the RTL before the mends. `make v2`
builds release 2.5 from its own synthesis and floorplan with release 2.4's
flow and a clock trim that also takes out tree pads above late registers
and repairs hold in shift mode, to replace release 2.3 at the chip with
the same ports, pins, pin order, outline and supply pins.

Release 2.5's layout is finished (run r32; views at commit 1f8f1b0), but
the release is not closed. `make v2` in a clean clone with an empty build
folder built it, and `make signoff` in that clone, once the views were
committed, ran the sign-off on that build: SIGNOFF FAIL ddr5_einj-v2.5 on the release's two power goals
alone (85.81 mW at full load against 85.5 mW, standard cells 33.31 mW
against 33.0 mW), with every other check passed (setup +6.5 ps at SS, hold
+0.5 ps, DRC, LVS, drop, frozen pins and outline, rebuilt views, bench,
coverage, mutants), and the own cell report failed on utilization, so
release 2.5 has no RELEASE SIGNOFF PASS. It meets
requirement 6 (343.1 ps of dfi_clk insertion at SS in the own clock
report, limit 350 ps) and misses requirement 8: its netlist fills 69.8% of
the core at the floorplan and 68.5% of the free core in the final
database, where the own cell report allows 62% (Open items). No one `make
signoff` from a clean checkout with an empty build folder was run for it.

Release 2.3 (commit e54424d) is the last closed release and the one to
integrate: one `make signoff` in a clean clone of e54424d with an empty
build folder built and signed it off (run r27), with RELEASE SIGNOFF PASS.
It lacks the mends of releases 2.4 and 2.5: its unrecorded entries take
any command, it keeps no class for them, and its write store has no whole
flags, so it carries the serious faults of the retry tracker's write
checks that the release notes give under releases 2.4 and 2.5. Release 2.4
(commit b1133b1, run r28) gave SIGNOFF PASS but failed the own clock
report at 351.0 ps of dfi_clk insertion at SS, so it was never closed; it
keeps the class of 64 commands only, with no copy for a carried list and
no whole flags. `make v2` and `make signoff` at commit b1133b1 build
release 2.4, and at commit e54424d release 2.3. The tree-pad step of the
trim (commit 3e18908) and its shift-mode hold stage (commit 7f3f325) are
in every `make v2` from those commits on; releases 2.3 and 2.4, built at
their own commits, have neither.

Release 2.2 is built and signed off by `make signoff` at commit eae1169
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

The table gives release 2.5, which is not closed (the misses are marked).
Every layout figure comes from run r32 (record `runs/r32_release_2_5.rst`):
`make v2` in a clean clone with an empty build folder, its views committed
(commit 1f8f1b0), and `make signoff` in that clone on that build. The
mutant and coverage figures come from `.ci/run` on a clean clone of commit
2a5d323 with an empty HOME, whose RTL is release 2.5's and whose bench
holds `retry_class_sweep`, which the sign-off run's bench did not. The figures of release 2.3, the
last closed release, stand in the release notes and in run r26's record.

| Target | Specification or release goal | Measured |
|---|---|---|
| Placed standard cells | about 50,000 (first estimate), corrected plan 59,000 | 88,698 before the tree (run r31, which run r32 repeated), 95,330 final with tree, pads, hold buffers, repair, the SRAM leads and trim |
| Synthesized cells (ceiling) | at most 100,000 | 89,379, 17,075 flops |
| Outline and starting utilization | fixed at freeze: 28,050 to 28,130 um2, 1.49 to 1.51; 54% starting utilization | die 136.89 x 205.20 um (28,090 um2), 1.499; **missed**: 69.8% of the core at the floorplan, 68.5% of the free core in standard cells in the final database (own cell report limit 62%) |
| Setup at SS | no negative slack | +6.5 ps (sign-off, extracted) |
| Hold at every corner | no negative slack | +0.5 ps, the worst of func and shift |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2.0 commands a cycle (bench) |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | the ten sign-off runs pass (16 of 16 items), 99.72% of lines and 97.78% of branches, 29 of 30 mutants (96.7%), 16 of 20 in control logic (80%) (`.ci/run` on 2a5d323) |
| Power at full load (release goal) | at most 85.5 mW, standard cells at most 33.0 mW | **missed**: 85.81 mW, standard cells 33.31 mW (release 2.3: 84.84 and 32.34) |
| dfi_clk insertion at flops without offset | at most 350 ps; release goal 340 ps at SS | 343.1 ps at SS (324.2 mean), 268.2 at TT, 232.4 at FF: the specification is met and the release goal missed |
| Skew among flops without offset | at most 80 ps | 46.3 ps at SS, 41.0 at TT, 42.3 at FF |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan, each member | SRAM -63.9 / -52.3 / -47.2 ps at SS / TT / FF, every member within 10.2 ps of plan. Decode -54.8 / -38.8 / -30.1 ps, every member within 9.9 ps |
| Clock-pin slew at TT | at most 60 ps | 50.1 ps over 17,083 clock pins |
| Hold buffers | under 8% of cell area | 1.64% (3,301 buffers, 240.6 um2), of which 601 on scan shift-in, 2,396 on data, 301 on SRAM inputs and 3 on other pins |
| SLVT share | at most 35% of cells | 7.2% |
| Idle power | at most 15% of full load | 4.2% (1.378 against 32.690 mW of standard cells, `scripts/idle_power`) |
| Static IR drop | at most 3% per rail | 1.86% on VDD and 1.49% on VSS at full load (sign-off) |
| DRC, LVS, routing | clean | DRC clean, LVS with no short or open, 0 routing violations |
| Pins and outline | those of release 2.2 | frozen ports, pins, pin order and outline against release 2.2's frame, 4 of 4; abstract's 987 pins and outline equal to release 2.3's (`make lef-compare`, LEF COMPARE PASS) |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on ddr5_einj-v2.5: 30 checks passed, goals 6 of 8 (the two power goals failed); faults 2 of 2, frozen 4 of 4, rebuilt 8 of 8 with the committed views |

The own scripts on run r32's build: the clock report passed at SS, TT
and FF, the cell report failed on utilization alone, and the floorplan
check (with its one unmet target), path report, port arcs, view and
abstract checks, LEF comparison, four-state runs, gating check and scan
shift passed, and the idle power run gave IDLE POWER PASS (standard cells
1.378 mW idle against 32.690 mW at full load, 4.2%, limit 15%; release
2.3: 3.9%). The cell report's bad input did
not fail three of its items on this netlist until commit 2a5d323 (run
r32's record); `make check-scripts` was not run again with that mend.

## Use

The flow needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur
(for `make model` only) and the `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS verdict counts as signed off. The test
command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` on release 2.5's configuration beside its flow through placement and the floorplan check, then `signoff run --early` on the placed database (28.2 minutes by `.ci/run` on a clean clone of commit 2a5d323 with an empty HOME, at the lowest priority beside run r32's sign-off) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` (release 2.5 takes the synthesis and floorplan from there, and the later stages are release 1.0's) |
| `make gds` | release 1.0's flow to GDS in `build/ddr5_einj/` (clock tree, shift-mode hold repair, routing, fill, the ECO on the routed database), which only the releases before 2.1 use |
| `make views` | LEF, netlist, SPEF, SDC per mode, max and min Liberty at SS, TT and FF and the offset schedule into `views/` of `BUILD_DIR` (of `build/ddr5_einj_v2_5` for the committed `views/2.5/`) |
| `make eco1`, `make eco2` | the 1.1 clock ECO and the 1.2 grid ECO of the releases before 2.1, which build them at commit 24ecda4 |
| `make v2` | release 2.5: synthesis and floorplan in `build/ddr5_einj/`, the flow with `flow/settings_2_0.tcl` on 12 threads into `build/ddr5_einj_v2_5_flow/`, then the clock trim of the SRAM pins and the decode group (with the decode slot gate's enable, the tree pads taken out above late registers, the clock leaf twins, the slew step and the shift-mode hold repair), GDS and views into `build/ddr5_einj_v2_5/` (about 172 minutes in run r32: 127 to the flow's final database, 45 for the trim, GDS and views) |
| `make signoff` | release 2.5 from the RTL, `signoff run --record` on `signoff/ddr5_einj_v2_5.toml`, the own scripts on its database beside it (three at a time), then the SRAM trim's port comparison, the drop split and the power by part (`scripts/release_signoff`, which ends RELEASE SIGNOFF PASS or FAIL; SIGNOFF_JOBS sets the sign-off run's jobs, 6 by default; not run for release 2.5) |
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

- Release 2.5 is not closed. Its sign-off run (run r32) failed the
  release's power goals at full load: 85.81 mW against 85.5 mW, and
  33.31 mW of standard cells against 33.0 mW (release 2.4: 85.10 and
  32.60 mW in run r28). The class storage below adds about 3,100 flops;
  the power was not broken down by part for release 2.5 (the power-parts
  step did not run) and nothing was tried to lower it.
- No one `make signoff` from a clean checkout with an empty build folder
  was run for release 2.5. Run r32 committed its views between `make v2`
  and `make signoff`, and made the clock trim twice in its build folder;
  the rest of the bad inputs and the post steps of its `make signoff` had
  not ended when it landed.
- Requirement 6 holds for release 2.5 with 6.9 ps to spare at SS (343.1
  ps, own clock report in run r32) only because the clock trim takes out
  33 of the tree's pads on the routed database: on the flow's final
  database the registers reached 355.6 ps, since the tree stage pads
  branches on placement wires and the routed wires made padded branches
  15 to 20 ps later. The tree stage itself was not changed. A pad above a
  clock gate is out of the trim's reach; the latest registers left (the
  alert unit's remainder registers, 347.2 ps predicted) sit below one. The
  release goal of 340 ps at SS was last met by release 2.1.
- The specification's starting utilization of 54% (the floorplan check's
  band is 3 points) is unmet by release 2.5's netlist, far past the listed
  miss of release 2.3 (57.9%): it fills 69.8% of the core at the floorplan
  (release 2.4: 59.1%) under the outline that release 1.0's frozen netlist
  sized at 54.0% and that every release since keeps for the chip, and the
  final database of run r32 holds 14,680.2 um2 of standard cells, 68.5% of
  the free core, where the own cell report allows 62% and fails. The
  1024-entry class register, the 1024-entry ring of dropped commands and
  the list's copy of the classes add about 3,100 flops (synthesis: 12,160.1
  um2 against release 2.4's 9,535.2 um2, run r31). Nothing was tried to
  keep the classes at less cost. By reasoning only: smaller rings save at
  most a quarter of them, since one alert's list reaches about 650
  commands; the history macros hold no spare depth for the classes of
  commands without a record; so a mend needs storage outside flops or
  another way to pair replays. The item stays open, and release 2.5 is not
  closed while it is. The floorplan check reports it as UNMET for the
  release's build folders and still fails it for any other floorplan. The
  netlist also slows the flow: `make v2` took about 3 hours in run r32
  (127 minutes to the flow's final database), where release 2.3's took
  116.9 minutes in run r26.
- The reference model keeps the class of every command for 4096 commands
  and knows it for a carried entry, so it never ends a pairing for a lost
  class; the RTL keeps 1024 by sequence and by drop number and the list's
  copy. Within the register ranges the two agree. The model also treats a
  WR whose burst was stored only in part across a close as stored: in a
  scratch variant of `retry_write_across_close` with a changed replay (not
  in the testbench) it gave RETRY_DATA 0x40004 where the retry section
  gives RETRY_NOT_RECORDED 0x3. The case in the testbench replays exactly,
  where block and model agree.
- `retry_class_copy_banks` catches a bank of the list's class copy that is
  never loaded only because the simulator starts every flop at 0; with
  random start values a round would miss it about one time in four.
  `retry_class_sweep`, which reads every entry of the class register
  through the list's copy in both classes, should catch such a bank
  whatever the start values, by reasoning only (not emulated). Within one
  of its rounds every entry of one parity in a chunk of 32 has the same
  class, so a fault that gives an entry the class of another entry of the
  same chunk (an index decode off by two) shows only at a chunk's edge,
  and it runs at one setting (WL 16, RETRY_GAP 8, rank 0, bank 5).
  `retry_tail_ring` fills every entry of the ring of dropped commands with
  a WR, so it catches an entry stuck at "not a WR" but not one stuck at
  "WR", and its last WR is stored only because its burst arrives about nine
  cycles after the check's stream end.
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
- In a partial rebuild, a final database made again does not make the
  flow folder's `6_final.gds` again: the Makefile's rule from
  `6_final.odb` to `6_final.def` has no recipe, as the final stage writes
  both, so make does not see the DEF change. Run r25 met it and wrote the
  GDS again with `make v2`; a build from an empty folder is not affected.
- The SRAM timing views are typical only, so every figure that touches the
  macros (SRAM paths, the SRAM group's hold, the macros' power and drop) is
  an estimate.
- On release 2.5's RTL, sign-off's mutant check in `.ci/run` on commit
  3e18908 caught 29 of 30 mutants and 15 of 20 in control logic. Besides
  the five survivors named below, it left the class register's bank 4
  entry 46 with its write enable inverted (control logic), which no case
  then caught. `retry_class_sweep` catches it and every other single entry
  of the register inverted or stuck, in scratch copies of the RTL (its
  commit message lists the failing rounds), and in `.ci/run` on commit
  2a5d323 the check caught it: 29 of 30, 16 of 20 in control logic, with
  the five survivors below left. An earlier run of the check, on commit
  759f70c with the same RTL, named two other survivors in the class
  storage, which `retry_class_copy_banks` and `retry_tail_ring` catch; why
  its survivors differed was not traced.
- A mutant survives sign-off's function check on the RTL of releases 2.2
  and 2.3 (bit 7 of the write queue's third offset register
  `u_wrinj.after_offset_q` stuck at 1; 28 of 30 caught, 16 of 20 in control
  logic in runs r22 and r26). No
  input within the interface's write latencies (8 to 120 phases) can show
  it, so no better test exists. The argument is by reading, a bounded
  formal run and simulation, not a full proof (release notes, Surviving
  mutants).
- Five mutants survived sign-off's function check on release 2.1's RTL (29
  of 30 caught, 16 of 20 in control logic), and the same five survive on
  release 2.3's (run r26). Three hold or close a coarse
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
