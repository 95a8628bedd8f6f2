# Release 1.7: release 1.6 with the swap's coefficients mended (rtl.patch and tb.patch in swapfix/), laid out again
# with release 1.6's settings in release 1.4's outline
include = ["signoff/teaberry_orx_wideram.limits.toml", "signoff/teaberry_orx_wideram.power.toml"]
name = "teaberry_orx-wideram-swapfix"
design = "$build/swapfix/source/design.json"

# build folder; a run on another folder gives -D build=FOLDER
[vars]
build = "build"

# the build's netlist and layout
[files]
synth = "$build/swapfix/synth/teaberry_orx.v"
def = "$build/swapfix/eco/teaberry_orx.def"
gds = "$build/swapfix/eco/teaberry_orx.gds"

# macros with the project's own models, which replace a word on write; the 256 x 256 model comes with the
# build's patched sources
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["$build/swapfix/source/rtl/models/fakeram7_256x256.v"]

# modes, at the requirements' 889 ps
[[mode]]
name = "func"
sdc = ["constraints/teaberry_orx.func.sdc", "constraints/teaberry_orx_wideram.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teaberry_orx.shift.sdc", "constraints/teaberry_orx_wideram.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"

# coverage
[[coverage.exclude]]
module = "orx_sequencer"
text = ["assign update_count_next = (update_count == 16'hFFFF) ? update_count : update_count + 16'd1;"]
reason = "an update runs a fixed schedule of about 25,750 cycles and the count restarts with each update, so no input at the ports brings it to 65,535; the formal property update_cycles proves the saturation on orx_sequencer"

# clock-domain crossings, all in the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.request", "u_regs.u_core.acknowledge", "u_regs.u_core.core_irq", "u_regs.u_core.core_in_reset"]
reason = "bridge handshake: request into clk, acknowledge, interrupt level and core-in-reset flag into pclk, each through orx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.request_address", "u_regs.u_apb.request_write", "u_regs.u_apb.request_wdata"]
reason = "held while the request is up; the core half takes them on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_rdata", "u_regs.u_core.response_error"]
reason = "held while the acknowledge is up; the APB half takes them on the synchronized acknowledge"

# resets
# In shift mode the reset bypass takes rst_n and presetn past their synchronizers. That mode only shifts the
# chains, so the crossing search leaves it out, and an entry for it would match no crossing and fail.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset port reaches only its domain's orx_sync reset synchronizer"

# netlist structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[30]", "pwdata[31]"]
reason = "the registers are word addressed, so the byte offset is ignored, and no register has a field in bits 31:30"

# What release 1.7 keeps of release 1.6
[frozen]
start = "$build/wideram/eco/teaberry_orx.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.7 replaces release 1.6 in the same place on the chip, so its ports, pin shapes, pin order, die and core are release 1.6's, which are release 1.4's. Its RTL differs from release 1.6's in the FIR's swap alone, and the cells, the clock tree and the routing inside the outline are built again with release 1.6's settings."
