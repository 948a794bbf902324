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

__VERDICT__

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
__TARGETS__

## RTL freeze

The RTL was frozen at commit aa79016 and the outline with it. After freeze
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. The coarse clock gating of run r13 is such a change, with run
r12's idle power report as its reason, and so are the event drop during a
trace-side flush (bench case `events_during_trace_flush`). The outline stays
fixed: die 136.89 x 205.20 um (28,090 um2), core 132.57 x 200.88 um
(26,631 um2), derived in the specification from the frozen netlist.

## Status

__STATUS__

## Use

Tools needed (all installed on the build machine): Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout, rumur (for `make model` only), and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement with its floorplan check, then `signoff run --early` on the placed database (17.1 minutes on a clean clone of commit 6ccd761) |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/ddr5_einj/` |
| `make gds` | clock tree, shift-mode hold repair, routing, fill and GDS (about __GDSMIN__ minutes on 8 threads in run r13, with other runs beside it) |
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
