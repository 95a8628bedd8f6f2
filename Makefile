# TEABERRY-ORX build

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
TOP = teaberry_orx
THREADS ?= 4
PYTHON ?= python3
DESIGN_JSON ?= design.json
FLOW_SDC = $(PROJECT)/constraints/teaberry_orx.flow.sdc

# RTL from the design's file list
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES = $(call design_field,files)
RTL_INCLUDES = $(call design_field,inc)

include tools/flow.mk

# Stage folders
SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
GRID_DIR = $(BUILD)/grid
PICTURE_DIR = $(BUILD)/picture
CHECK_DIR = $(BUILD)/check_floorplan
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
FLOW_CHECK_DIR = $(BUILD)/flow_checks
EARLY_DIR = $(BUILD)/signoff_early

# Inputs of each stage
# A stage is redone when the content of its inputs changes; its stamp holds their hashes.
STAMP = scripts/stamp.sh
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/flow.mk flow/libraries.mk $(FLOW_SDC) THREADS=$(THREADS)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(FLOW_SDC) flow/config.mk flow/libraries.mk flow/macros.tcl flow/scan_swap.tcl \
  flow/pdn.tcl flow/write_def.tcl tools/flow.mk THREADS=$(THREADS)
PLACE_INPUTS = $(FLOORPLAN_DIR)/results/2_floorplan.odb $(FLOORPLAN_DIR)/results/2_floorplan.sdc $(FLOW_SDC) flow/config.mk flow/pins.tcl \
  flow/scan_stitch.tcl flow/report_place.tcl flow/write_def.tcl tools/flow.mk THREADS=$(THREADS)

.PHONY: all synth floorplan place grid picture flow-checks flow-checks-fails early equivalence check-floorplan check-floorplan-fails clean FORCE
all: place

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v
$(SYNTH_DIR).sha256: FORCE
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
	$(call floorplan_check,$(CHECK_DIR),$(PLACE_DIR)/$(TOP).def,flow/config.mk)

# The check must fail on a placed design with a turned macro and a wrong layer setting
check-floorplan-fails: $(PLACE_DIR)/$(TOP).def
	mkdir -p $(CHECK_DIR)/bad
	$(PYTHON) tests/floorplan/make_bad.py $(PLACE_DIR)/$(TOP).def flow/config.mk $(CHECK_DIR)/bad
	if $(call floorplan_check,$(CHECK_DIR)/bad,$(CHECK_DIR)/bad/$(TOP).def,$(CHECK_DIR)/bad/config.mk); then \
	  echo "check-floorplan-fails: the check passed a bad design"; exit 1; \
	else echo "check-floorplan-fails: the check failed on the bad design, as it must"; fi

# Sign-off's early checks of constraints and taps on the placed design
early: $(PLACE_DIR)/$(TOP).def
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(PLACE_DIR)/$(TOP).def --out $(EARLY_DIR)

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACE_DIR)/$(TOP).def
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(PLACE_DIR),$(SYNTH_DIR)/stages)

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(GRID_DIR) $(PICTURE_DIR) $(CHECK_DIR) $(FLOW_CHECK_DIR) $(EARLY_DIR) $(BUILD)/equivalence
	rm -f $(SYNTH_DIR).sha256 $(FLOORPLAN_DIR).sha256 $(PLACE_DIR).sha256 $(GRID_DIR).sha256 $(PICTURE_DIR).sha256
