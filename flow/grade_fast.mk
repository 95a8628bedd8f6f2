# 1.2288 GHz speed grade settings

# Outline and pins of release 1.1
# The grade takes release 1.1's slot in the chip floorplan, so its die, core and signal pins are those of
# release 1.1, in place of the outline that utilization would give.
override CORE_UTILIZATION =
export DIE_AREA = 0 0 152.203 226.145
export CORE_AREA = 2.16 2.16 150.012 223.83
export PIN_TABLE = $(PROJECT_DIR)/flow/pins_release_1_1.txt

# Spare cells
# A production grade carries spare groups of gates and a scan flop for later metal-only ECOs, about 1% of the
# standard-cell area, placed after the first global placement and ahead of the chain stitch.
export SPARE_AREA_PCT = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
