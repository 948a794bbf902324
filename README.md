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

![Final database of run r13, cells coloured by unit: pipe red, decode yellow, shadow green, trigger blue, write queue orange, burst purple, alert cyan, retry magenta, event light green, trace pink, AHB teal, registers lavender, cells without a unit name dark grey, macros light grey](runs/r13_final.png)

The design is **not signed off**. Run r13 took the RTL with coarse clock
gating through scan, a clock tree from a hub, shift-mode hold repair,
routing, fill, GDS and hand-off views, built from commit c352851 (flow and
RTL; later commits change only views, records and documents). A whole
`signoff run -j 8 --record` on that database passes every check but two:
slack (func setup -20.7 ps at SS on 9 endpoints, hold -2.9 ps at FF on 11)
and routing (one M3 corner-spacing violation). The figures below come from
run r13 unless a row names another run; each run's record is in `runs/`.
Release 1.0 has not been made, because it needs SIGNOFF PASS.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed standard cells | about 50,000 (first estimate); corrected plan 59,000 | 58,789 at TRIGGER_ENTRIES = 8 before the tree; 68,620 final, with tree, pads, hold buffers and repair | r13 |
| Synthesized cells (ceiling) | at most 100,000 | 58,309, 12,938 flops, 8,435.6 um2 | r13 |
| Outline | fixed at freeze: 28,050 to 28,130 um2, 1.49 to 1.51 | die 136.89 x 205.20 um (28,090 um2), 1.499; 54.7% at the floorplan, 56.0% placed | r13 |
| Setup at SS | no negative slack | **-20.7 ps** (func, signoff, extracted; 9 endpoints, shadow commit into trigger fire) | r13 |
| Hold at every corner | no negative slack | **-2.9 ps** at FF in func and shift (11 endpoints, P2 to P3 write data); shift-mode input hold passes (r12: -17.5 ps) | r13 |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2.0 commands a cycle (bench workload run, RTL and both netlists) | r13 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 10 of 10 runs; 99.78% of lines, 98.02% of branches; 96.7% of mutants (29 of 30), control 85% (17 of 20) | function check of 72a3017 |
| Clock gating transparent | same ports with the coarse gates held open | 10 of 10 tests equal at every clock edge; enables one cycle late differ in 10 of 10 | r13 RTL |
| dfi_clk insertion at flops without offset | at most 350 ps | 349.8 ps maximum, 331.6 mean at SS; 276.3 at TT; 237.9 at FF | r13 |
| Skew among flops without offset | at most 80 ps | 40.0 ps at SS, 36.6 at TT, 36.4 at FF | r13 |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan, each member | decode -57.1 / -45.8 / -40.7 ps at SS / TT / FF (plan -60 / -44 / -35), every member within 16 ps; **SRAM -114.6 / -82.1 / -65.6 ps** (plan -70 / -51 / -40), pins down to -152.1 ps at SS | r13 |
| Clock-pin slew at TT | at most 60 ps | flops pass; **192.9 ps at one SRAM clock pin** (own script); signoff's clocks check passes 16 of 16 | r13 |
| Hold buffers | under 8% of cell area | 4.28% (6,416 buffers, 467.7 um2); 4,251 on scan shift-in, 2,038 on data, 127 on SRAM inputs | r13 |
| SLVT share | at most 35% of cells | 8.4% of 68,620 cells | r13 |
| Idle power | at most 15% of full load | 4.6% (1.455 mW idle, 31.58 mW workload, standard cells at TT) on the tree stage's netlist without parasitics; 4.3% on the final netlist with extracted parasitics (1.548 mW idle, 35.82 mW workload) | r13 |
| Static IR drop | at most 3% per rail | 2.20% on VDD, 1.80% on VSS | r13 |
| DRC, LVS, routing | clean | DRC clean, LVS traced with no short or open; **routing: 1 M3 corner-spacing violation** | r13 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, faults 2 of 2; routing fails, slack open | r13 |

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
  after global routing, routing, fill, GDS, LEF, Liberty at SS, TT and FF,
  SDC per mode, SPEF and the offset schedule.
- Shift-mode hold: a repair with the shift constraints after the tree and
  after global routing, each with a functional check before and after.
  Every input port's shift hold passes at SS, TT and FF in r13.
- Idle power: the idle figure is broken down by unit and cell class, and the
  coarse gates take it from 30.3% (r12) to 4.6% on r13's tree.
- Insertion and skew at every corner, the decode offset group, hold buffers,
  SLVT share, and the hand-off views with their checks (Liberty against the
  block's own timing within 1 ps at SS, TT and FF, LEF against the GDS).
- The project's own scripts, each seen to fail on a bad input: floorplan
  check, cell report, clock report, path report, view and abstract checks,
  four-state run, gating check, functional check after shift repair, scan
  shift simulation, idle power.

Open:
- Slack: func setup -20.7 ps at SS on 9 endpoints and hold -2.9 ps at FF on
  11. The setup paths run from the shadow's commit registers into the
  trigger's fire registers through hold buffers that the tree stage put on
  the decode slot outputs; the next step is an ECO on the routed database
  (setup and hold repair on the extracted parasitics, incremental route).
- Routing: one M3 corner-spacing violation after a detailed route that
  reported none; it needs the same ECO route.
- SRAM offsets: the group is 114.6 ps early at SS against 70 planned, and
  one SRAM clock pin has a 192.9 ps slew. Three attempts are recorded in
  `runs/r13_coarse_gating.rst`; the next is to build each macro's lead from
  buffers at the macro end and tune it on extracted wires.
- One clean-checkout `make signoff`: r13 was built stage by stage while the
  tree stage was written. Its stages before the tree ran on an earlier commit
  whose flow files differ from c352851 only in the views' library list.
- Release 1.0, which needs SIGNOFF PASS.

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its floorplan check, then `signoff run --early` on the placed database (17.1 minutes on a clean clone of commit 6ccd761) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` |
| `make gds` | clock tree, shift-mode hold repair, routing, fill and GDS (about 75 minutes on 8 threads in run r13, with other runs beside it) |
| `make views` | LEF, netlist, SPEF, SDC per mode, Liberty at SS, TT and FF, and the offset schedule into `build/ddr5_einj/views/`; the LEF, Liberty and schedule are kept in `views/` |
| `make own-scripts` | the project's own scripts: floorplan, cell and clock reports, the Liberty against the block's timing and the LEF against the GDS, and their bad-input runs, four-state runs, the clock gating check and its bad input, scan shift, idle power |
| `make gating-check` | every bench test with the coarse clock gates working and held open, ports compared at every clock edge, with the gate probes in the working build |
| `make path-report` | the worst path of each class in full (shadow loop, write store read and compare, clock gate enables at SS, hold at FF) into `build/ddr5_einj/paths_ss.rpt` and `paths_ff.rpt` |
| `make signoff` | rebuilds the block to GDS and views, runs `signoff run`, then `make own-scripts` |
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
