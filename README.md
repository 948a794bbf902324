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

![Final database of release 2.3 (run r26), the last closed release, cells coloured by unit: pipe red, decode yellow, shadow green, trigger blue, write queue orange, burst purple, alert cyan, retry magenta, event light green, trace pink, AHB teal, registers lavender, cells without a unit name dark grey, macros light grey](runs/r26_final.png)

Release 2.5 holds the RTL mends of three faults of the retry tracker that
release 2.4 left (retry section, Entries without a record):
the class of an entry without a record is kept for the last 1024 commands
by sequence and by drop number (was 64), a list built from new drops keeps
a copy of the classes for its range as long as it lives, so an entry that
an overlap carries keeps its class, and a WR whose burst was stored only in
part across a check's close has no stored copy. The testbench cases
`retry_write_across_close`, `retry_range_enabled_late`,
`retry_long_carried_tail` and `retry_carried_unrecorded` fail on the RTL
before the mends. `make v2` builds release 2.5 from its own synthesis and
floorplan with release 2.4's flow, to replace release 2.3 at the chip with
the same ports, pins, pin order, outline and supply pins.

No layout of release 2.5 has finished at this commit, so release 2.5 is
not the current release: it is not signed off, requirement 6 is unknown
for it, `views/2.5/` does not exist, and the picture above is release
2.3's. Run r31 (`make v2` in a clean clone of 3c6b7e9) stopped after the
flow's ECO routing, when its session ended; its record gives the stages it
finished. Run r32 builds the same layout inputs again (`make v2` in a
clean clone of 06d3d9c) and has not finished at this commit. Its netlist
fills 69.8% of the core (Open items).

Release 2.4 (commit b1133b1, run r28) is the last finished layout. It gave
SIGNOFF PASS but failed the own clock report at 351.0 ps of dfi_clk
insertion at SS, so it was never closed, and it lacks the release 2.5
mends (it keeps the class of 64 commands, with no copy for a carried list
and no whole flags in the write store). Release 2.3 (commit e54424d) is
the last closed release and the one to integrate: one `make signoff` in a
clean clone of e54424d with an empty build folder built and signed it off
(run r27), with RELEASE SIGNOFF PASS. It lacks the mends of releases 2.4
and 2.5 (its unrecorded entries take any command, and it has none of the
class storage or the whole flags). `make v2` and `make signoff` at commit b1133b1 build release 2.4,
and at commit e54424d release 2.3.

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

The table gives release 2.3, the last closed release; no release 2.5
figure stands in it. Every layout figure comes from run r26
(record `runs/r26_release_2_3_signoff.rst`): release 2.3 built by `make
signoff` in a clean clone of commit 88837f2 with an empty build folder,
whose sign-off run, made again on that build once its views were committed
(commit 5220734), gave SIGNOFF PASS. Run r27 (record
`runs/r27_clean_signoff.rst`), one `make signoff` in a clean clone of
commit e54424d, rebuilt the same layout and views and gave the same
figures. The bench figures come
from sign-off's function checks in run r26 and from `.ci/run` on a clean
clone of commit 88837f2 with an empty HOME, which gave the same. The
targets of releases 1.0 to 2.2 stand in the release notes.

| Target | Specification or release goal | Measured |
|---|---|---|
| Placed standard cells | about 50,000 (first estimate), corrected plan 59,000 | 65,745 before the tree, 71,458 final with tree, pads, hold buffers, repair, the SRAM leads and trim, the decode delay, the decode enable gate, the clock leaf twins and the slew step |
| Synthesized cells (ceiling) | at most 100,000 | 65,270, 13,459 flops |
| Outline | fixed at freeze: 28,050 to 28,130 um2, 1.49 to 1.51 | die 136.89 x 205.20 um (28,090 um2), 1.499, with 52.9% of the free core in standard cells |
| Setup at SS | no negative slack | +12.0 ps (func, extracted) |
| Hold at every corner | no negative slack | +4.1 ps, the worst of func and shift (shift at FF; func +5.0 ps) |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2.0 commands a cycle (RTL and both netlists) |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | the ten sign-off runs pass, 99.61% of lines and 97.54% of branches, 28 of 30 mutants (93.3%), 16 of 20 in control logic (80%) |
| Clock gating transparent | same ports with the coarse gates held open | 10 of 10 tests equal at every clock edge, and enables one cycle late caught |
| Power at full load (release goal) | at most 85.5 mW, standard cells at most 33.0 mW | 84.84 mW, standard cells 32.34 mW (release 2.2: 83.58 and 31.08) |
| dfi_clk insertion at flops without offset | at most 350 ps; release goal 340 ps at SS | 345.2 ps at SS (321.6 mean), 271.7 at TT, 235.3 at FF: the specification is met and the release goal missed (release 2.2: 345.7 ps) |
| Skew among flops without offset | at most 80 ps | 62.3 ps at SS, 54.9 at TT, 53.3 at FF |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan, each member | SRAM -65.7 / -55.1 / -50.9 ps at SS / TT / FF, every member within 13.5 ps of plan. Decode -60.7 / -45.6 / -37.7 ps, every member within 7.1 ps |
| Clock-pin slew at TT | at most 60 ps | 46.7 ps over 13,467 clock pins |
| Hold buffers | under 8% of cell area | 1.95% (3,033 buffers, 221.1 um2), of which 298 on scan shift-in, 2,611 on data, 112 on SRAM inputs and 12 on other pins |
| SLVT share | at most 35% of cells | 7.6% |
| Idle power | at most 15% of full load | 3.9% (1.227 against 31.601 mW of standard cells, `scripts/idle_power`) |
| Static IR drop | at most 3% per rail | 1.87% on VDD and 1.50% on VSS at full load (sign-off; the drop split agrees within 0.7 uV) |
| DRC, LVS, routing | clean | DRC clean, LVS with no short or open, 0 routing violations |
| Pins and outline | those of release 2.2 | frozen ports, pins, pin order and outline against release 2.2's frame, 0 changes; abstract pins and outline equal to release 2.2's (`make lef-compare`, 987 pins) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** on ddr5_einj-v2.3 (31 checks); faults 2 of 2, goals 8 of 8, frozen 4 of 4, rebuilt 8 of 8 with the committed views; every own script ended and passed with its bad input caught. In run r27, one `make signoff` from a clean checkout, `scripts/release_signoff` ended RELEASE SIGNOFF PASS (run r26's ended FAIL on the rebuilt check alone, the views then committed being run r25's) |

## Use

The flow needs Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur
(for `make model` only) and the `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS verdict counts as signed off. The test
command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` on release 2.5's configuration beside its flow through placement and the floorplan check, then `signoff run --early` on the placed database (49.4 minutes in the project's CI run of commit 06d3d9c) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` (release 2.5 takes the synthesis and floorplan from there, and the later stages are release 1.0's) |
| `make gds` | release 1.0's flow to GDS in `build/ddr5_einj/` (clock tree, shift-mode hold repair, routing, fill, the ECO on the routed database), which only the releases before 2.1 use |
| `make views` | LEF, netlist, SPEF, SDC per mode, max and min Liberty at SS, TT and FF and the offset schedule into `views/` of `BUILD_DIR` (of `build/ddr5_einj_v2_5` for the committed `views/2.5/`) |
| `make eco1`, `make eco2` | the 1.1 clock ECO and the 1.2 grid ECO of the releases before 2.1, which build them at commit 24ecda4 |
| `make v2` | release 2.5: synthesis and floorplan in `build/ddr5_einj/`, the flow with `flow/settings_2_0.tcl` on 12 threads into `build/ddr5_einj_v2_5_flow/`, then the clock trim of the SRAM pins and the decode group (with the decode slot gate's enable, the clock leaf twins and the slew step), GDS and views into `build/ddr5_einj_v2_5/` (no release 2.5 build has finished: run r31 took 4.5 hours to the end of the flow's ECO routing) |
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

- Requirement 6 (at most 350 ps of dfi_clk insertion at flops without an
  offset) is unknown for release 2.5, since no layout finished. After the
  tree stage of run r31 the nominal registers saw 320.6 ps mean and 339.8
  ps max at SS on placement wires, from a pad target of 331.8 ps; in run
  r29b the insertion rose about 7 ps past its pad target by the hold
  stage. Release 2.4 missed it (351.0 ps at SS, run r28), and the release
  goal of 340 ps at SS was last met by release 2.1.
- The specification's starting utilization of 54% (the floorplan check's
  band is 3 points) is unmet by release 2.5's netlist: it fills 69.8% of
  the core (release 2.4: 59.1%, release 2.3: 57.9%) under the outline that
  release 1.0's frozen netlist sized at 54.0% and that every release since
  keeps for the chip. The 1024-entry class register, the 1024-entry ring of
  dropped commands and the list's copy of the classes add about 3,100
  flops, and synthesis gives 12,160.1 um2 against release 2.4's 9,535.2 um2
  (run r31). This takes the listed miss of release 2.3 (57.9%) past its
  figure, so the listing covers nothing: the item is open, and nothing
  has been tried yet to keep the classes at less cost. The floorplan check
  reports the item as UNMET for the release's build folders and still
  fails it for any other floorplan. The netlist also slows the flow: run
  r31 needed 4.5 hours to the flow's ECO routing, where `make v2` of
  release 2.3 took 116.9 minutes in run r26.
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
