# Sign-off configuration of ddr5_einj shared by release 1.0 and the release 1.1
# ECO: design, macros, modes, scan, crossings, structure and the four-state fault
design = "design.json"
patience = 4

# SRAM macros: the kit's views, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
# Modes: func is the main one
[[mode]]
name = "func"
sdc = ["constraints/ddr5_einj_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddr5_einj_shift.sdc"]

# Scan: flops swapped to SDFH after the floorplan, chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, with scan_in and scan_out gated by scan_mode"

# Crossings. Shift mode only shifts the chains and is not searched, so every entry serves func.
[[crossing]]
scheme = "reset"
from = ["dfi_rst_n", "hresetn", "trc_rst_n"]
modes = ["func"]
reason = "reset pins, each synchronized by its own einj_reset_sync, which passes the pin straight through while scan_mode is high"

[[crossing]]
scheme = "reset"
from = ["u_ahb_reset_sync.second_q_reg", "u_ahb.u_dfi_ready_sync.data_in[0]_reg"]
reason = "each side's reset state, told to the other side of the AHB bridge through einj_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_request_sync.data_in[0]_reg", "u_ahb.u_acknowledge_sync.data_in[0]_reg"]
reason = "request and acknowledge toggles of the AHB bridge, through einj_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_event.write_gray[*]_reg", "read_gray[*]_reg"]
reason = "event FIFO pointers in Gray code, through einj_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_event.u_flush.u_*_sync.data_in[0]_reg", "u_trace.u_flush.u_*_sync.data_in[0]_reg"]
reason = "event FIFO flush request and acknowledge flags, through einj_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.address_q[*]_reg", "u_ahb.write_data_q[*]_reg", "u_ahb.write_q_reg"]
reason = "address, data and direction of an AHB request, loaded only at the edge that toggles the request and, with no reset, held until its acknowledge has come back; the DFI side takes them after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.answer_data_q[*]_reg", "u_ahb.answer_error_q_reg"]
reason = "the answer of the DFI side, loaded only at an edge that toggles the acknowledge, a DFI reset included, and held until the next request; the AHB side takes it after the acknowledge synchronizer"

# The event FIFO words cross inside fakeregfile_128x64, which signoff does not search
# ("crossings inside fakeregfile_128x64 ... are not seen"), so they take no entry.
# No static configuration crosses: every register sits in the dfi_clk domain.

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 0 of HTRANS only tells SEQ from NONSEQ and BUSY from IDLE; the bridge takes NONSEQ and SEQ alike and ignores IDLE and BUSY, so HTRANS[1] alone decides"

# The four-state run catches a control flop that loses its reset
[[fault]]
name = "four_state_lost_reset"
patch = "tests/cases/four_state_lost_reset.patch"
command = "scripts/four_state_sim"
says = "FOUR-STATE FAIL"
