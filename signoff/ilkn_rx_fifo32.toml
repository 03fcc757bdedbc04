# ilkn_rx_fifo32 sign-off configuration: the 32-entry derivative
include = "signoff/ilkn_rx_fifo32.limits.toml"
name = "ilkn_rx_fifo32"
design = "fifo32/design.json"
patience = 3

[files]
synth = "build/fifo32/synth/ilkn_rx_fifo32.v"
def = "build/fifo32/layout/final.def"
gds = "build/fifo32/layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# macros with our own models
# The kit's register-file views carry a placeholder internal power of about
# 5.5 mW each. The specification counts each macro at 1.5 mW in the power
# and IR-drop analysis, so sign-off reads a copy of each view without its
# internal power groups (timing unchanged, made by make macro-views) and
# adds the 1.5 mW below.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { typical = "build/fifo32/macros/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/fifo32/macros/fakeregfile_128x64.lib" }

[power]
mode = "func"
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are 32 bits wide and every register is word aligned, so the two low address bits are ignored, as the interface specification states"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_rx_n", "rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "each domain's reset clears the first flop of its own two-flop reset synchronizer asynchronously; the second flop is plain, so the logic and the clock gates see the reset change only at clock edges"

[[crossing]]
scheme = "other"
from = ["rst_rx_n", "rst_core_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are bypassed and the ports drive the resets, so scan controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush_ctrl.rx_request", "u_flush_ctrl.core_request", "u_flush_ctrl.u_rx_request_sync.sync_stage[1]", "u_flush_ctrl.u_core_request_sync.sync_stage[1]"]
reason = "flush requests and their echoes are levels that last many destination cycles, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_ptr_tx.ptr_wr_gray", "u_fifo_rd.ptr_rd_gray", "u_fifo_rd.read_ptr_gray"]
reason = "Gray pointers: the commit pointer FIFO's write and read pointers and the FIFO read pointer move one bit per source edge, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_commit_ptr_tx.ptr_words"]
to = ["u_fifo_rd.commit_ptr"]
reason = "pointer words of the commit pointer FIFO: clk_core loads a word only once the synchronized write pointer has passed it, and clk_rx rewrites it only after the synchronized read pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_toggle", "u_apb_rx_regs.ack_toggle", "u_rx_reset_sync.released"]
reason = "APB request and acknowledge toggles, and the clk_rx reset seen by the APB side, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_address", "u_apb_regs.req_write", "u_apb_regs.req_data"]
reason = "held APB request: loaded with the request toggle and stable until the acknowledge returns; clk_rx reads it only after synchronizing the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_rx_regs.ack_data", "u_apb_rx_regs.ack_high", "u_apb_rx_regs.ack_error"]
reason = "held APB answer: loaded at the edge that flips the acknowledge toggle and stable until the next request, which pclk sends only after synchronizing the toggle"


# faults of the own checks, planted in the derivative's layout
[[fault]]
name = "clock_sink_far"
build = "make -f fifo32/fifo32.mk -f tests/faults/faults.mk fault-clock-sink"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/8_route.odb clock-report"
says = "do not connect every pin"
needs = ["build/fifo32/layout/8_route.odb"]

[[fault]]
name = "clock_branch_slow"
build = "make -f fifo32/fifo32.mk -f tests/faults/faults.mk fault-clock-branch"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/8_route.odb clock-report"
says = "ss: skew"
needs = ["build/fifo32/layout/8_route.odb"]

[[fault]]
name = "clock_buffer_removed"
build = "make -f fifo32/fifo32.mk -f tests/faults/faults.mk fault-clock-buffer"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/8_route.odb clock-report"
says = "sinks reached by no clock"
needs = ["build/fifo32/layout/8_route.odb"]

[[fault]]
name = "hold_buffers_repeated"
build = "make -f fifo32/fifo32.mk -f tests/faults/faults.mk fault-hold-buffers"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/8_route.odb hold-buffer-area"
says = "hold_buffer_area: FAIL"
needs = ["build/fifo32/layout/8_route.odb"]

[[fault]]
name = "slvt_buffers"
build = "python3 tests/faults/slvt_buffers.py --def build/fifo32/layout/final.def --out build/fifo32/layout/final.def"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/final.def vt-share"
says = "vt_share: FAIL"
needs = ["build/fifo32/layout/final.def"]

[[fault]]
name = "m7_wires_in_band"
build = "python3 tests/faults/m7_band.py --fault wires --def build/fifo32/layout/final.def --out build/fifo32/layout/final.def"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/final.def m7-reservation"
says = "tracks inside the reserved channels carry block metal"
needs = ["build/fifo32/layout/final.def"]

[[fault]]
name = "m7_band_narrow"
build = "python3 tests/faults/m7_band.py --fault narrow --def build/fifo32/layout/final.def --out build/fifo32/layout/final.def"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/final.def m7-reservation"
says = "the reserved channels hold"
needs = ["build/fifo32/layout/final.def"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/tie_pin.py --netlist build/fifo32/layout/final.v --out build/fifo32/layout/final.v --chain build/fifo32/layout/scan_chains.txt 5 100 --pin SI --value \"1'b0\""
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/final.v -o build/fifo32/layout/scan_chains.txt scan-shift CHECK_NETLIST=build/fifo32/layout/final.v"
says = "chain 5: broken after"
needs = ["build/fifo32/layout/final.v"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/tie_pin.py --netlist build/fifo32/layout/final.v --out build/fifo32/layout/final.v --chain build/fifo32/layout/scan_chains.txt 5 100 --pin SE --value \"1'b0\""
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/final.v -o build/fifo32/layout/scan_chains.txt scan-shift CHECK_NETLIST=build/fifo32/layout/final.v"
says = "scan shift: FAIL"
needs = ["build/fifo32/layout/final.v"]

[[fault]]
name = "reset_sync_clear_tied"
build = "python3 tests/faults/tie_pin.py --netlist build/fifo32/layout/final.v --out build/fifo32/layout/final.v --instance 'u_rx_reset_sync.release_first$_DFF_PN0_' --pin RESETN --value \"1'b1\""
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/final.v reset-xcheck CHECK_NETLIST=build/fifo32/layout/final.v"
says = "reset xcheck (netlist): FAIL"
needs = ["build/fifo32/layout/final.v"]

[[fault]]
name = "apb_pready_no_reset"
patch = "tests/faults/apb_pready_no_reset.patch"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/final.v reset-xcheck CHECK_NETLIST=build/fifo32/layout/final.v"
says = "reset xcheck (RTL): FAIL"
needs = ["build/fifo32/layout/final.v"]

[[fault]]
name = "old_outline"
patch = "tests/faults/old_outline_fifo32.patch"
command = "make -f fifo32/fifo32.mk -o build/fifo32/layout/4_global_place.def check-floorplan"
says = "is not the fixed outline"
needs = ["build/fifo32/layout/4_global_place.def", "build/fifo32/layout/1_floorplan.def"]
