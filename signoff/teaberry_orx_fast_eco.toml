# Release 1.3: revision 0x03 as a metal-only ECO on the routed database of release 1.2
include = ["signoff/teaberry_orx_fast.limits.toml", "signoff/teaberry_orx.power.toml"]
name = "teaberry_orx-fast-eco"
design = "$build/metal_eco/source/design.json"

# build folder; a run on another folder gives -D build=FOLDER
[vars]
build = "build"

# the resynthesized netlist of revision 0x03 and the layout that the ECO leaves
[files]
synth = "$build/metal_eco/synth/teaberry_orx.v"
def = "$build/metal_eco/layout/teaberry_orx.def"
gds = "$build/metal_eco/layout/teaberry_orx.gds"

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

# modes
# The constraints take the grade's functional period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/teaberry_orx.func.sdc"]
vars = { CORE_PERIOD = "813.8" }

[[mode]]
name = "shift"
sdc = ["constraints/teaberry_orx.shift.sdc"]
vars = { CORE_PERIOD = "813.8" }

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

# What the ECO must leave as it was in the routed database of release 1.2
[frozen]
start = "$build/fast/eco/teaberry_orx.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "Release 1.3 changes the metal masks alone: its logic is built from the spare cells that release 1.2 carries, so every cell, its place and orientation, the fill and the clock tree stay, and only signal wiring changes. The incremental route uses M1 to M7 (M1 for its vias to M2 only), so the layers above M7 are kept: the power layers M8 and M9, the vias V7 and V8 that reach them, and V9, which the block does not use."

# Targets of the ECO
# No cell may be added, removed, moved or resized. The plan in the specification rewires 57 nets (23 new ones,
# and 34 whose pins change), so the rerouted nets may number twice that.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 114
