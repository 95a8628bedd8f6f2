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
