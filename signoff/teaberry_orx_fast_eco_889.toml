# Revision 0x03 at release 1.1's period, for the bench, coverage and mutant runs
# The sign-off's simulator loses a register update in the core-reset run at 813.8 ps (tb/pending), so the
# mutants of revision 0x03 are run here, on the same RTL and bench with clk at 889 ps. Only the checks of the
# function are run on this configuration.
include = ["signoff/teaberry_orx.limits.toml", "signoff/teaberry_orx.power.toml"]
name = "teaberry_orx-fast-eco-889"
design = "$build/metal_eco/source_889/design.json"

# build folder; a run on another folder gives -D build=FOLDER
[vars]
build = "build"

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

# coverage
[[coverage.exclude]]
module = "orx_sequencer"
text = ["assign update_count_next = (update_count == 16'hFFFF) ? update_count : update_count + 16'd1;"]
reason = "an update runs a fixed schedule of about 25,750 cycles and the count restarts with each update, so no input at the ports brings it to 65,535; the formal property update_cycles proves the saturation on orx_sequencer"
