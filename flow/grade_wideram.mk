# Release 1.6 settings: the wide-memory derivative in release 1.4's outline, eight SRAMs

# Outline, spare share and placement density of release 1.4
include $(PROJECT_DIR)/flow/grade_compact.mk

# Constraints
# The layout reads the common constraints with the 256 x 256 macros' derate after them, which the build writes
# into its own folder.
export SDC_FILE = $(PROJECT_DIR)/build/wideram/constraints/teaberry_orx.flow.sdc

# Macros
# The two capture stacks and the two correlation RAMs become 256 x 256 macros.
SRAM_NAMES = fakeram_256x64 fakeram7_256x34 fakeram7_256x256

# Floorplan and power grid of the eight SRAMs
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/wideram/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/wideram/pdn.tcl

# Pins of release 1.4
# Release 1.6 takes release 1.5's slot in the chip floorplan, so every signal pin goes where release 1.4 has it.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_TABLE = $(PROJECT_DIR)/flow/pins_release_1_4.txt

# Placement
# The reference pins stand over cap_ref, so their input registers get regions at the top of the reference
# capture channel before the global placement that follows the pins. The spares are release 1.4's, and the
# chains keep each clock domain's flops together.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/wideram/reference_region.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/wideram/spare_cells.tcl

# Clock tree
# The eight RAM clock gates stay on the clock while the tree is built, so that it counts their load. Each then
# moves up to the net that drives its leaf buffer, whose driver is sized again for the gates that it takes
# (release 1.5 hung them all after the tree, where their load was not counted).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/wideram/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/wideram/cts_finish.tcl
