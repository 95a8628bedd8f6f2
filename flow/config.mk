# TEABERRY-ORX flow settings

# Design
export DESIGN_NAME = teaberry_orx
export DESIGN_NICKNAME = teaberry_orx
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SDC_FILE = $(PROJECT_DIR)/constraints/teaberry_orx.flow.sdc

# Libraries
# LVT comes first, so it gives the tie, tap and fill cells.
include $(PROJECT_DIR)/flow/libraries.mk
export ASAP7_USE_VT = $(LAYOUT_THRESHOLDS)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Corners
# The SRAMs have one typical view, which both corners read.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The core is sized at 54% utilization of the synthesized netlist, SRAMs included, before the scan flops are swapped in.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 2.16
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/upper_layers_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0

# Clock tree
# SLVT buffers with a bound on skew; the SRAM clock pins are taken off before the tree and hung on it after.
# Timing repair runs in the hook after the tree, once the port budgets follow the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export FLOW_CONSTRAINTS = $(SDC_FILE)
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -max_skew 40 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Global route
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Speed grade
# A grade's own settings follow and replace the ones above where it names them.
ifneq ($(FLOW_GRADE),)
include $(PROJECT_DIR)/flow/grade_$(FLOW_GRADE).mk
endif
