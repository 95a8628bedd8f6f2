# TEABERRY-ORX build

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
TOP = teaberry_orx
# Thread count of every tool
# The layout repeats exactly only at one thread count, and release 1.0's database was built at 8.
THREADS ?= 8
PYTHON ?= python3
DESIGN_JSON ?= design.json
FLOW_SDC = $(PROJECT)/constraints/teaberry_orx.flow.sdc

# RTL from the design's file list
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES = $(call design_field,files)
# The frozen RTL's files, which GRADE=fast does not replace
FROZEN_RTL_FILES := $(RTL_FILES)
RTL_INCLUDES = $(call design_field,inc)

# Speed grade
# GRADE=fast builds the 1.2288 GHz grade of release 1.2 in a folder of its own, from the patched RTL of release
# 1.1 with the grade's patches in grade/ on top. The constraints and the flow settings take its period from
# CORE_PERIOD and its settings from FLOW_GRADE. GRADE=release builds release 1.0, on which release 1.1 is an ECO.
GRADE ?= release
GRADE_DIR := $(BUILD)/fast
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_SOURCE_REL := $(patsubst $(PROJECT)/%,%,$(abspath $(GRADE_SOURCE)))
GRADE_PERIOD = 813.8
STAGE_ROOT_release = $(BUILD)
STAGE_ROOT_fast = $(GRADE_DIR)
STAGE_ROOT = $(STAGE_ROOT_$(GRADE))
STAGE_DESIGN_JSON_release = $(DESIGN_JSON)
STAGE_DESIGN_JSON_fast = $(GRADE_SOURCE)/design.json
STAGE_DESIGN_JSON = $(STAGE_DESIGN_JSON_$(GRADE))
# GRADE=compact builds release 1.4, the compact derivative of revision 0x03 at 889 ps, in a folder of its own,
# from the sources in COMPACT_SOURCE (flow/compact.mk) and with the settings of flow/grade_compact.mk.
COMPACT_DIR := $(BUILD)/compact
COMPACT_SOURCE := $(COMPACT_DIR)/source
COMPACT_SOURCE_REL := $(patsubst $(PROJECT)/%,%,$(abspath $(COMPACT_SOURCE)))
STAGE_ROOT_compact = $(COMPACT_DIR)
STAGE_DESIGN_JSON_compact = $(COMPACT_SOURCE)/design.json
# GRADE=lowpower builds release 1.5, the low-power build of revision 0x03 in release 1.4's outline, in a folder
# of its own, from the sources in LOWPOWER_SOURCE (flow/lowpower.mk) and with the settings of
# flow/grade_lowpower.mk on top of release 1.4's.
LOWPOWER_DIR := $(BUILD)/lowpower
LOWPOWER_SOURCE := $(LOWPOWER_DIR)/source
LOWPOWER_SOURCE_REL := $(patsubst $(PROJECT)/%,%,$(abspath $(LOWPOWER_SOURCE)))
STAGE_ROOT_lowpower = $(LOWPOWER_DIR)
STAGE_DESIGN_JSON_lowpower = $(LOWPOWER_SOURCE)/design.json
# GRADE=wideram builds release 1.6, the wide-memory derivative of revision 0x03 in release 1.4's outline, in a
# folder of its own, from the sources in WIDERAM_SOURCE (flow/wideram.mk) and with the settings of
# flow/grade_wideram.mk.
WIDERAM_DIR := $(BUILD)/wideram
WIDERAM_SOURCE := $(WIDERAM_DIR)/source
WIDERAM_SOURCE_REL := $(patsubst $(PROJECT)/%,%,$(abspath $(WIDERAM_SOURCE)))
STAGE_ROOT_wideram = $(WIDERAM_DIR)
STAGE_DESIGN_JSON_wideram = $(WIDERAM_SOURCE)/design.json
# GRADE=swapfix builds release 1.7, release 1.6 with the swap's coefficients mended, in a folder of its own, from
# the sources in SWAPFIX_SOURCE (flow/swapfix.mk) and with release 1.6's settings, flow/grade_wideram.mk.
SWAPFIX_DIR := $(BUILD)/swapfix
SWAPFIX_SOURCE := $(SWAPFIX_DIR)/source
SWAPFIX_SOURCE_REL := $(patsubst $(PROJECT)/%,%,$(abspath $(SWAPFIX_SOURCE)))
STAGE_ROOT_swapfix = $(SWAPFIX_DIR)
STAGE_DESIGN_JSON_swapfix = $(SWAPFIX_SOURCE)/design.json
# The builds with release 1.6's eight SRAMs, constraints and layout settings
WIDE_GRADES = wideram swapfix
ifeq ($(GRADE),fast)
RTL_FILES := $(addprefix $(GRADE_SOURCE_REL)/,$(call design_field,files))
export CORE_PERIOD = $(GRADE_PERIOD)
export FLOW_GRADE = fast
else ifeq ($(GRADE),compact)
RTL_FILES := $(addprefix $(COMPACT_SOURCE_REL)/,$(call design_field,files))
export FLOW_GRADE = compact
else ifeq ($(GRADE),lowpower)
RTL_FILES := $(addprefix $(LOWPOWER_SOURCE_REL)/,$(call design_field,files))
export FLOW_GRADE = lowpower
else ifeq ($(GRADE),wideram)
RTL_FILES := $(addprefix $(WIDERAM_SOURCE_REL)/,$(patsubst rtl/orx_sram_256x128.sv,rtl/orx_sram_256x256.sv,$(call design_field,files)))
export FLOW_GRADE = wideram
else ifeq ($(GRADE),swapfix)
RTL_FILES := $(addprefix $(SWAPFIX_SOURCE_REL)/,$(patsubst rtl/orx_sram_256x128.sv,rtl/orx_sram_256x256.sv,$(call design_field,files)))
export FLOW_GRADE = wideram
else ifneq ($(GRADE),release)
$(error GRADE is release, fast, compact, lowpower, wideram or swapfix, not $(GRADE))
endif

include tools/flow.mk
include flow/eco.mk

# Macros of the wide-memory derivative
# The 256 x 256 macro's model comes with the build's patch, so the netlist simulations read it from the copy.
ifneq ($(filter $(WIDE_GRADES),$(GRADE)),)
SRAM_NAMES = $(WIDERAM_SRAM_NAMES)
GRADE_SRAM_MODELS = $(STAGE_ROOT)/source/rtl/models/fakeram7_256x256.v
endif

# Layout constraints of the wide-memory derivative
# The 256 x 256 macros' derate follows the common layout constraints, in one file that every stage reads.
WIDERAM_FLOW_SDC = $(WIDERAM_DIR)/constraints/$(TOP).flow.sdc
$(WIDERAM_FLOW_SDC): constraints/$(TOP).flow.sdc constraints/$(TOP)_wideram.sdc
	mkdir -p $(@D) && cat $^ > $@
ifneq ($(filter $(WIDE_GRADES),$(GRADE)),)
FLOW_SDC = $(WIDERAM_FLOW_SDC)
endif

# Constraints of each mode for the hand-off views, with the 256 x 256 macros' derate after them in release 1.6
MODE_SDC_func = constraints/$(TOP).func.sdc
MODE_SDC_shift = constraints/$(TOP).shift.sdc
ifneq ($(filter $(WIDE_GRADES),$(GRADE)),)
MODE_SDC_func = $(WIDERAM_DIR)/constraints/$(TOP).func.sdc
MODE_SDC_shift = $(WIDERAM_DIR)/constraints/$(TOP).shift.sdc
endif
$(WIDERAM_DIR)/constraints/$(TOP).func.sdc $(WIDERAM_DIR)/constraints/$(TOP).shift.sdc: \
  $(WIDERAM_DIR)/constraints/$(TOP).%.sdc: constraints/$(TOP).%.sdc constraints/$(TOP)_wideram.sdc
	mkdir -p $(@D) && cat $^ > $@

# No clock-class cell on a data or scan path: the derivative and the low-power build bar the clock inverters from
# synthesis and repair, and their stages are redone when the list changes.
ifneq ($(filter compact lowpower $(WIDE_GRADES),$(GRADE)),)
FLOW_DONT_USE_CELLS += CKINVDC*
endif
empty :=
space := $(empty) $(empty)
DONT_USE_SETTING = DONT_USE=$(subst $(space),$(comma),$(strip $(FLOW_DONT_USE_CELLS)))

# Stage folders
SYNTH_DIR = $(STAGE_ROOT)/synth
FLOORPLAN_DIR = $(STAGE_ROOT)/floorplan
PLACE_DIR = $(STAGE_ROOT)/place
CTS_DIR = $(STAGE_ROOT)/cts
GRT_DIR = $(STAGE_ROOT)/grt
ROUTE_DIR = $(STAGE_ROOT)/route
FINAL_DIR = $(STAGE_ROOT)/final
ECO_DIR = $(STAGE_ROOT)/eco
ifneq ($(filter $(WIDE_GRADES),$(GRADE)),)
$(SYNTH_DIR).sha256: | $(WIDERAM_FLOW_SDC)
endif

# Layout that the own checks, the hand-off views and the picture read
# release is the layout of release 1.0 (the post-route ECO stage's), eco that of the functional ECO of release
# 1.1, fast that of the speed grade and metal that of the metal-only ECO of release 1.3, which GRADE=fast builds.
# Each has its own folders of reports, simulations and views.
LAYOUT ?= $(if $(filter fast compact lowpower $(WIDE_GRADES),$(GRADE)),$(GRADE),release)
LAYOUT_DIR_release = $(ECO_DIR)
LAYOUT_DIR_eco = $(FECO_REPAIR_DIR)
LAYOUT_DIR_fast = $(ECO_DIR)
LAYOUT_DIR_metal = $(METAL_LAYOUT_DIR)
LAYOUT_DIR_compact = $(ECO_DIR)
LAYOUT_DIR_lowpower = $(ECO_DIR)
LAYOUT_DIR_wideram = $(ECO_DIR)
LAYOUT_DIR_swapfix = $(ECO_DIR)
LAYOUT_DIR = $(LAYOUT_DIR_$(LAYOUT))
layout_suffix_release =
layout_suffix_eco = _eco
layout_suffix_fast = _fast
layout_suffix_metal = _metal
layout_suffix_compact = _compact
layout_suffix_lowpower = _lowpower
layout_suffix_wideram = _wideram
layout_suffix_swapfix = _swapfix
LAYOUT_SUFFIX = $(layout_suffix_$(LAYOUT))
REPORT_DIR = $(BUILD)/reports$(LAYOUT_SUFFIX)
GRID_DIR = $(STAGE_ROOT)/grid
PICTURE_DIR = $(STAGE_ROOT)/picture
CHECK_DIR = $(STAGE_ROOT)/check_floorplan
EQUIVALENCE_DIR = $(realpath $(BUILD))$(patsubst $(BUILD)%,%,$(STAGE_ROOT))/equivalence
FLOW_CHECK_DIR = $(STAGE_ROOT)/flow_checks
EARLY_DIR = $(STAGE_ROOT)/signoff_early

# Sign-off configuration of each grade
SIGNOFF_CONFIG_release = signoff/$(TOP).toml
SIGNOFF_CONFIG_fast = signoff/$(TOP)_fast.toml
SIGNOFF_CONFIG_compact = signoff/$(TOP)_compact.toml
SIGNOFF_CONFIG_lowpower = signoff/$(TOP)_lowpower.toml
SIGNOFF_CONFIG_wideram = signoff/$(TOP)_wideram.toml
SIGNOFF_CONFIG_swapfix = signoff/$(TOP)_wideram_swapfix.toml

# Inputs of each stage
# A stage is redone when the content of its inputs changes; its stamp holds their hashes.
STAMP = scripts/stamp.sh
FLOW_SETTINGS_release = flow/config.mk
FLOW_SETTINGS_fast = flow/config.mk flow/grade_fast.mk flow/pins_release_1_1.txt flow/spare_cells.tcl CORE_PERIOD=$(GRADE_PERIOD)
FLOW_SETTINGS_compact = flow/config.mk flow/grade_compact.mk $(COMPACT_FLOW_SCRIPTS) $(DONT_USE_SETTING)
FLOW_SETTINGS_lowpower = flow/config.mk flow/grade_compact.mk flow/grade_lowpower.mk $(COMPACT_FLOW_SCRIPTS) $(LOWPOWER_FLOW_SCRIPTS) \
  flow/pins_release_1_4.txt $(DONT_USE_SETTING)
FLOW_SETTINGS_swapfix = $(FLOW_SETTINGS_wideram)
FLOW_SETTINGS_wideram = flow/config.mk flow/grade_compact.mk flow/grade_wideram.mk $(COMPACT_FLOW_SCRIPTS) $(WIDERAM_FLOW_SCRIPTS) \
  flow/pins_release_1_4.txt $(DONT_USE_SETTING)
FLOW_SETTINGS = $(FLOW_SETTINGS_$(GRADE))
SYNTH_INPUTS = $(STAGE_DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/flow.mk flow/libraries.mk $(FLOW_SDC) THREADS=$(THREADS) \
  $(SYNTH_SETTINGS_$(GRADE))
SYNTH_SETTINGS_compact = $(DONT_USE_SETTING)
SYNTH_SETTINGS_lowpower = $(DONT_USE_SETTING)
SYNTH_SETTINGS_wideram = $(DONT_USE_SETTING) SRAM_NAMES=$(subst $(space),$(comma),$(SRAM_NAMES))
SYNTH_SETTINGS_swapfix = $(SYNTH_SETTINGS_wideram)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(FLOW_SDC) $(FLOW_SETTINGS) flow/libraries.mk flow/macros.tcl flow/scan_swap.tcl \
  flow/pdn.tcl flow/write_def.tcl tools/flow.mk THREADS=$(THREADS)
PLACE_INPUTS = $(FLOORPLAN_DIR)/results/2_floorplan.odb $(FLOORPLAN_DIR)/results/2_floorplan.sdc $(FLOW_SDC) $(FLOW_SETTINGS) flow/pins.tcl \
  flow/scan_stitch.tcl flow/report_place.tcl flow/write_def.tcl tools/flow.mk THREADS=$(THREADS)
CTS_INPUTS = $(PLACE_DIR)/results/3_place.odb $(PLACE_DIR)/results/3_place.sdc $(FLOW_SDC) $(FLOW_SETTINGS) flow/cts_prepare.tcl \
  flow/cts_finish.tcl flow/write_def.tcl tools/flow.mk THREADS=$(THREADS)
GRT_INPUTS = $(CTS_DIR)/results/4_cts.odb $(CTS_DIR)/results/4_cts.sdc $(FLOW_SETTINGS) flow/route_layers.tcl tools/flow.mk THREADS=$(THREADS)
ROUTE_INPUTS = $(GRT_DIR)/results/5_1_grt.odb $(GRT_DIR)/results/5_1_grt.sdc $(FLOW_SETTINGS) tools/flow.mk THREADS=$(THREADS)
FINAL_INPUTS = $(ROUTE_DIR)/results/5_route.odb $(ROUTE_DIR)/results/5_route.sdc $(FLOW_SDC) $(FLOW_SETTINGS) flow/upper_layers_rc.tcl \
  flow/final_report.tcl flow/extract.tcl flow/via_resistance.tcl tools/flow.mk THREADS=$(THREADS)
ECO_INPUTS = $(FINAL_DIR)/results/6_final.odb $(FINAL_DIR)/$(TOP).spef $(FLOW_SDC) constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc \
  $(FLOW_SETTINGS) flow/eco.mk flow/eco.tcl flow/eco_timing.tcl flow/route_layers.tcl flow/final_report.tcl flow/extract.tcl \
  flow/via_resistance.tcl scripts/eco_summary.py tools/flow.mk THREADS=$(THREADS)

.PHONY: all synth floorplan place cts grt route final eco signoff power-sources clock-report clock-report-fails physical-report physical-report-fails grid picture flow-checks flow-checks-fails early equivalence check-floorplan check-floorplan-fails clean FORCE
all: place

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR).sha256: FORCE | $(STAGE_DESIGN_JSON)
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@$(STAMP) $@ $(SYNTH_INPUTS)
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR).sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(call run_synthesis,$(SYNTH_DIR))
	$(PYTHON) scripts/unit_cells.py $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/unit_cells.txt

# Floorplan, scan swap and power grid
floorplan: $(FLOORPLAN_DIR)/results/2_floorplan.odb
$(FLOORPLAN_DIR).sha256: FORCE | $(SYNTH_DIR)/$(TOP).v
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)
$(FLOORPLAN_DIR)/results/2_floorplan.odb: $(FLOORPLAN_DIR).sha256
	$(call run_floorplan,$(FLOORPLAN_DIR),$(SYNTH_DIR)/$(TOP).v)

# Placement, scan stitch and pins
place: $(PLACE_DIR)/$(TOP).def
$(PLACE_DIR).sha256: FORCE | $(FLOORPLAN_DIR)/results/2_floorplan.odb
	@$(STAMP) $@ $(PLACE_INPUTS)
$(PLACE_DIR)/$(TOP).def: $(PLACE_DIR).sha256
	$(call run_place,$(PLACE_DIR),$(FLOORPLAN_DIR))

# Clock tree, hold and setup repair
cts: $(CTS_DIR)/$(TOP).def
$(CTS_DIR).sha256: FORCE | $(PLACE_DIR)/$(TOP).def
	@$(STAMP) $@ $(CTS_INPUTS)
$(CTS_DIR)/$(TOP).def: $(CTS_DIR).sha256
	$(call run_cts,$(CTS_DIR),$(PLACE_DIR))

# Global route, judged for overflow before detailed routing
grt: $(GRT_DIR)/results/5_1_grt.odb
$(GRT_DIR).sha256: FORCE | $(CTS_DIR)/$(TOP).def
	@$(STAMP) $@ $(GRT_INPUTS)
$(GRT_DIR)/results/5_1_grt.odb: $(GRT_DIR).sha256
	$(call run_grt,$(GRT_DIR),$(CTS_DIR))

# Detailed route and fill cells
route: $(ROUTE_DIR)/results/5_route.odb
$(ROUTE_DIR).sha256: FORCE | $(GRT_DIR)/results/5_1_grt.odb
	@$(STAMP) $@ $(ROUTE_INPUTS)
$(ROUTE_DIR)/results/5_route.odb: $(ROUTE_DIR).sha256
	$(call run_route,$(ROUTE_DIR),$(GRT_DIR))

# Final DEF, GDS and timing at both corners
final: $(FINAL_DIR)/$(TOP).gds
$(FINAL_DIR).sha256: FORCE | $(ROUTE_DIR)/results/5_route.odb
	@$(STAMP) $@ $(FINAL_INPUTS)
$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR).sha256
	$(call run_final,$(FINAL_DIR),$(ROUTE_DIR))

# Post-route ECO: setup and hold repair on the routed layout with extracted wires, both modes
# Every later step, sign-off included, reads the layout that this stage leaves.
eco: $(ECO_DIR)/$(TOP).gds
$(ECO_DIR).sha256: FORCE | $(FINAL_DIR)/$(TOP).gds
	@$(STAMP) $@ $(ECO_INPUTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
$(ECO_DIR)/$(TOP).gds: $(ECO_DIR).sha256
	$(call run_eco,$(ECO_DIR),$(FINAL_DIR))

# Release 1.0 database
# The functional ECO starts from the routed database of release 1.0, which the frozen RTL and scripts rebuild.
# The checksum of its final DEF is recorded beside the release, and a mismatch stops the ECO.
RELEASE_1_0_SHA256 = runs/release_1_0.sha256
.PHONY: release-1-0-check functional-eco-source functional-eco-synth functional-eco
release-1-0-check: $(ECO_DIR)/$(TOP).gds
	cd $(ECO_DIR) && sha256sum $(TOP).def | tee $(ECO_DIR)/$(TOP).def.sha256
	@if cmp -s $(ECO_DIR)/$(TOP).def.sha256 $(RELEASE_1_0_SHA256); then \
	  echo "release-1-0-check: the rebuilt database equals release 1.0"; \
	else echo "release-1-0-check: the rebuilt database differs from release 1.0 ($(RELEASE_1_0_SHA256))"; exit 1; fi

# Patched sources of the functional ECO
# A copy of the frozen RTL, testbench and formal files, with every patch in eco/ applied in order, and a design
# description that names the copy. The bench's vectors stay in tests/.
FECO_DIR := $(BUILD)/functional_eco
FECO_SOURCE := $(FECO_DIR)/source
FECO_SOURCE_REL := $(patsubst $(PROJECT)/%,%,$(abspath $(FECO_SOURCE)))
FECO_PATCHES = $(sort $(wildcard eco/*.patch))
FECO_DESIGN_JSON = $(FECO_SOURCE)/design.json
FECO_RTL_FILES := $(addprefix $(FECO_SOURCE_REL)/,$(FROZEN_RTL_FILES))
FECO_SOURCE_INPUTS = $(FECO_PATCHES) $(DESIGN_JSON) $(FROZEN_RTL_FILES) $(wildcard rtl/models/*.v tb/*.sv tb/pending formal/*) \
  scripts/eco_design.py
functional-eco-source: $(FECO_DESIGN_JSON)
$(FECO_SOURCE).sha256: FORCE
	@$(STAMP) $@ $(FECO_SOURCE_INPUTS)
$(FECO_DESIGN_JSON) $(FECO_RTL_FILES) &: $(FECO_SOURCE).sha256
	rm -rf $(FECO_SOURCE) && mkdir -p $(FECO_SOURCE)
	cp -r rtl tb formal $(FECO_SOURCE)/
	for patch in $(FECO_PATCHES); do echo "functional-eco-source: applying $$patch"; patch -d $(FECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(FECO_SOURCE_REL) $(FECO_DESIGN_JSON)

# Sources of the speed grade
# A copy of the frozen RTL, testbench and formal files with the patches of release 1.1 and then the grade's own
# applied in order, and a design description that names the copy and gives clk the grade's period.
GRADE_PATCHES = $(FECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_SOURCE_INPUTS = $(GRADE_PATCHES) $(DESIGN_JSON) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/pending formal/*) scripts/eco_design.py \
  GRADE_PERIOD=$(GRADE_PERIOD)
.PHONY: grade-source
grade-source: $(GRADE_SOURCE)/design.json
$(GRADE_SOURCE).sha256: FORCE
	@$(STAMP) $@ $(GRADE_SOURCE_INPUTS)
$(GRADE_SOURCE)/design.json: $(GRADE_SOURCE).sha256
	rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb formal $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do echo "grade-source: applying $$patch"; patch -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(GRADE_SOURCE_REL) $@ --clock clk=$(GRADE_PERIOD)
GRADE_RTL_FILES := $(addprefix $(GRADE_SOURCE_REL)/,$(call design_field,files))
$(GRADE_RTL_FILES): $(GRADE_SOURCE)/design.json

# Release 1.3
include flow/metal_eco.mk

# Release 1.4
include flow/compact.mk

# Release 1.5
include flow/lowpower.mk
include flow/wideram.mk
include flow/swapfix.mk
include flow/ram_clock_netlist.mk
include flow/skew_pair.mk
include flow/wideram_formal.mk

# Timing correlation with the sign-off
include flow/correlation.mk

# Synthesis of the patched RTL with the frozen synthesis script
FECO_SYNTH_DIR = $(FECO_DIR)/synth
FECO_SYNTH_INPUTS = $(FECO_DESIGN_JSON) $(FECO_RTL_FILES) tools/synth.tcl tools/flow.mk flow/libraries.mk $(FLOW_SDC) THREADS=$(THREADS)
functional-eco-synth: $(FECO_SYNTH_DIR)/$(TOP).v
$(FECO_SYNTH_DIR).sha256: FORCE | $(FECO_DESIGN_JSON)
	@$(STAMP) $@ $(FECO_SYNTH_INPUTS)
$(FECO_SYNTH_DIR)/$(TOP).v: private RTL_FILES = $(FECO_RTL_FILES)
$(FECO_SYNTH_DIR)/$(TOP).v: $(FECO_SYNTH_DIR).sha256
	$(call run_synthesis,$(FECO_SYNTH_DIR))

# Cones of the new and changed registers
# The register inputs whose function differs are found by comparing the patched netlist with the frozen one,
# and the script adds every register whose cone reads a new one.
FECO_CONES_DIR = $(FECO_DIR)/cones
FECO_CONES_INPUTS = $(SYNTH_DIR)/$(TOP).v $(FECO_SYNTH_DIR)/$(TOP).v scripts/eco_cones.py tools/differing_points.py tools/flow.mk \
  THREADS=$(THREADS)
.PHONY: functional-eco-cones
functional-eco-cones: $(FECO_CONES_DIR)/cones.tcl
$(FECO_CONES_DIR).sha256: FORCE | $(SYNTH_DIR)/$(TOP).v $(FECO_SYNTH_DIR)/$(TOP).v
	@$(STAMP) $@ $(FECO_CONES_INPUTS)
$(FECO_CONES_DIR)/cones.tcl: $(FECO_CONES_DIR).sha256
	rm -rf $(FECO_CONES_DIR) && mkdir -p $(FECO_CONES_DIR)
	$(call compare_netlists,$(FECO_DIR)/compare,$(FECO_SYNTH_DIR)/$(TOP).v,$(SYNTH_DIR)/$(TOP).v,$(FECO_CONES_DIR)/differ.txt)
	$(PYTHON) scripts/eco_cones.py --lef $(CELL_LEFS) $(SRAM_LEFS) --frozen $(SYNTH_DIR)/$(TOP).v \
	  --patched $(FECO_SYNTH_DIR)/$(TOP).v --differ $(FECO_CONES_DIR)/differ.txt --cones $@ --report $(FECO_CONES_DIR)/cones.txt

# The cones in the routed database of release 1.0
# Only if the rebuilt database equals the release's. New cells go into free sites with every start cell locked,
# the new flops join the clock and scan of the flops beside them, dead gates are swept and the touched nets are
# rerouted incrementally.
FECO_PATCH_DIR = $(FECO_DIR)/patch
FECO_PATCH_INPUTS = $(ECO_DIR)/results/6_final.odb $(ECO_DIR)/$(TOP).spef $(ECO_DIR)/$(TOP).def.sha256 $(FECO_CONES_DIR)/cones.tcl $(FLOW_SDC) \
  flow/functional_eco.tcl flow/route_layers.tcl $(FLOW_SETTINGS) flow/upper_layers_rc.tcl flow/final_report.tcl \
  flow/extract.tcl flow/via_resistance.tcl tools/flow.mk THREADS=$(THREADS)
$(FECO_PATCH_DIR).sha256: FORCE | $(FECO_CONES_DIR)/cones.tcl release-1-0-check
	@$(STAMP) $@ $(FECO_PATCH_INPUTS)
$(FECO_PATCH_DIR)/$(TOP).gds: $(FECO_PATCH_DIR).sha256
	$(call run_functional_eco,$(FECO_PATCH_DIR),$(ECO_DIR),$(FECO_CONES_DIR)/cones.tcl)

# The post-route repair stage on the patched layout, with the start cells locked
FECO_REPAIR_DIR = $(FECO_DIR)/repair
FECO_REPORT_DIR = $(FECO_DIR)/reports
FECO_REPAIR_INPUTS = $(FECO_PATCH_DIR)/results/6_final.odb $(FECO_PATCH_DIR)/$(TOP).spef $(ECO_INPUTS)
$(FECO_REPAIR_DIR).sha256: FORCE | $(FECO_PATCH_DIR)/$(TOP).gds
	@$(STAMP) $@ $(FECO_REPAIR_INPUTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LOCK_CELLS=1
$(FECO_REPAIR_DIR)/$(TOP).gds: private ECO_LOCK_CELLS = 1
$(FECO_REPAIR_DIR)/$(TOP).gds: $(FECO_REPAIR_DIR).sha256
	$(call run_eco,$(FECO_REPAIR_DIR),$(FECO_PATCH_DIR))
	rm -rf $(FECO_REPORT_DIR) && mkdir -p $(FECO_REPORT_DIR)
	$(foreach mode,func shift,$(call eco_timing,$(FECO_REPORT_DIR),$(ECO_DIR)/results/6_final.odb,$(ECO_DIR)/$(TOP).spef,$(mode),before);)
	$(foreach mode,func shift,$(call eco_timing,$(FECO_REPORT_DIR),$(FECO_REPAIR_DIR)/results/6_final.odb,$(FECO_REPAIR_DIR)/$(TOP).spef,$(mode),after);)
	$(PYTHON) scripts/eco_summary.py $(FECO_REPORT_DIR) $(FECO_PATCH_DIR)/reports/functional_eco.txt $(FECO_REPAIR_DIR)/reports/eco_changes.txt

functional-eco: $(FECO_REPAIR_DIR)/$(TOP).gds

# Clock tree at SS and FF: insertion, skew and the arrival at each SRAM
# Releases 1.5 and 1.6 clock every SRAM through a gate, and their reports fail on a macro without one.
clock_report_gates_lowpower = STAGE_SRAM_GATES=1
clock_report_gates_wideram = STAGE_SRAM_GATES=1
clock_report_gates_swapfix = STAGE_SRAM_GATES=1
clock-report: $(LAYOUT_DIR)/$(TOP).gds
	mkdir -p $(REPORT_DIR)
	$(clock_report_gates_$(LAYOUT)) $(call clock_report,$(REPORT_DIR),$(LAYOUT_DIR)/results/6_final.odb,slow,$(SLOW_LIBS),$(LAYOUT_DIR)/$(TOP).spef)
	$(clock_report_gates_$(LAYOUT)) $(call clock_report,$(REPORT_DIR),$(LAYOUT_DIR)/results/6_final.odb,fast,$(FAST_LIBS),$(LAYOUT_DIR)/$(TOP).spef)

# The report must fail on a layout with one SRAM clocked from the clock port
clock-report-fails: $(LAYOUT_DIR)/$(TOP).gds
	mkdir -p $(REPORT_DIR)/bad_clock
	$(call make_bad_layout,$(PROJECT)/tests/clock/make_bad.tcl,$(LAYOUT_DIR)/results/6_final.odb,$(REPORT_DIR)/bad_clock/bad.odb)
	if $(clock_report_gates_$(LAYOUT)) $(call clock_report,$(REPORT_DIR)/bad_clock,$(REPORT_DIR)/bad_clock/bad.odb,slow,$(SLOW_LIBS)); then \
	  echo "clock-report-fails: the report passed a bad layout"; exit 1; \
	else echo "clock-report-fails: the report failed on the bad layout, as it must"; fi
	$(if $(clock_report_gates_$(LAYOUT)),grep -q 'FAIL u_spec_ref1.u_macro/clk is not driven by a clock gate' $(REPORT_DIR)/bad_clock/clock_slow.txt)

# Hold-buffer area, SLVT share, utilization and pin sides
# The derivative's report also gives the starting utilization, from the synthesized netlist's cells and macros,
# and fails on any clock-class cell.
physical_start_lowpower = $(physical_start_compact)
physical_start_wideram = $(physical_start_compact)
physical_start_swapfix = $(physical_start_compact)
physical_start_compact = STAGE_START_AREA="$$($(PYTHON) scripts/netlist_area.py $(SYNTH_DIR)/$(TOP).v --lef $(CELL_LEFS) $(SRAM_LEFS))" \
  STAGE_NO_CLOCK_CELLS=1
physical-report: $(LAYOUT_DIR)/$(TOP).gds
	mkdir -p $(REPORT_DIR)
	$(physical_start_$(LAYOUT)) $(call physical_report,$(REPORT_DIR),$(LAYOUT_DIR)/results/6_final.odb)

# The report must fail on a layout turned to SLVT with an output pin on the wrong edge
physical-report-fails: $(LAYOUT_DIR)/$(TOP).gds
	mkdir -p $(REPORT_DIR)/bad_physical
	$(call make_bad_layout,$(PROJECT)/tests/physical/make_bad.tcl,$(LAYOUT_DIR)/results/6_final.odb,$(REPORT_DIR)/bad_physical/bad.odb)
	if $(physical_start_$(LAYOUT)) $(call physical_report,$(REPORT_DIR)/bad_physical,$(REPORT_DIR)/bad_physical/bad.odb); then \
	  echo "physical-report-fails: the report passed a bad layout"; exit 1; \
	else echo "physical-report-fails: the report failed on the bad layout, as it must"; fi
	$(if $(physical_start_$(LAYOUT)),grep -q 'FAIL 1 clock-class cells lie off the clock tree' $(REPORT_DIR)/bad_physical/physical_report.log)

# Bump feed points for sign-off's drop analysis, from the floorplan's grid
power-sources: $(FLOORPLAN_DIR)/results/2_floorplan.odb
	$(call bump_sources,$<,$(PROJECT)/signoff/$(TOP).power.toml)

# Sign-off
# The eight layouts are rebuilt where their inputs changed: release 1.0 from the frozen RTL and scripts, the
# functional ECO of release 1.1 on it, the speed grade of release 1.2 in its own folder, the metal-only ECO of
# release 1.3 on the grade, and the compact derivative of release 1.4, the low-power build of release 1.5, the
# wide-memory derivative of release 1.6 and its mended swap of release 1.7 in folders of their own. Each is signed
# off with its own configuration, and the project's own checks run on each (the scan shift and the four-state check simulate its final netlist). Every check runs, and the target
# fails where any fails or a verdict is not SIGNOFF PASS, but for releases 1.2 and 1.3, whose verdict may be
# SIGNOFF OPEN on rows that tb/pending lists as faults of the sign-off command ('tool:'), with their stand-ins run
# here. RECORD=1 records the figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)
FECO_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)-eco
GRADE_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)-fast
METAL_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)-fast-eco
COMPACT_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)-compact
LOWPOWER_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)-lowpower
WIDERAM_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)-wideram
SWAPFIX_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)-swapfix
OWN_CHECKS = clock-report physical-report scan-shift four-state
# Checks that stand in for sign-off items listed with 'tool:' in tb/pending
GRADE_STAND_INS = netlist-bench grade-source-check
# Checks of release 1.3 beyond the own checks: the mask list, and the stand-ins of its 'tool:' rows
METAL_CHECKS = mask-list metal-chain-order
METAL_STAND_INS = netlist-bench metal-mutants
# Checks of release 1.4 beyond the own checks: its floorplan check on the final layout
COMPACT_CHECKS = check-floorplan-final
# Checks of release 1.5 beyond the own checks: its floorplan check on the final layout, and the clock edges of
# each RAM against its accesses in the workload run on the RTL and on the final netlist
LOWPOWER_CHECKS = check-floorplan-final ram-clock-check ram-clock-netlist
# Checks of releases 1.6 and 1.7 beyond the own checks: the same three on each layout, RTL and final netlist
WIDERAM_CHECKS = check-floorplan-final ram-clock-check ram-clock-netlist
RECORD ?= 0
signoff_record_1 = --record
signoff: $(ECO_DIR)/$(TOP).gds $(FECO_REPAIR_DIR)/$(TOP).gds
	mkdir -p $(BUILD)/reports $(BUILD)/reports_eco
	failed=""; \
	$(call bump_sources,$(FLOORPLAN_DIR)/results/2_floorplan.odb,$(BUILD)/reports/$(TOP).power.toml) >/dev/null; \
	cmp -s $(BUILD)/reports/$(TOP).power.toml signoff/$(TOP).power.toml || failed="$$failed power-sources"; \
	$(MAKE) --no-print-directory release-1-0-check || failed="$$failed release-1-0-check"; \
	echo "signoff: release 1.0"; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(signoff_record_$(RECORD)) --out $(SIGNOFF_DIR) 2>&1 \
	  | tee $(BUILD)/reports/signoff.log || true; \
	tail -1 $(BUILD)/reports/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check SIM_STAGE=final LAYOUT=release || failed="$$failed $$check"; done; \
	echo "signoff: release 1.1, the functional ECO"; \
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(signoff_record_$(RECORD)) --out $(FECO_SIGNOFF_DIR) 2>&1 \
	  | tee $(BUILD)/reports_eco/signoff.log || true; \
	tail -1 $(BUILD)/reports_eco/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-eco"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check SIM_STAGE=final LAYOUT=eco || failed="$$failed $$check-eco"; done; \
	echo "signoff: release 1.2, the speed grade"; \
	$(MAKE) --no-print-directory pin-table-check || failed="$$failed pin-table-check"; \
	$(MAKE) --no-print-directory GRADE=fast eco || failed="$$failed build-fast"; \
	mkdir -p $(BUILD)/reports_fast; \
	signoff run signoff/$(TOP)_fast.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(signoff_record_$(RECORD)) --out $(GRADE_SIGNOFF_DIR) 2>&1 \
	  | tee $(BUILD)/reports_fast/signoff.log || true; \
	$(PYTHON) scripts/verdict.py $(GRADE_SIGNOFF_DIR)/report.json || failed="$$failed signoff-fast"; \
	for check in $(OWN_CHECKS) $(GRADE_STAND_INS); do $(MAKE) --no-print-directory $$check SIM_STAGE=final GRADE=fast || failed="$$failed $$check-fast"; done; \
	echo "signoff: release 1.3, the metal-only ECO"; \
	$(MAKE) --no-print-directory GRADE=fast metal-eco metal-eco-synth || failed="$$failed build-metal"; \
	mkdir -p $(BUILD)/reports_metal; \
	signoff run signoff/$(TOP)_fast_eco.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(signoff_record_$(RECORD)) --out $(METAL_SIGNOFF_DIR) 2>&1 \
	  | tee $(BUILD)/reports_metal/signoff.log || true; \
	$(PYTHON) scripts/verdict.py $(METAL_SIGNOFF_DIR)/report.json || failed="$$failed signoff-metal"; \
	for check in $(OWN_CHECKS) $(METAL_CHECKS) $(METAL_STAND_INS); do \
	  $(MAKE) --no-print-directory $$check SIM_STAGE=final GRADE=fast LAYOUT=metal || failed="$$failed $$check-metal"; done; \
	echo "signoff: release 1.4, the compact derivative"; \
	$(MAKE) --no-print-directory GRADE=compact eco compact-source-check || failed="$$failed build-compact"; \
	mkdir -p $(BUILD)/reports_compact; \
	$(MAKE) --no-print-directory GRADE=compact compact-power-check || failed="$$failed power-sources-compact"; \
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(signoff_record_$(RECORD)) --out $(COMPACT_SIGNOFF_DIR) 2>&1 \
	  | tee $(BUILD)/reports_compact/signoff.log || true; \
	tail -1 $(BUILD)/reports_compact/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-compact"; \
	for check in $(OWN_CHECKS) $(COMPACT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SIM_STAGE=final GRADE=compact || failed="$$failed $$check-compact"; done; \
	echo "signoff: release 1.5, the low-power build"; \
	$(MAKE) --no-print-directory GRADE=lowpower eco lowpower-source-check || failed="$$failed build-lowpower"; \
	mkdir -p $(BUILD)/reports_lowpower; \
	$(MAKE) --no-print-directory GRADE=lowpower lowpower-power-check || failed="$$failed power-sources-lowpower"; \
	signoff run signoff/$(TOP)_lowpower.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(signoff_record_$(RECORD)) --out $(LOWPOWER_SIGNOFF_DIR) 2>&1 \
	  | tee $(BUILD)/reports_lowpower/signoff.log || true; \
	tail -1 $(BUILD)/reports_lowpower/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-lowpower"; \
	for check in $(OWN_CHECKS) $(LOWPOWER_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SIM_STAGE=final GRADE=lowpower || failed="$$failed $$check-lowpower"; done; \
	echo "signoff: release 1.6, the wide-memory derivative"; \
	$(MAKE) --no-print-directory GRADE=wideram eco wideram-source-check || failed="$$failed build-wideram"; \
	mkdir -p $(BUILD)/reports_wideram; \
	$(MAKE) --no-print-directory GRADE=wideram wideram-power-check || failed="$$failed power-sources-wideram"; \
	signoff run signoff/$(TOP)_wideram.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(signoff_record_$(RECORD)) --out $(WIDERAM_SIGNOFF_DIR) 2>&1 \
	  | tee $(BUILD)/reports_wideram/signoff.log || true; \
	tail -1 $(BUILD)/reports_wideram/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-wideram"; \
	for check in $(OWN_CHECKS) $(WIDERAM_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SIM_STAGE=final GRADE=wideram || failed="$$failed $$check-wideram"; done; \
	echo "signoff: release 1.7, the mended swap"; \
	$(MAKE) --no-print-directory GRADE=swapfix eco swapfix-source-check || failed="$$failed build-swapfix"; \
	mkdir -p $(BUILD)/reports_swapfix; \
	$(MAKE) --no-print-directory GRADE=swapfix wideram-power-check || failed="$$failed power-sources-swapfix"; \
	signoff run signoff/$(TOP)_wideram_swapfix.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(signoff_record_$(RECORD)) --out $(SWAPFIX_SIGNOFF_DIR) 2>&1 \
	  | tee $(BUILD)/reports_swapfix/signoff.log || true; \
	tail -1 $(BUILD)/reports_swapfix/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-swapfix"; \
	for check in $(OWN_CHECKS) $(WIDERAM_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SIM_STAGE=final GRADE=swapfix || failed="$$failed $$check-swapfix"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every verdict and every own check passed (see above for releases 1.2 and 1.3)"

# Pins of release 1.1
# The grade places its pins from a table taken from release 1.1's final DEF. The committed table must equal one
# written afresh from the rebuilt layout.
PIN_TABLE = flow/pins_release_1_1.txt
PIN_TABLE_TITLE = Signal pins of release 1.1, from the final DEF of its functional ECO
.PHONY: pin-table-check pin-table-check-fails path-classes
pin-table-check: $(FECO_REPAIR_DIR)/$(TOP).gds
	mkdir -p $(BUILD)/pin_table
	$(PYTHON) scripts/pin_table.py $(FECO_REPAIR_DIR)/$(TOP).def $(BUILD)/pin_table/pins.txt --title "$(PIN_TABLE_TITLE)"
	@if cmp -s $(BUILD)/pin_table/pins.txt $(PIN_TABLE); then echo "pin-table-check: $(PIN_TABLE) equals release 1.1's pins"; \
	else diff $(BUILD)/pin_table/pins.txt $(PIN_TABLE) | head; echo "pin-table-check: $(PIN_TABLE) differs from release 1.1's pins"; exit 1; fi

# The check must fail on a copy of release 1.1's DEF with one pin moved by one track
pin-table-check-fails: $(FECO_REPAIR_DIR)/$(TOP).gds
	mkdir -p $(BUILD)/pin_table/bad
	sed '/^    - obs_i\[3\] /,/PLACED/ s/+ PLACED ( 42 \([0-9]*\) )/+ PLACED ( 42 1\1 )/' $(FECO_REPAIR_DIR)/$(TOP).def > $(BUILD)/pin_table/bad/$(TOP).def
	$(PYTHON) scripts/pin_table.py $(BUILD)/pin_table/bad/$(TOP).def $(BUILD)/pin_table/bad/pins.txt --title "$(PIN_TABLE_TITLE)"
	if cmp -s $(BUILD)/pin_table/bad/pins.txt $(PIN_TABLE); then echo "pin-table-check-fails: a moved pin passed"; exit 1; fi
	echo "pin-table-check-fails: the table differs on a moved pin, as it must"

# Setup paths by class at the layout's period, or at the period that CORE_PERIOD gives
path-classes: $(LAYOUT_DIR)/$(TOP).gds
	mkdir -p $(REPORT_DIR)
	STAGE_REPORTS=$(REPORT_DIR) STAGE_TAG=classes_$${CORE_PERIOD:-889} STAGE_DB=$(LAYOUT_DIR)/results/6_final.odb \
	  STAGE_SPEF=$(LAYOUT_DIR)/$(TOP).spef STAGE_SDC=constraints/$(TOP).func.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/path_classes.tcl,$(REPORT_DIR)/path_classes_$${CORE_PERIOD:-889}.log)

# Static IR drop of the floorplan's grid
grid: $(GRID_DIR)/ir_drop.txt
$(GRID_DIR).sha256: FORCE | $(FLOORPLAN_DIR)/results/2_floorplan.odb
	@$(STAMP) $@ $(FLOORPLAN_DIR)/results/2_floorplan.odb flow/grid_analysis.tcl flow/upper_layers_rc.tcl tools/flow.mk THREADS=$(THREADS)
$(GRID_DIR)/ir_drop.txt: $(GRID_DIR).sha256
	$(call run_grid_analysis,$(GRID_DIR),$(FLOORPLAN_DIR))

# Layout picture and density map
picture: $(PICTURE_DIR)/placement.png
$(PICTURE_DIR).sha256: FORCE | $(PLACE_DIR)/$(TOP).def
	@$(STAMP) $@ $(PLACE_DIR)/$(TOP).def flow/picture.tcl tools/flow.mk
$(PICTURE_DIR)/placement.png: $(PICTURE_DIR).sha256
	mkdir -p $(PICTURE_DIR)
	$(call run_picture,$(PICTURE_DIR),$(PLACE_DIR))

# Constraints, placement and supplies of the placed design
flow-checks: $(PLACE_DIR)/$(TOP).def
	mkdir -p $(FLOW_CHECK_DIR)
	$(call flow_checks,$(FLOW_CHECK_DIR),$(PLACE_DIR),$(FLOW_SDC))

# The checks must fail on constraints that leave the observation inputs unconstrained and name a missing port
flow-checks-fails: $(PLACE_DIR)/$(TOP).def
	mkdir -p $(FLOW_CHECK_DIR)/bad
	grep -q -- '-max 445 $$observation' $(FLOW_SDC)
	sed -e '/-max 445 $$observation/d' -e '/-min 0 $$observation/d' $(FLOW_SDC) > $(FLOW_CHECK_DIR)/bad/flow.sdc
	echo 'set_load 5 [get_ports no_such_port]' >> $(FLOW_CHECK_DIR)/bad/flow.sdc
	if $(call flow_checks,$(FLOW_CHECK_DIR)/bad,$(PLACE_DIR),$(FLOW_CHECK_DIR)/bad/flow.sdc); then \
	  echo "flow-checks-fails: the checks passed bad constraints"; exit 1; \
	else echo "flow-checks-fails: the checks failed on the bad constraints, as they must"; fi

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DIR)/$(TOP).def
	mkdir -p $(CHECK_DIR)
	$(call floorplan_check,$(CHECK_DIR),$(PLACE_DIR)/$(TOP).def,$(filter %.mk,$(FLOW_SETTINGS)))

# The check must fail on a placed design with a turned macro and a wrong layer setting
check-floorplan-fails: $(PLACE_DIR)/$(TOP).def
	mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) tests/floorplan/make_bad.py $(PLACE_DIR)/$(TOP).def flow/config.mk $(CHECK_DIR)/bad
	if $(call floorplan_check,$(CHECK_DIR)/bad,$(CHECK_DIR)/bad/$(TOP).def,$(CHECK_DIR)/bad/config.mk $(filter-out flow/config.mk,$(filter %.mk,$(FLOW_SETTINGS)))); then \
	  echo "check-floorplan-fails: the check passed a bad design"; exit 1; \
	else echo "check-floorplan-fails: the check failed on the bad design, as it must"; fi

# Sign-off's early checks of constraints and taps on the placed design
early: $(PLACE_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG_$(GRADE)) -j $(THREADS) -D build=$(BUILD) --early $(PLACE_DIR)/$(TOP).def --out $(EARLY_DIR)

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACE_DIR)/$(TOP).def
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(PLACE_DIR),$(SYNTH_DIR)/stages)

# Hand-off views
# The GDS, the abstract, the netlist, the SPEF of each corner, a timing view of each mode and corner, and the
# constraints of each mode with their port budgets as numbers, so that they read without the sign-off command.
HANDOFF_DIR = $(BUILD)/handoff$(LAYOUT_SUFFIX)
HANDOFF_WORK = $(BUILD)/handoff_work$(LAYOUT_SUFFIX)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
TCLSH ?= tclsh
.PHONY: handoff handoff-check handoff-fails layout-picture

# Final layout
# FINAL_DB is the results/6_final.odb of the stage that finished the layout. The GDS, DEF and SPEF are taken
# from the same stage's folder.
FINAL_DB = $(LAYOUT_DIR)/results/6_final.odb
FINAL_STAGE = $(patsubst %/results/6_final.odb,%,$(FINAL_DB))

# Constraints of the timing views
# The views are written without set_driving_cell, which would count the port's driver into every arc from the
# clock port. Shift mode leaves scan_en and test_mode free, so that their views give them arcs.
# $(1) is the mode and $(2) the file written.
handoff_free_shift = scan_en test_mode
handoff_view_sdc = grep -v -e '^set_driving_cell' $(foreach port,$(handoff_free_$(1)),-e '^set_case_analysis 1 \[get_ports $(port)\]$$') \
  $(MODE_SDC_$(1)) > $(2)

# Constraints of a mode without its port budgets, for measuring the mean clock arrival
# $(1) is the mode and $(2) the file written.
handoff_unbudgeted_sdc = grep -v 'sdc\.tcl$$\|at_mean_arrival\|^set_input_delay\|^set_output_delay' $(MODE_SDC_$(1)) > $(2)

# Stand-alone constraints of a mode from its mean clock arrival at every corner
# $(1) is the mode, $(2) the folder of the arrivals and $(3) the file written.
handoff_sdc = STAGE_SOURCE=$(MODE_SDC_$(1)) STAGE_OUTPUT=$(3) STAGE_DB=$(FINAL_DB) STAGE_GDS=$(FINAL_STAGE)/$(TOP).gds \
  STAGE_SPEF=$(FINAL_STAGE)/$(TOP).spef STAGE_ARRIVALS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(2)/arrival_$(1)_$(corner).txt)" \
  $(TCLSH) flow/handoff_sdc.tcl 2>&1 | tee $(2)/sdc_$(1).log

handoff: $(FINAL_STAGE)/$(TOP).gds | $(MODE_SDC_func) $(MODE_SDC_shift)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(FINAL_STAGE)/$(TOP).gds $(HANDOFF_DIR)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(FINAL_STAGE)/$(TOP).spef $(HANDOFF_DIR)/$(TOP)_$(corner).spef;)
	$(call handoff_views,$(HANDOFF_DIR),$(HANDOFF_WORK),$(FINAL_DB))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_view_sdc,$(mode),$(HANDOFF_WORK)/view_$(mode).sdc);)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_timing,$(HANDOFF_DIR),$(HANDOFF_WORK),$(FINAL_DB),$(mode),$(corner),$(HANDOFF_WORK)/view_$(mode).sdc);))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_unbudgeted_sdc,$(mode),$(HANDOFF_WORK)/unbudgeted_$(mode).sdc);)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_arrival,$(HANDOFF_WORK),$(FINAL_DB),$(mode),$(corner),$(HANDOFF_DIR)/$(TOP)_$(corner).spef,$(HANDOFF_WORK)/unbudgeted_$(mode).sdc);))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode),$(HANDOFF_WORK),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc);)
	$(call check_handoff,$(HANDOFF_DIR),$(HANDOFF_WORK)/check)
	@echo "handoff: views in $(HANDOFF_DIR), checked"

# Check of stand-alone constraints against the project's at one mode and corner
# $(1) is the check folder, $(2) the stand-alone constraints, $(3) the mode, $(4) the corner, $(5) its SPEF and
# $(6) the block's slacks under the project's constraints.
handoff_sdc_check = $(call handoff_sdc_slacks,$(1)/alone_$(3)_$(4).txt,$(FINAL_DB),$(4),$(5),$(2)); \
  STAGE_MODE=$(3) STAGE_CORNER=$(4) STAGE_SDC=$(2) STAGE_REFERENCE=$(6) STAGE_CANDIDATE=$(1)/alone_$(3)_$(4).txt \
  STAGE_REPORT=$(1)/sdc_$(3)_$(4).txt $(TCLSH) flow/handoff_check_sdc.tcl 2>&1 | tee $(1)/sdc_$(3)_$(4).log

# Checks of the hand-off views and constraints
# The abstract must have the die's size, every port and the supply pins. Each timing view must repeat the
# routed block's port timing and clock latency at its mode and corner. The stand-alone constraints must give the
# block the port slacks of the project's constraints, for setup at SS and for hold at FF.
# $(1) is the folder of the views, $(2) that of the checks.
HANDOFF_SDC_CORNERS = ss ff
define check_handoff
	mkdir -p $(2)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_view_sdc,$(mode),$(2)/view_$(mode).sdc); \
	  grep -v '^set_input_delay\|^set_output_delay' $(2)/view_$(mode).sdc > $(2)/ports_$(mode).sdc;)
	$(call handoff_lef_check,$(2),$(1)/$(TOP).lef,$(1)/$(TOP).v,$(FINAL_STAGE)/$(TOP).def)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_block_figures,$(2),$(FINAL_DB),$(mode),$(corner),$(1)/$(TOP)_$(corner).spef,$(2)/ports_$(mode).sdc);))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_model_check,$(2),$(1)/$(TOP)_$(mode)_$(corner).lib,$(mode),$(corner),$(1)/$(TOP).v,$(2)/ports_$(mode).sdc,$(2)/block_$(mode)_$(corner).txt);))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  $(call handoff_sdc_slacks,$(2)/project_$(mode)_$(corner).txt,$(FINAL_DB),$(corner),$(1)/$(TOP)_$(corner).spef,$(MODE_SDC_$(mode)));\
	  $(call handoff_sdc_check,$(2),$(1)/$(TOP)_$(mode).sdc,$(mode),$(corner),$(1)/$(TOP)_$(corner).spef,$(2)/project_$(mode)_$(corner).txt);))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_alone,$(1)/$(TOP)_$(mode).sdc);)
endef

# Stand-alone constraints name no setting of the flow and read no environment
handoff_sdc_alone = if grep -n -E '::env|CORE_PERIOD|FLOW_GRADE' $(1); then echo "handoff: $(1) names a setting of the flow"; exit 1; fi

handoff-check:
	$(call check_handoff,$(HANDOFF_DIR),$(HANDOFF_WORK)/check)

# The checks must fail on an abstract without a port and an M5 obstruction, on an SS view of each mode without a
# port and with a slower clock-to-output, on stand-alone constraints of each mode with one budget off by 10 ps,
# and on stand-alone constraints that name a setting of the flow
handoff-fails: handoff-check
	rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad
	$(PYTHON) tests/handoff/make_bad.py $(HANDOFF_DIR) $(HANDOFF_WORK)/bad
	if $(call handoff_lef_check,$(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad/$(TOP).lef,$(HANDOFF_DIR)/$(TOP).v,$(FINAL_STAGE)/$(TOP).def); then \
	  echo "handoff-fails: the abstract check passed a bad abstract"; exit 1; fi
	grep '^FAIL port cor_i\[3\] has no pin' $(HANDOFF_WORK)/bad/lef.txt
	grep '^FAIL M5 is not blocked' $(HANDOFF_WORK)/bad/lef.txt
	if $(call handoff_model_check,$(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad/$(TOP)_func_ss.lib,func,ss,$(HANDOFF_DIR)/$(TOP).v,$(HANDOFF_WORK)/check/ports_func.sdc,$(HANDOFF_WORK)/check/block_func_ss.txt); then \
	  echo "handoff-fails: the view check passed a bad functional view"; exit 1; fi
	grep '^FAIL port obs_q\[2\] has no pin' $(HANDOFF_WORK)/bad/model_func_ss.txt
	grep '^FAIL cor_i\[3\] latest at clk' $(HANDOFF_WORK)/bad/model_func_ss.txt
	if $(call handoff_model_check,$(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad/$(TOP)_shift_ss.lib,shift,ss,$(HANDOFF_DIR)/$(TOP).v,$(HANDOFF_WORK)/check/ports_shift.sdc,$(HANDOFF_WORK)/check/block_shift_ss.txt); then \
	  echo "handoff-fails: the view check passed a bad shift view"; exit 1; fi
	grep '^FAIL port scan_in\[3\] has no pin' $(HANDOFF_WORK)/bad/model_shift_ss.txt
	grep '^FAIL scan_out\[5\] latest at clk' $(HANDOFF_WORK)/bad/model_shift_ss.txt
	if $(call handoff_sdc_check,$(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad/$(TOP)_func.sdc,func,ss,$(HANDOFF_DIR)/$(TOP)_ss.spef,$(HANDOFF_WORK)/check/project_func_ss.txt); then \
	  echo "handoff-fails: the constraints check passed bad functional constraints"; exit 1; fi
	grep '^FAIL obs_i\[3\] setup' $(HANDOFF_WORK)/bad/sdc_func_ss.txt
	if $(call handoff_sdc_check,$(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad/$(TOP)_shift.sdc,shift,ff,$(HANDOFF_DIR)/$(TOP)_ff.spef,$(HANDOFF_WORK)/check/project_shift_ff.txt); then \
	  echo "handoff-fails: the constraints check passed bad shift constraints"; exit 1; fi
	grep '^FAIL scan_in\[3\] hold' $(HANDOFF_WORK)/bad/sdc_shift_ff.txt
	sed '1a # CORE_PERIOD sets core_period in the flow.' $(HANDOFF_DIR)/$(TOP)_func.sdc > $(HANDOFF_WORK)/bad/named_setting.sdc
	if ( $(call handoff_sdc_alone,$(HANDOFF_WORK)/bad/named_setting.sdc) ); then \
	  echo "handoff-fails: the constraints check passed constraints that name a setting of the flow"; exit 1; fi
	echo "handoff-fails: every check failed on its bad copy, as it must"

# Picture of the final layout for the README
# The speed grade's picture has a file of its own.
layout_picture_file_fast = doc/layout_fast.png
layout_picture_file_metal = doc/layout_metal.png
layout_picture_file_compact = doc/layout_compact.png
layout_picture_file_lowpower = doc/layout_lowpower.png
LAYOUT_PICTURE = $(or $(layout_picture_file_$(LAYOUT)),doc/layout.png)
layout-picture: $(LAYOUT_DIR)/$(TOP).gds
	mkdir -p $(BUILD)/layout_picture$(LAYOUT_SUFFIX)
	$(call layout_picture,$(BUILD)/layout_picture$(LAYOUT_SUFFIX),$(LAYOUT_DIR)/$(TOP).def,$(PROJECT)/$(LAYOUT_PICTURE))
	$(PYTHON) scripts/png_comment.py $(LAYOUT_PICTURE) "generated by make layout-picture from the final layout; do not edit"

# Netlist simulations
include tools/sim.mk
include formal/properties.mk
CELL_MODELS = $(BUILD)/sim_models/cells.v
SCAN_DIR = $(BUILD)/scan_shift$(LAYOUT_SUFFIX)
FOUR_STATE_DIR = $(BUILD)/four_state$(LAYOUT_SUFFIX)

# Layout whose netlist is simulated, place or final
SIM_STAGE ?= place
sim_target_place = $(PLACE_DIR)/$(TOP).def
sim_db_place = $(PLACE_DIR)/results/3_place.odb
sim_target_final = $(LAYOUT_DIR)/$(TOP).gds
sim_db_final = $(LAYOUT_DIR)/results/6_final.odb
SIM_NETLIST = $(BUILD)/sim_netlist/$(SIM_STAGE)$(LAYOUT_SUFFIX)/$(TOP).v

# RTL of the four-state check: the frozen RTL, or the patched copy for the functional ECO's and the grade's layouts
four_state_rtl_release = $(RTL_FILES)
four_state_rtl_eco = $(FECO_RTL_FILES)
four_state_rtl_fast = $(GRADE_RTL_FILES)
four_state_rtl_metal = $(METAL_RTL_FILES)
four_state_rtl_compact = $(COMPACT_RTL_FILES)
four_state_rtl_lowpower = $(LOWPOWER_RTL_FILES)
four_state_rtl_wideram = $(WIDERAM_RTL_FILES)
four_state_rtl_swapfix = $(SWAPFIX_RTL_FILES)
FOUR_STATE_RTL = $(four_state_rtl_$(LAYOUT))

.PHONY: scan-shift scan-shift-fails four-state four-state-fails

# Netlist of the layout, with its stitched chains
$(SIM_NETLIST): $(sim_target_$(SIM_STAGE))
	mkdir -p $(dir $@)
	STAGE_DB=$(sim_db_$(SIM_STAGE)) STAGE_NETLIST=$@ \
	  $(call run_layout_script,$(PROJECT)/scripts/scan_shift/write_netlist.tcl,$(dir $@)write_netlist.log)

# Kit cell models under the names of every threshold voltage
$(CELL_MODELS): scripts/scan_shift/cell_models.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_shift/cell_models.py $(STDCELL_MODELS) $@

# Trace of the chains in a netlist
# $(1) is the netlist and $(2) the folder of the chain report and of the bench's settings.
# The functional ECO's layout has the chain lengths that its stage reports.
trace_lengths_eco = --lengths $$(awk '$$1 == "chains" { print $$2 }' $(FECO_PATCH_DIR)/reports/functional_eco_summary.txt)
trace_chains = $(PYTHON) scripts/scan_shift/trace_chains.py $(1) --models $(CELL_MODELS) $(SRAM_MODELS) \
  --report $(2)/chains.txt --plusargs $(2)/chains.args $(trace_lengths_$(LAYOUT))

# Files of the shift bench, for the netlist $(1) and the settings $(2)
scan_shift_files = -f $(2) scripts/scan_shift/scan_shift_tb.sv $(CELL_MODELS) $(SRAM_MODELS) $(1)

# Scan shift through every chain of the stitched netlist
scan-shift: $(SIM_NETLIST) $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	$(call trace_chains,$(SIM_NETLIST),$(SCAN_DIR))
	$(call simulate,$(SCAN_DIR),scan_shift_tb,$(call scan_shift_files,$(SIM_NETLIST),$(SCAN_DIR)/chains.args))
	grep -q "^scan_shift: PASS" $(SCAN_DIR)/sim.log

# A broken copy of the netlist must fail the trace and, with the good chains' settings, the shift
# $(1) is the fault that scripts/scan_shift/break_chain.py puts in.
define scan_shift_broken
	mkdir -p $(SCAN_DIR)/$(1)
	$(PYTHON) scripts/scan_shift/break_chain.py $(SIM_NETLIST) $(SCAN_DIR)/chains.txt $(1) $(SCAN_DIR)/$(1)/$(TOP).v
	if $(call trace_chains,$(SCAN_DIR)/$(1)/$(TOP).v,$(SCAN_DIR)/$(1)) > $(SCAN_DIR)/$(1)/trace.log; then \
	  cat $(SCAN_DIR)/$(1)/trace.log; echo "scan-shift-fails: the trace passed the $(1) netlist"; exit 1; fi
	grep "trace_chains: error" $(SCAN_DIR)/$(1)/trace.log
	if $(call simulate,$(SCAN_DIR)/$(1),scan_shift_tb,$(call scan_shift_files,$(SCAN_DIR)/$(1)/$(TOP).v,$(SCAN_DIR)/chains.args)); then \
	  echo "scan-shift-fails: the shift passed the $(1) netlist"; exit 1; fi
	grep -q "^scan_shift: FAIL" $(SCAN_DIR)/$(1)/sim.log
	echo "scan-shift-fails: the trace and the shift failed on the $(1) netlist, as they must"
endef

# The check must fail on a chain that skips a flop and on two chains that swap flops of different clocks
scan-shift-fails: scan-shift
	$(call scan_shift_broken,cut)
	$(call scan_shift_broken,swap)

# Files of the four-state bench around the design files $(1)
four_state_files = scripts/four_state/four_state_tb.sv $(CELL_MODELS) $(SRAM_MODELS) $(1)

# Four-state reset check of the RTL and of the stitched netlist
four-state: $(SIM_NETLIST) $(CELL_MODELS) $(FOUR_STATE_RTL)
	mkdir -p $(FOUR_STATE_DIR)/rtl $(FOUR_STATE_DIR)/netlist
	$(call simulate,$(FOUR_STATE_DIR)/rtl,four_state_tb,$(call four_state_files,$(FOUR_STATE_RTL)))
	grep -q "^four_state: PASS" $(FOUR_STATE_DIR)/rtl/sim.log
	$(call simulate,$(FOUR_STATE_DIR)/netlist,four_state_tb,$(call four_state_files,$(SIM_NETLIST)))
	grep -q "^four_state: PASS" $(FOUR_STATE_DIR)/netlist/sim.log

# The check must fail on a copy of the layout's RTL in which IRQ_STATUS has no reset
FOUR_STATE_REGS = $(filter %/orx_regs_core.sv,$(FOUR_STATE_RTL))
four-state-fails: $(CELL_MODELS) $(FOUR_STATE_RTL)
	rm -rf $(FOUR_STATE_DIR)/bad && mkdir -p $(FOUR_STATE_DIR)/bad
	cp --parents $(FOUR_STATE_RTL) $(FOUR_STATE_DIR)/bad/
	grep -q "^      irq_status <= [0-9]'d0;$$" $(FOUR_STATE_REGS)
	sed -i "/^      irq_status <= [0-9]'d0;$$/d" $(FOUR_STATE_DIR)/bad/$(FOUR_STATE_REGS)
	if $(call simulate,$(FOUR_STATE_DIR)/bad,four_state_tb,$(call four_state_files,$(addprefix $(FOUR_STATE_DIR)/bad/,$(FOUR_STATE_RTL)))); then \
	  echo "four-state-fails: the check passed RTL without the IRQ_STATUS reset"; exit 1; fi
	grep -q "^four_state: FAIL" $(FOUR_STATE_DIR)/bad/sim.log
	echo "four-state-fails: the check failed on RTL without the IRQ_STATUS reset, as it must"

# Stand-in for the sign-off's gate-level simulation of the speed grade and of release 1.3
# The sign-off's simulator loses a register update in one run of the grade's netlists (tb/pending gives the
# trace), so the project's simulator runs the bench here: every run of the design's bench list, on the
# synthesized and on the final netlist of the layout, four-state from an unknown start, at the grade's period. A
# run passes on BENCH PASS with no ERROR line. LAYOUT=metal takes release 1.3's sources, bench and netlists.
NETLIST_BENCH_DIR = $(BUILD)/netlist_bench$(LAYOUT_SUFFIX)
bench_source_fast = $(GRADE_SOURCE)
bench_source_metal = $(METAL_SOURCE)
BENCH_SOURCE = $(bench_source_$(LAYOUT))
BENCH_SOURCE_REL = $(patsubst $(PROJECT)/%,%,$(abspath $(BENCH_SOURCE)))
grade_bench_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(BENCH_SOURCE)/design.json $(1))
NETLIST_BENCH_RUNS = $(call grade_bench_field,plusargs)
NETLIST_BENCH_PERIOD_NS = $(shell $(PYTHON) -c 'print($(GRADE_PERIOD) / 1000)')
bench_netlists_fast = synth:$(GRADE_DIR)/synth/$(TOP).v final:$(BUILD)/sim_netlist/final_fast/$(TOP).v
bench_netlists_metal = synth:$(METAL_SYNTH_DIR)/$(TOP).v final:$(BUILD)/sim_netlist/final_metal/$(TOP).v
NETLIST_BENCH_NETLISTS = $(bench_netlists_$(LAYOUT))

# One run of the bench: $(1) is the run's folder, $(2) the design files and $(3) the run's plusargs. The bench's
# files come first, so that the cell models' time unit does not reach them.
netlist_bench_run = mkdir -p $(1) && $(call simulate,$(1),teaberry_orx_tb,-I$(BENCH_SOURCE_REL)/tb \
  $(call grade_bench_field,files) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(3) \
  +period_ns=$(NETLIST_BENCH_PERIOD_NS)) > /dev/null && grep -q '^BENCH PASS' $(1)/sim.log && ! grep -q '^ERROR' $(1)/sim.log

.PHONY: netlist-bench netlist-bench-fails grade-source-check grade-source-check-fails
netlist-bench: $(CELL_MODELS) $(BENCH_SOURCE)/design.json
	test "$(GRADE)" = fast || { echo "netlist-bench: runs on the grade only (GRADE=fast)"; exit 1; }
	$(MAKE) --no-print-directory GRADE=fast LAYOUT=$(LAYOUT) SIM_STAGE=final $(BUILD)/sim_netlist/final$(LAYOUT_SUFFIX)/$(TOP).v
	rm -rf $(NETLIST_BENCH_DIR) && mkdir -p $(NETLIST_BENCH_DIR)
	failed=""; for netlist in $(NETLIST_BENCH_NETLISTS); do \
	  for run in $(NETLIST_BENCH_RUNS); do \
	    folder=$(NETLIST_BENCH_DIR)/$${netlist%%:*}/$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    if $(call netlist_bench_run,$$folder,$${netlist#*:},$${run//$(comma)/ }); then result=pass; else result=FAIL; failed="$$failed $$folder"; fi; \
	    echo "netlist-bench: $$result $${netlist%%:*} $$run" | tee -a $(NETLIST_BENCH_DIR)/summary.txt; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "netlist-bench: failed:$$failed"; exit 1; fi
	echo "netlist-bench: every run passed on both netlists" | tee -a $(NETLIST_BENCH_DIR)/summary.txt

# The run must fail on a copy of the grade's RTL in which LAMBDA resets to 0
netlist-bench-fails: $(CELL_MODELS) $(GRADE_SOURCE)/design.json
	test "$(GRADE)" = fast || { echo "netlist-bench-fails: runs on the grade only (GRADE=fast)"; exit 1; }
	rm -rf $(NETLIST_BENCH_DIR)/bad && mkdir -p $(NETLIST_BENCH_DIR)/bad
	cp --parents $(GRADE_RTL_FILES) $(NETLIST_BENCH_DIR)/bad/
	grep -q "^      lambda <= 24'd256;$$" $(GRADE_SOURCE)/rtl/orx_regs_core.sv
	sed -i "s/^      lambda <= 24'd256;$$/      lambda <= 24'd0;/" $(NETLIST_BENCH_DIR)/bad/$(GRADE_SOURCE_REL)/rtl/orx_regs_core.sv
	if $(call netlist_bench_run,$(NETLIST_BENCH_DIR)/bad,$(addprefix $(NETLIST_BENCH_DIR)/bad/,$(GRADE_RTL_FILES)),+test=core_reset +seed=3); then \
	  echo "netlist-bench-fails: the run passed RTL whose LAMBDA resets to 0"; exit 1; fi
	grep -q "first read of 01c is 00000000, expected 00000100" $(NETLIST_BENCH_DIR)/bad/sim.log
	echo "netlist-bench-fails: the run failed on RTL whose LAMBDA resets to 0, as it must"

# Stand-in for the sign-off's mutant run on the speed grade
# The grade's RTL, bench and formal files must equal release 1.1's patched copy, whose sign-off ran the mutants.
grade-source-check: $(GRADE_SOURCE)/design.json $(FECO_DESIGN_JSON)
	diff -r $(FECO_SOURCE)/rtl $(GRADE_SOURCE)/rtl
	diff -r $(FECO_SOURCE)/tb $(GRADE_SOURCE)/tb
	diff -r $(FECO_SOURCE)/formal $(GRADE_SOURCE)/formal
	echo "grade-source-check: the grade's rtl, tb and formal files equal release 1.1's"

# The comparison must fail on a copy of the grade's source with one changed line
grade-source-check-fails: $(GRADE_SOURCE)/design.json $(FECO_DESIGN_JSON)
	rm -rf $(BUILD)/grade_source_bad && cp -r $(GRADE_SOURCE) $(BUILD)/grade_source_bad
	sed -i "s/^      lambda <= 24'd256;$$/      lambda <= 24'd0;/" $(BUILD)/grade_source_bad/rtl/orx_regs_core.sv
	if diff -r $(FECO_SOURCE)/rtl $(BUILD)/grade_source_bad/rtl > /dev/null; then \
	  echo "grade-source-check-fails: a changed copy compared equal"; exit 1; fi
	echo "grade-source-check-fails: the changed copy differs, as it must"

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(GRID_DIR) $(PICTURE_DIR) $(CHECK_DIR) $(FLOW_CHECK_DIR) $(EARLY_DIR) $(BUILD)/equivalence
	rm -rf $(CTS_DIR) $(GRT_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(ECO_DIR) $(REPORT_DIR) $(SIGNOFF_DIR)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) $(BUILD)/layout_picture
	rm -f $(SYNTH_DIR).sha256 $(FLOORPLAN_DIR).sha256 $(PLACE_DIR).sha256 $(GRID_DIR).sha256 $(PICTURE_DIR).sha256
	rm -f $(CTS_DIR).sha256 $(GRT_DIR).sha256 $(ROUTE_DIR).sha256 $(FINAL_DIR).sha256 $(ECO_DIR).sha256
