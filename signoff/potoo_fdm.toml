include = "signoff/potoo_fdm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/potoo_fdm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/potoo_fdm/base/6_final.odb"
gds = "build/flow/results/asap7/potoo_fdm/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/potoo_fdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/potoo_fdm.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word is not decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted asynchronously and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_level", "u_regs.ack_level", "u_reset_ctrl.ready_level"]
reason = "four-phase request and acknowledge levels and the core-ready level between apb_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_regs.ack_rdata", "u_regs.ack_error"]
reason = "held address, data and response, stable while the handshake level that qualifies them crosses"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, constant in each mode"
