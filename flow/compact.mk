# Release 1.4: the compact derivative of revision 0x03 at 889 ps, from synthesis to GDS in a smaller outline

# Sources of the derivative
# A copy of the frozen RTL, testbench and formal files with release 1.1's patches, release 1.3's patches in
# metal_eco/ and the derivative's own in compact/ applied in order, and a design description that names the
# copy. clk keeps the requirements' 889 ps. The RTL is that of release 1.3; compact/ adds bench checks only.
COMPACT_PATCHES = $(FECO_PATCHES) $(sort $(wildcard metal_eco/*.patch)) $(sort $(wildcard compact/*.patch))
COMPACT_SOURCE_INPUTS = $(COMPACT_PATCHES) $(DESIGN_JSON) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/pending formal/*) \
  scripts/eco_design.py
COMPACT_RTL_FILES := $(addprefix $(COMPACT_SOURCE_REL)/,$(FROZEN_RTL_FILES))
.PHONY: compact-source compact-source-check compact-source-check-fails
compact-source: $(COMPACT_SOURCE)/design.json
$(COMPACT_SOURCE).sha256: FORCE
	@$(STAMP) $@ $(COMPACT_SOURCE_INPUTS)
$(COMPACT_SOURCE)/design.json $(COMPACT_RTL_FILES) &: $(COMPACT_SOURCE).sha256
	rm -rf $(COMPACT_SOURCE) && mkdir -p $(COMPACT_SOURCE)
	cp -r rtl tb formal $(COMPACT_SOURCE)/
	for patch in $(COMPACT_PATCHES); do echo "compact-source: applying $$patch"; patch -d $(COMPACT_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(COMPACT_SOURCE_REL) $(COMPACT_SOURCE)/design.json

# The derivative's RTL and formal files must equal release 1.3's copy, which its sign-off and proofs ran on
# Release 1.3's copy is made here only where it is missing, so that a build beside this one does not remake it.
compact-source-check: $(COMPACT_SOURCE)/design.json
	test -f $(METAL_SOURCE)/design.json || $(MAKE) --no-print-directory metal-eco-source
	diff -r $(METAL_SOURCE)/rtl $(COMPACT_SOURCE)/rtl
	diff -r $(METAL_SOURCE)/formal $(COMPACT_SOURCE)/formal
	grep -q 'parameter int TAP_PAIRS = 3$$' $(COMPACT_SOURCE)/rtl/orx_fir.sv
	echo "compact-source-check: the derivative's rtl and formal files equal release 1.3's"

# The comparison must fail on a copy of the derivative's source with one changed line
compact-source-check-fails: $(COMPACT_SOURCE)/design.json
	test -f $(METAL_SOURCE)/design.json || $(MAKE) --no-print-directory metal-eco-source
	rm -rf $(COMPACT_DIR)/source_bad && cp -r $(COMPACT_SOURCE) $(COMPACT_DIR)/source_bad
	grep -q 'parameter int TAP_PAIRS = 3$$' $(COMPACT_DIR)/source_bad/rtl/orx_fir.sv
	sed -i 's/parameter int TAP_PAIRS = 3$$/parameter int TAP_PAIRS = 2/' $(COMPACT_DIR)/source_bad/rtl/orx_fir.sv
	if diff -r $(METAL_SOURCE)/rtl $(COMPACT_DIR)/source_bad/rtl > /dev/null; then \
	  echo "compact-source-check-fails: a changed copy compared equal"; exit 1; fi
	echo "compact-source-check-fails: the changed copy differs, as it must"

# Expected words of the bench's built solver cases against the reference model
COMPACT_CASES_DIR = $(COMPACT_DIR)/cases
COMPACT_BENCH_PATCH = compact/tb.patch
.PHONY: compact-cases-check compact-cases-check-fails
compact-cases-check:
	mkdir -p $(COMPACT_CASES_DIR)
	$(PYTHON) model/gen_compact_cases.py > $(COMPACT_CASES_DIR)/model.txt
	$(PYTHON) scripts/check_compact_cases.py $(COMPACT_BENCH_PATCH) $(COMPACT_CASES_DIR)/model.txt

# The comparison must fail on a copy of the patch with one expected tap changed
compact-cases-check-fails: compact-cases-check
	mkdir -p $(COMPACT_CASES_DIR)/bad
	grep -q "32'h818, 0, 0, 32'hFF30, 0);" $(COMPACT_BENCH_PATCH)
	sed "s/32'h818, 0, 0, 32'hFF30, 0);/32'h818, 0, 0, 32'hFF31, 0);/" $(COMPACT_BENCH_PATCH) > $(COMPACT_CASES_DIR)/bad/tb.patch
	if $(PYTHON) scripts/check_compact_cases.py $(COMPACT_CASES_DIR)/bad/tb.patch $(COMPACT_CASES_DIR)/model.txt; then \
	  echo "compact-cases-check-fails: a changed tap compared equal"; exit 1; fi
	echo "compact-cases-check-fails: the changed tap differs, as it must"

# Scripts of the derivative's floorplan, pins, power grid and spare cells, written for its outline
COMPACT_FLOW_SCRIPTS = flow/compact/macros.tcl flow/compact/pins.tcl flow/compact/pdn.tcl flow/compact/spare_cells.tcl \
  flow/compact/plan.tcl

# Bump feed points of the derivative's outline
# The floorplan's grid analysis found the largest VDD drop with the VDD array from (0.0, 25.0) um, so the
# sign-off's feed points take that alignment.
COMPACT_POWER = signoff/$(TOP)_compact.power.toml
COMPACT_BUMP_ORIGIN = 0.0 25.0
compact_bump_sources = BUMP_VDD_ORIGIN="$(COMPACT_BUMP_ORIGIN)" SOURCES_TARGET="GRADE=compact compact-power-sources" $(call bump_sources,$(1),$(2))
.PHONY: compact-power-sources
ifeq ($(GRADE),compact)
compact-power-sources: $(FLOORPLAN_DIR)/results/2_floorplan.odb
	$(call compact_bump_sources,$<,$(PROJECT)/$(COMPACT_POWER))
endif

# Floorplan check of the derivative, held to flow/compact/plan.tcl
ifeq ($(GRADE),compact)
floorplan_check = STAGE_DEF=$(2) STAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" STAGE_CONFIG="$(3)" \
  $(call run_layout_script,$(PROJECT)/scripts/check_floorplan_compact.tcl,$(1)/check_floorplan.log)
endif

# The same check on the final layout
.PHONY: check-floorplan-final
check-floorplan-final: $(LAYOUT_DIR)/$(TOP).gds
	mkdir -p $(CHECK_DIR)/final
	STAGE_KIND=final $(call floorplan_check,$(CHECK_DIR)/final,$(LAYOUT_DIR)/$(TOP).def,$(filter %.mk,$(FLOW_SETTINGS)))

# The committed feed points must equal those written afresh from the rebuilt floorplan
.PHONY: compact-power-check
ifeq ($(GRADE),compact)
compact-power-check: $(FLOORPLAN_DIR)/results/2_floorplan.odb
	mkdir -p $(REPORT_DIR)
	$(call compact_bump_sources,$<,$(REPORT_DIR)/$(TOP)_compact.power.toml) > /dev/null
	@if cmp -s $(REPORT_DIR)/$(TOP)_compact.power.toml $(COMPACT_POWER); then echo "compact-power-check: $(COMPACT_POWER) equals the rebuilt floorplan's"; \
	else echo "compact-power-check: $(COMPACT_POWER) differs from the rebuilt floorplan's"; exit 1; fi
endif

# Placed density by region of the compact plan
# The placement stage's reports/density.txt keeps release 1.1's regions. Grades on the compact floorplan get the
# plan's regions here instead, and a further grade on that floorplan adds its name to PLAN_REGION_GRADES.
PLAN_REGION_GRADES = compact lowpower
PLAN_TCL = flow/compact/plan.tcl
PLAN_REGION_DIR = $(STAGE_ROOT)/place_regions
place_regions = STAGE_DB=$(1) PLAN_TCL=$(2) STAGE_REPORT=$(3) \
  $(call run_layout_script,$(PROJECT)/flow/density_plan.tcl,$(4))
.PHONY: place-regions place-regions-fails
ifneq ($(filter $(GRADE),$(PLAN_REGION_GRADES)),)
place-regions: $(PLACE_DIR)/reports/density_plan.txt
	@cat $<
$(PLACE_DIR)/density_plan.sha256: FORCE
	@test -f $(PLACE_DIR)/results/3_place.odb || { echo "place-regions: no placed database $(PLACE_DIR)/results/3_place.odb"; exit 1; }
	@$(STAMP) $@ $(PLACE_DIR)/results/3_place.odb $(PLAN_TCL) flow/density_plan.tcl tools/flow.mk
$(PLACE_DIR)/reports/density_plan.txt: $(PLACE_DIR)/density_plan.sha256
	mkdir -p $(PLAN_REGION_DIR)
	$(call place_regions,$(PLACE_DIR)/results/3_place.odb,$(PROJECT)/$(PLAN_TCL),$@,$(PLAN_REGION_DIR)/density_plan.log)

# The report must fail on a plan whose column names no macro of the design
place-regions-fails:
	@test -f $(PLACE_DIR)/results/3_place.odb || { echo "place-regions-fails: no placed database $(PLACE_DIR)/results/3_place.odb"; exit 1; }
	mkdir -p $(PLAN_REGION_DIR)/bad
	grep -q '{column {u_corr_ref} MY}' $(PLAN_TCL)
	sed 's/{column {u_corr_ref} MY}/{column {u_corr_missing} MY}/' $(PLAN_TCL) > $(PLAN_REGION_DIR)/bad/plan.tcl
	if $(call place_regions,$(PLACE_DIR)/results/3_place.odb,$(PLAN_REGION_DIR)/bad/plan.tcl,$(PLAN_REGION_DIR)/bad/density_plan.txt,$(PLAN_REGION_DIR)/bad/density_plan.log); then \
	  echo "place-regions-fails: the report passed a plan with a missing macro"; exit 1; \
	else echo "place-regions-fails: the report failed on a plan with a missing macro, as it must"; fi
else
place-regions place-regions-fails:
	@echo "$@: the compact plan's regions apply to GRADE=$(PLAN_REGION_GRADES) only, not $(GRADE)"; exit 1
endif
