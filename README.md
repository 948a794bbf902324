# Skua-EINJ: DDR5 command-parity and write-CRC error injector

`ddr5_einj` sits inline on the DFI bus of one DDR5-7200 subchannel, between
the memory controller under test and the PHY, at a 900 MHz dfi_clk (1:4). It
passes commands and write data through in exactly five cycles, corrupts a
chosen CA beat, parity bit, data bit or CRC bit of a chosen command, predicts
the ALERT_n that the RCD or the DRAM must raise, checks the controller's retry
against a command history and a write store in seven SRAM macros, and reports
64-bit event records on a trace port. Configuration and counters sit on
AHB-Lite. The block is built in ASAP7 as one flat level of about 50,000
placed standard cells and eight macros.

![Final database of run r12, cells coloured by unit, macros in grey](runs/r12_final.png)

The design is **not signed off**. The frozen RTL has been taken through
scan, clock tree, routing, fill, GDS and hand-off views (run r12), and a
whole `signoff run` on that database passes 28 checks, and faults passes
on its rerun; slack fails on shift-mode hold at input ports (about -17 ps),
and the idle power ratio misses its target. The figures below come from run r12, built from commit
5939230, whose RTL is that of commit aa79016, unless a row names another
run; each run's record is in `runs/`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed standard cells | about 50,000 | 58,159 at TRIGGER_ENTRIES = 8, the smallest allowed (63,055 at 16 in r02); 66,680 after the tree, hold buffers and repair | r12 |
| Synthesized cells (ceiling) | at most 100,000 | 57,197, 12,744 flops | r12 |
| Starting utilization | 54% | 54.0% at the floorplan, 55.4% placed | r12 |
| Outline | 1.5:1, long edges west and east | die 136.89 x 205.20 um (28,090 um2), core 132.57 x 200.88 um | r12 |
| Setup at SS | no negative slack | +3.6 ps in func (signoff, extracted); placed WNS -4.0 ps after placement's setup repair | r12 |
| Hold at every corner | no negative slack | func +5.1 ps at FF; **shift -17.5 ps at TT, -16.3 ps at FF, -15.3 ps at SS** (52 to 59 endpoints behind input ports) | r12 |
| Throughput | 288 Gb/s, 2 commands a cycle | 288.03 Gb/s, 2 commands a cycle (bench workload run, RTL and both netlists) | r12 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 10 of 10 runs; 99.77% of lines, 98.17% of branches; 30 of 30, control 19 of 20 | r12 |
| dfi_clk insertion at flops without offset | at most 350 ps | 322.6 ps maximum, 291.0 mean at SS; 206.0 maximum at FF | r12 |
| Skew among flops without offset | at most 80 ps | 74.6 ps at SS, 57.5 at TT, 49.5 at FF | r12 |
| Scheduled offsets | within 120 ps of nominal and 20 ps of plan | SRAM -68.0 / -47.9 ps (plan -70 / -40), decode -61.8 / -44.2 ps (plan -60 / -35) at SS / FF, as group means; **single SRAM pins up to 24.5 ps off plan** | r12 |
| Clock-pin slew at TT | at most 60 ps | 43.7 ps (own script), 35.1 ps (signoff's clocks check) | r12 |
| Hold buffers | under 8% of cell area | 4.36% (6,233 buffers, 454.4 um2) | r12 |
| SLVT share | at most 35% of cells | 6.7% of 66,680 cells | r12 |
| Idle power | at most 15% of full load | **30.3%** (8.32 mW idle, 27.51 mW workload, standard cells at TT) | r12 |
| Static IR drop | at most 3% per rail | 2.64% on VDD, 2.16% on VSS | r12 |
| DRC, LVS, routing | clean | clean (258 rules), LVS traced with no short or open, 0 routing violations | r12 |
| Sign-off (`signoff run`) | SIGNOFF PASS | 28 checks pass; slack fails (shift hold); faults stopped on a missing file in its copy, and with the file listed under `needs` it passes 2 of 2 (`signoff run --only faults` on the same database) | r12 |

## RTL freeze

The RTL is frozen at commit aa79016. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
block's figures at freeze, from run r12:

| Figure | Value |
|---|---|
| Synthesized standard-cell area | 8,260.4 um2 (57,197 cells, with scan flops counted at the floorplan) |
| Macro area | 5,196.6 um2 (seven fakeram_256x64 and one fakeregfile_128x64) |
| Outline at 54% and 1.5:1 | die 136.89 x 205.20 um, 28,090 um2; core 132.57 x 200.88 um, 26,631 um2 |

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/retry.rst`,
  `doc/integration.rst`, `doc/units.rst`) and the review table
  (`doc/design_review.rst`).
- Full-size RTL of every unit, hand-written, with the macros, clock gates,
  clock muxes and synchronizers behind wrappers. TRIGGER_ENTRIES is 8.
- Murphi models of the retry messages and of the shadow pipeline
  (`make model`, outside CI).
- The self-checking testbench and reference model: all ten runs pass, and
  coverage and mutants pass their bars, in CI.
- The flow from RTL to GDS and views: synthesis, floorplan, power grid to
  M9, scan swap and stitching (16 chains), placement, clock tree with
  scheduled offsets and root delay chains, routing, fill, GDS, LEF, Liberty
  per corner, SDC per mode, SPEF.
- The project's own scripts, each seen to fail on a bad input: floorplan
  check, cell report, clock report, four-state run, scan shift simulation
  (SCAN PASS on the routed netlist of r12), idle power.

Open (each also in `signoff/pending`):
- Shift-mode hold at input ports: -17.5 ps at TT, 52 to 59 endpoints
  (`trc_ready`, `ahb_hwdata` and others timed against scan_clk). The delay
  chains cover only the scan inputs and the resets; the next step is a
  shift-mode hold repair of every input.
- Idle power 30.3% of full load against 15%: 3,453 flops keep their clock
  in idle, most in the retry tracker. Clock gating of the tracker's history
  and cursor registers is the next RTL change, with its reason from this
  report.
- Offset plan per pin: the SRAM group meets its plan as a mean, but single
  pins lie up to 24.5 ps from it.
- The block is 16% over the planned 50,000 placed cells at the smallest
  allowed entry count; nothing is cut to close the gap.

Weaknesses found by reading now each have a bench case. The reference model
follows the interface on unslotted one-UI parity (not predicted), on an odd CA
mask that repairs a parity error sent by the controller (`CA_ALIAS`), on
`mc_dfi_alert_n` at both edges of a DFI reset (checked in every cycle), and on
the compare position after a data failure that an alert overlaps (the compare
goes on, as in the Murphi message model). The RTL now drops and counts events
found during a trace-side flush (`einj_event`). The bench takes an AHB ERROR
after `dfi_rst_n` rises only for an address phase within the interface's
3 dfi_clk plus 4 hclk cycles (19.3 ns), and measures at most 10.7 ns in RTL
simulation, which has no metastability. It also checks the two and one extra
wait states of an access held over the end of `hresetn`, and ALERTS with
ALERT_EN clear.

Mutant 96 (bit 9 of the close counter of alert slot 0, stuck at 0) survives,
and no port can see it. A slot loads its close count at allocation as the
reference phase plus PAR_WINDOW.MAX or CRC_WINDOW.MAX, at most 4 + 255 = 259
phases, so bit 9 is loaded as 0. While the slot is active its cycle field
(bits 9 to 2) steps down by one a cycle, and the cycle in which that field is
0 is the window's last (`ending`), after which `slot_ended_q` makes the slot
inactive. The field therefore never steps below 0 while the slot is active,
and bit 9 is 0 in every active cycle. It becomes 1 only on the step after the
window's last cycle, when the slot is inactive and its count clock stops, and
both readers of the bit (`in_window` and `ending`) are gated by `active`. The
next allocation reloads it, and after reset no slot is busy, whatever the
power-up value. The mutants check does not try such a proof on a design of
this size ("survivors were not tried for differences that no output uses"),
so the mutant stays a survivor, which the control bar of 14 of 20 allows for.

## Use

Tools needed (all installed on the build machine): Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout, rumur (for `make model` only), and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its floorplan check, then `signoff run --early` on the placed database (16.8 minutes on a clean clone of commit 5939230) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` |
| `make gds` | clock tree, routing, fill and GDS (about 50 minutes on 8 threads in run r12, with other runs beside it) |
| `make views` | LEF, netlist, SPEF, SDC per mode, Liberty at SS, TT and FF, and the offset schedule into `build/ddr5_einj/views/`; the LEF, Liberty and schedule are kept in `views/` |
| `make own-scripts` | the project's own scripts on the final database: floorplan, cell and clock reports, the Liberty against the block's timing and the LEF against the GDS, and their bad-input runs, four-state runs, scan shift, idle power |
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
