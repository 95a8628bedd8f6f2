# Release 1.4 settings: the compact derivative at 889 ps

# Outline
# The synthesized netlist (6,861 um2 of cells and 10,629 um2 of macros) at 64% and 1.5:1 gives a core of
# 2,500 sites by 750 rows, 135.0 x 202.5 um, and with the 2.16 um margin a die of 28,814 um2.
override CORE_UTILIZATION =
export DIE_AREA = 0 0 139.32 206.82
export CORE_AREA = 2.16 2.16 137.16 204.66

# Floorplan, pins and power grid of this outline
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/compact/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/compact/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/compact/pdn.tcl

# Spare cells
# Spare groups of about 1% of the standard-cell area, placed after the first global placement and ahead of the
# chain stitch, as in release 1.2.
export SPARE_AREA_PCT = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/compact/spare_cells.tcl

# Placement
# After the scan swap the standard cells fill about 49% of the core that the macros, halos and gaps leave, so the
# target density rises from 0.55 to 0.62 to leave the routability-driven placer room to spread congested bins.
export PLACE_DENSITY = 0.62
