# Release 1.6: the wide-memory derivative of revision 0x03 in release 1.4's outline, eight SRAMs

# Macros
WIDERAM_SRAM_NAMES = fakeram_256x64 fakeram7_256x34 fakeram7_256x256

# Sources of the derivative
# Release 1.5's copy with the patches in wideram/ on top: the wide capture and correlation RAMs and the merged
# accumulator (rtl.patch), and the bench's checks of the capture's word layout (tb.patch).
WIDERAM_PATCHES = $(LOWPOWER_PATCHES) $(sort $(wildcard wideram/*.patch))
WIDERAM_SOURCE_INPUTS = $(WIDERAM_PATCHES) $(DESIGN_JSON) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/pending formal/*) \
  scripts/eco_design.py scripts/wideram_design.py
WIDERAM_RTL_FILES := $(addprefix $(WIDERAM_SOURCE_REL)/,$(patsubst rtl/orx_sram_256x128.sv,rtl/orx_sram_256x256.sv,$(FROZEN_RTL_FILES)))
.PHONY: wideram-source wideram-source-check wideram-source-check-fails
wideram-source: $(WIDERAM_SOURCE)/design.json
$(WIDERAM_SOURCE).sha256: FORCE
	@$(STAMP) $@ $(WIDERAM_SOURCE_INPUTS)
$(WIDERAM_SOURCE)/design.json $(WIDERAM_RTL_FILES) &: $(WIDERAM_SOURCE).sha256
	rm -rf $(WIDERAM_SOURCE) && mkdir -p $(WIDERAM_SOURCE)
	cp -r rtl tb formal $(WIDERAM_SOURCE)/
	for patch in $(WIDERAM_PATCHES); do echo "wideram-source: applying $$patch"; patch -d $(WIDERAM_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(WIDERAM_SOURCE_REL) $(WIDERAM_SOURCE)/design.json
	$(PYTHON) scripts/wideram_design.py $(WIDERAM_SOURCE)/design.json

# The build's RTL must equal release 1.5's with wideram/rtl.patch, and its formal files release 1.5's
# Release 1.5's copy is made here only where it is missing, so that a build beside this one does not remake it.
WIDERAM_EXPECTED = $(WIDERAM_DIR)/expected
wideram_source_compare = rm -rf $(WIDERAM_EXPECTED) && mkdir -p $(WIDERAM_EXPECTED) && cp -r $(LOWPOWER_SOURCE)/rtl $(WIDERAM_EXPECTED)/ && \
  patch -s -d $(WIDERAM_EXPECTED) -p1 --no-backup-if-mismatch < wideram/rtl.patch && \
  diff -r $(WIDERAM_EXPECTED)/rtl $(1)/rtl && diff -r $(LOWPOWER_SOURCE)/formal $(1)/formal
wideram-source-check: $(WIDERAM_SOURCE)/design.json
	test -f $(LOWPOWER_SOURCE)/design.json || $(MAKE) --no-print-directory lowpower-source
	$(call wideram_source_compare,$(WIDERAM_SOURCE))
	test "$$(grep -l 'orx_clock_gate u_clock_gate' $(WIDERAM_SOURCE)/rtl/orx_sram_*.sv | wc -l)" = 4
	test "$$(grep -c '^  orx_sram_256x[0-9]* u_' $(WIDERAM_SOURCE)/rtl/teaberry_orx.sv)" = 8
	echo "wideram-source-check: the build's rtl equals release 1.5's with wideram/rtl.patch, and its formal files release 1.5's"

# The comparison must fail on a copy of the build's source with one changed line
wideram-source-check-fails: $(WIDERAM_SOURCE)/design.json
	test -f $(LOWPOWER_SOURCE)/design.json || $(MAKE) --no-print-directory lowpower-source
	rm -rf $(WIDERAM_DIR)/source_bad && cp -r $(WIDERAM_SOURCE) $(WIDERAM_DIR)/source_bad
	grep -q '    .test_enable (1.b0),' $(WIDERAM_DIR)/source_bad/rtl/orx_sram_256x256.sv
	sed -i 's/    .test_enable (1.b0),/    .test_enable (scan_en),/' $(WIDERAM_DIR)/source_bad/rtl/orx_sram_256x256.sv
	if ( $(call wideram_source_compare,$(WIDERAM_DIR)/source_bad) ) > /dev/null; then \
	  echo "wideram-source-check-fails: a changed copy compared equal"; exit 1; fi
	echo "wideram-source-check-fails: the changed copy differs, as it must"

# Scripts of the derivative's floorplan, power grid, placement and clock tree beyond release 1.4's
WIDERAM_FLOW_SCRIPTS = flow/wideram/plan.tcl flow/wideram/macros.tcl flow/wideram/pdn.tcl flow/wideram/reference_region.tcl \
  flow/wideram/spare_cells.tcl flow/wideram/scan_stitch.tcl flow/wideram/report_place.tcl flow/density_plan.tcl \
  flow/wideram/cts_prepare.tcl flow/wideram/cts_finish.tcl
WIDERAM_PLAN = flow/wideram/plan.tcl

ifneq ($(filter $(WIDE_GRADES),$(GRADE)),)
# Placement stage of the derivative
# As tools/flow.mk's, but the placed timing report is the build's own and the density follows this floorplan's
# plan, since the common report's regions name release 1.1's macros, which this build does not have.
define run_place
	rm -rf $(1) && mkdir -p $(1)/results
	cp $(2)/results/2_floorplan.odb $(2)/results/2_floorplan.sdc $(2)/results/1_synth.sdc $(1)/results/
	$(call orfs,$(1)) do-place
	STAGE_DB=$(1)/results/3_place.odb STAGE_DEF=$(1)/$(TOP).def STAGE_NETLIST=$(1)/$(TOP).v \
	  $(call run_layout_script,$(PROJECT)/flow/write_def.tcl,$(1)/logs/write_def.log)
	STAGE_DB=$(1)/results/3_place.odb STAGE_SDC=$(FLOW_SDC) STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_REPORTS=$(1)/reports SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/wideram/report_place.tcl,$(1)/logs/report_place.log)
	$(call place_regions,$(1)/results/3_place.odb,$(PROJECT)/$(WIDERAM_PLAN),$(1)/reports/density_plan.txt,$(1)/logs/density_plan.log)
endef

# Placed density by region of the plan
# The placement stage writes it; the report must fail on a plan whose column names no macro of the design.
.PHONY: wideram-place-regions wideram-place-regions-fails
wideram-place-regions: $(PLACE_DIR)/$(TOP).def
	@cat $(PLACE_DIR)/reports/density_plan.txt
wideram-place-regions-fails:
	@test -f $(PLACE_DIR)/results/3_place.odb || { echo "wideram-place-regions-fails: no placed database $(PLACE_DIR)/results/3_place.odb"; exit 1; }
	mkdir -p $(PLAN_REGION_DIR)/bad
	grep -q '{column {u_corr} R0}' $(WIDERAM_PLAN)
	sed 's/{column {u_corr} R0}/{column {u_corr_missing} R0}/' $(WIDERAM_PLAN) > $(PLAN_REGION_DIR)/bad/plan.tcl
	if $(call place_regions,$(PLACE_DIR)/results/3_place.odb,$(PLAN_REGION_DIR)/bad/plan.tcl,$(PLAN_REGION_DIR)/bad/density_plan.txt,$(PLAN_REGION_DIR)/bad/density_plan.log); then \
	  echo "wideram-place-regions-fails: the report passed a plan with a missing macro"; exit 1; \
	else echo "wideram-place-regions-fails: the report failed on a plan with a missing macro, as it must"; fi

# Floorplan check of the derivative, held to flow/wideram/plan.tcl with its reference-pin exception
floorplan_check = STAGE_DEF=$(2) STAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" STAGE_CONFIG="$(3)" \
  $(call run_layout_script,$(PROJECT)/flow/wideram/check_floorplan.tcl,$(1)/check_floorplan.log)
endif

# The check must fail on a placed design with one reference pin moved off cap_ref's span, over the reference
# capture channel where release 1.4's rule would put it, and must name that pin
.PHONY: wideram-check-floorplan-fails
wideram-check-floorplan-fails: $(PLACE_DIR)/$(TOP).def
	test -n "$(filter $(WIDE_GRADES),$(GRADE))" || { echo "wideram-check-floorplan-fails: runs on GRADE=wideram or GRADE=swapfix only"; exit 1; }
	mkdir -p $(CHECK_DIR)/bad_reference
	$(PYTHON) scripts/wideram_moved_pin.py $(PLACE_DIR)/$(TOP).def 'ref_i[3]' 97.0 $(CHECK_DIR)/bad_reference/$(TOP).def
	if $(call floorplan_check,$(CHECK_DIR)/bad_reference,$(CHECK_DIR)/bad_reference/$(TOP).def,$(filter %.mk,$(FLOW_SETTINGS))); then \
	  echo "wideram-check-floorplan-fails: the check passed a reference pin off cap_ref"; exit 1; fi
	grep -q '^check_floorplan: FAIL 1 of 33 reference pins stand off u_cap_ref' $(CHECK_DIR)/bad_reference/check_floorplan.log
	test "$$(grep -c '^check_floorplan: FAIL' $(CHECK_DIR)/bad_reference/check_floorplan.log)" = 1
	echo "wideram-check-floorplan-fails: the check failed on ref_i[3] moved off cap_ref, and on nothing else, as it must"

# SRAM count of the own checks
# The clock report and the CI checks count the macros; this build has eight.
ifneq ($(filter $(WIDE_GRADES),$(GRADE)),)
export STAGE_SRAM_COUNT = 8
endif

# The final layout's picture has a file of its own
layout_picture_file_wideram = doc/layout_wideram.png

# Bump feed points, as release 1.4's
WIDERAM_POWER = signoff/$(TOP)_wideram.power.toml
wideram_bump_sources = BUMP_VDD_ORIGIN="$(COMPACT_BUMP_ORIGIN)" SOURCES_TARGET="GRADE=wideram wideram-power-sources" $(call bump_sources,$(1),$(2))
.PHONY: wideram-power-sources wideram-power-check
ifneq ($(filter $(WIDE_GRADES),$(GRADE)),)
wideram-power-sources: $(FLOORPLAN_DIR)/results/2_floorplan.odb
	$(call wideram_bump_sources,$<,$(PROJECT)/$(WIDERAM_POWER))

# The committed feed points must equal those written afresh from the rebuilt floorplan
wideram-power-check: $(FLOORPLAN_DIR)/results/2_floorplan.odb
	mkdir -p $(REPORT_DIR)
	$(call wideram_bump_sources,$<,$(REPORT_DIR)/$(TOP)_wideram.power.toml) > /dev/null
	@if cmp -s $(REPORT_DIR)/$(TOP)_wideram.power.toml $(WIDERAM_POWER); then echo "wideram-power-check: $(WIDERAM_POWER) equals the rebuilt floorplan's"; \
	else echo "wideram-power-check: $(WIDERAM_POWER) differs from the rebuilt floorplan's"; exit 1; fi
endif
