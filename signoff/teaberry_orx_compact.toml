# Release 1.4: the compact derivative of revision 0x03 at 889 ps, from synthesis to GDS in a smaller outline
include = ["signoff/teaberry_orx_compact.limits.toml", "signoff/teaberry_orx_compact.power.toml"]
name = "teaberry_orx-compact"
design = "$build/compact/source/design.json"

# build folder; a run on another folder gives -D build=FOLDER
[vars]
build = "build"

# the derivative's netlist and layout
[files]
synth = "$build/compact/synth/teaberry_orx.v"
def = "$build/compact/eco/teaberry_orx.def"
gds = "$build/compact/eco/teaberry_orx.gds"

# macros with the project's own models, which replace a word on write
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# modes, at the requirements' 889 ps
[[mode]]
name = "func"
sdc = ["constraints/teaberry_orx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teaberry_orx.shift.sdc"]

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

# What the derivative keeps of release 1.3
[frozen]
start = "$build/metal_eco/layout/teaberry_orx.def"
keep = ["ports"]
reason = "The derivative has the function, register map and ID of revision 0x03, so its ports are those of release 1.3. Its outline, pin positions and everything inside the outline are new."
