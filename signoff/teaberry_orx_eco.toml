# Release 1.1: the functional ECO on the routed database of release 1.0
include = ["signoff/teaberry_orx.limits.toml", "signoff/teaberry_orx.power.toml"]
name = "teaberry_orx-eco"
design = "$build/functional_eco/source/design.json"

# build folder; a run on another folder gives -D build=FOLDER
[vars]
build = "build"

# the patched RTL's netlist and the layout that the ECO leaves
[files]
synth = "$build/functional_eco/synth/teaberry_orx.v"
def = "$build/functional_eco/repair/teaberry_orx.def"
gds = "$build/functional_eco/repair/teaberry_orx.gds"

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

# What the ECO must leave as it was in the rebuilt database of release 1.0
[frozen]
start = "$build/eco/teaberry_orx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the two new flops, on the register file's clock gate
  "u_regs.u_core.irq_enable[4]$_DFFE_PP_", "u_regs.u_core.irq_status[4]$_DFF_P_",
  # the 37 gates of the old cones of response_rdata[4], [8] and [9] and core_irq that the sweep removed
  "u_regs.u_core._0641_", "u_regs.u_core._0655_", "u_regs.u_core._0838_", "u_regs.u_core._0839_",
  "u_regs.u_core._0840_", "u_regs.u_core._0841_", "u_regs.u_core._0842_", "u_regs.u_core._0843_",
  "u_regs.u_core._0844_", "u_regs.u_core._0845_", "u_regs.u_core._0846_", "u_regs.u_core._0847_",
  "u_regs.u_core._0877_", "u_regs.u_core._0878_", "u_regs.u_core._0879_", "u_regs.u_core._0880_",
  "u_regs.u_core._0881_", "u_regs.u_core._0882_", "u_regs.u_core._0885_", "u_regs.u_core._0886_",
  "u_regs.u_core._0887_", "u_regs.u_core._0888_", "u_regs.u_core._0889_", "u_regs.u_core._0890_",
  "u_regs.u_core._0891_", "u_regs.u_core._0892_", "u_regs.u_core._0893_", "u_regs.u_core._0894_",
  "u_regs.u_core._0895_", "u_regs.u_core._0896_", "u_regs.u_core._0897_", "u_regs.u_core._0898_",
  "u_regs.u_core._0899_", "u_regs.u_core._0900_", "u_regs.u_core._1197_", "u_regs.u_core._1198_",
  "u_regs.u_core._1199_",
]
reason = "The two new flops are sinks that the clock tree did not have: irq_enable[4] and irq_status[4] hang on leaf nets of the register file's clock gate beside the other bits of their registers. The listed gates formed the release-1.0 cones of the four changed registers and drive nothing once the patched cones take their place, so the sweep removes them. Fill is taken out for the new cells and placed again, and the placement check does not count it."

# Targets of the ECO
# No start cell may move or change size. The patched netlist's cones hold 127 gates and the two new flops
# (129 cells); the post-route repair may add buffers on the new paths, for which 10% (13 cells) is allowed.
# The sweep may remove no more gates than the old cones held, 37.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 142

[[goal]]
figure = "cells_removed"
max = 37
