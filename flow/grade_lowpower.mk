# Release 1.5 settings: the low-power build in release 1.4's outline

# Outline, floorplan, pins, power grid, spares and placement of release 1.4
include $(PROJECT_DIR)/flow/grade_compact.mk

# Clock tree
# Each RAM's clock gate takes the place of release 1.4's SRAM buffer: the gates' clock pins are taken off before
# the tree is built and hung on it afterwards.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/lowpower/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lowpower/cts_finish.tcl

# Pins of release 1.4
# Release 1.5 takes release 1.4's slot in the chip floorplan, so every signal pin goes where release 1.4 has it,
# from a table of its final DEF, rather than where the pin placer would put it for this placement.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_TABLE = $(PROJECT_DIR)/flow/pins_release_1_4.txt
