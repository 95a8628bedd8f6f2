# TEABERRY-ORX libraries

# SRAM macros
SRAM_NAMES = fakeram_256x64 fakeram7_256x34 fakeram_256x128

# Threshold voltages
# Synthesis maps to LVT alone. Layout also reads RVT, which holds the clock gate that the RTL names, and SLVT;
# repair may move cells to RVT where slack allows and to SLVT where timing needs it.
SYNTH_THRESHOLDS = LVT
LAYOUT_THRESHOLDS = LVT RVT SLVT

# Cells barred from synthesis and repair
# Flops map to DFFHQN, whose scan twin is SDFH. DFFHQx4 and the negative-edge, set-reset and latch cells have none.
# The clock gate that the RTL names stays; no other is added.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
