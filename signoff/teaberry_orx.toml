include = "signoff/teaberry_orx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/teaberry_orx.v"
def = "build/final/teaberry_orx.def"
gds = "build/final/teaberry_orx.gds"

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
