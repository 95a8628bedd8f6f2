# Release 1.5: the low-power build of revision 0x03 in release 1.4's outline, with the RAM clocks gated

# Sources of the low-power build
# Release 1.4's copy with the patches in lowpower/ on top: the RAM clock gates (rtl.patch) and the bench's
# checks of the gated clocks (tb.patch).
LOWPOWER_PATCHES = $(COMPACT_PATCHES) $(sort $(wildcard lowpower/*.patch))
LOWPOWER_SOURCE_INPUTS = $(LOWPOWER_PATCHES) $(DESIGN_JSON) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/pending formal/*) \
  scripts/eco_design.py
LOWPOWER_RTL_FILES := $(addprefix $(LOWPOWER_SOURCE_REL)/,$(FROZEN_RTL_FILES))
.PHONY: lowpower-source lowpower-source-check lowpower-source-check-fails
lowpower-source: $(LOWPOWER_SOURCE)/design.json
$(LOWPOWER_SOURCE).sha256: FORCE
	@$(STAMP) $@ $(LOWPOWER_SOURCE_INPUTS)
$(LOWPOWER_SOURCE)/design.json $(LOWPOWER_RTL_FILES) &: $(LOWPOWER_SOURCE).sha256
	rm -rf $(LOWPOWER_SOURCE) && mkdir -p $(LOWPOWER_SOURCE)
	cp -r rtl tb formal $(LOWPOWER_SOURCE)/
	for patch in $(LOWPOWER_PATCHES); do echo "lowpower-source: applying $$patch"; patch -d $(LOWPOWER_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(LOWPOWER_SOURCE_REL) $(LOWPOWER_SOURCE)/design.json

# The build's RTL must equal release 1.4's with lowpower/rtl.patch, and its formal files release 1.4's
# Release 1.4's copy is made here only where it is missing, so that a build beside this one does not remake it.
LOWPOWER_EXPECTED = $(LOWPOWER_DIR)/expected
lowpower_source_compare = rm -rf $(LOWPOWER_EXPECTED) && mkdir -p $(LOWPOWER_EXPECTED) && cp -r $(COMPACT_SOURCE)/rtl $(LOWPOWER_EXPECTED)/ && \
  patch -s -d $(LOWPOWER_EXPECTED) -p1 --no-backup-if-mismatch < lowpower/rtl.patch && \
  diff -r $(LOWPOWER_EXPECTED)/rtl $(1)/rtl && diff -r $(COMPACT_SOURCE)/formal $(1)/formal
lowpower-source-check: $(LOWPOWER_SOURCE)/design.json
	test -f $(COMPACT_SOURCE)/design.json || $(MAKE) --no-print-directory compact-source
	$(call lowpower_source_compare,$(LOWPOWER_SOURCE))
	test "$$(grep -l 'orx_clock_gate u_clock_gate' $(LOWPOWER_SOURCE)/rtl/orx_sram_*.sv | wc -l)" = 3
	echo "lowpower-source-check: the build's rtl equals release 1.4's with lowpower/rtl.patch, and its formal files release 1.4's"

# The comparison must fail on a copy of the build's source with one changed line
lowpower-source-check-fails: $(LOWPOWER_SOURCE)/design.json
	test -f $(COMPACT_SOURCE)/design.json || $(MAKE) --no-print-directory compact-source
	rm -rf $(LOWPOWER_DIR)/source_bad && cp -r $(LOWPOWER_SOURCE) $(LOWPOWER_DIR)/source_bad
	grep -q '    .test_enable (1.b0),' $(LOWPOWER_DIR)/source_bad/rtl/orx_sram_256x64.sv
	sed -i 's/    .test_enable (1.b0),/    .test_enable (scan_en),/' $(LOWPOWER_DIR)/source_bad/rtl/orx_sram_256x64.sv
	if ( $(call lowpower_source_compare,$(LOWPOWER_DIR)/source_bad) ) > /dev/null; then \
	  echo "lowpower-source-check-fails: a changed copy compared equal"; exit 1; fi
	echo "lowpower-source-check-fails: the changed copy differs, as it must"

# Scripts of the low-power build beyond release 1.4's
LOWPOWER_FLOW_SCRIPTS = flow/lowpower/cts_prepare.tcl flow/lowpower/cts_finish.tcl

# Bump feed points, as release 1.4's
LOWPOWER_POWER = signoff/$(TOP)_lowpower.power.toml
lowpower_bump_sources = BUMP_VDD_ORIGIN="$(COMPACT_BUMP_ORIGIN)" SOURCES_TARGET="GRADE=lowpower lowpower-power-sources" $(call bump_sources,$(1),$(2))
.PHONY: lowpower-power-sources lowpower-power-check
ifeq ($(GRADE),lowpower)
lowpower-power-sources: $(FLOORPLAN_DIR)/results/2_floorplan.odb
	$(call lowpower_bump_sources,$<,$(PROJECT)/$(LOWPOWER_POWER))

# The committed feed points must equal those written afresh from the rebuilt floorplan
lowpower-power-check: $(FLOORPLAN_DIR)/results/2_floorplan.odb
	mkdir -p $(REPORT_DIR)
	$(call lowpower_bump_sources,$<,$(REPORT_DIR)/$(TOP)_lowpower.power.toml) > /dev/null
	@if cmp -s $(REPORT_DIR)/$(TOP)_lowpower.power.toml $(LOWPOWER_POWER); then echo "lowpower-power-check: $(LOWPOWER_POWER) equals the rebuilt floorplan's"; \
	else echo "lowpower-power-check: $(LOWPOWER_POWER) differs from the rebuilt floorplan's"; exit 1; fi

# Floorplan check of release 1.4's plan
floorplan_check = STAGE_DEF=$(2) STAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" STAGE_CONFIG="$(3)" \
  $(call run_layout_script,$(PROJECT)/scripts/check_floorplan_compact.tcl,$(1)/check_floorplan.log)
endif

# Pins of the hand-off abstract
# Release 1.5 replaces release 1.4, so the abstracts that the hand-off writes must have the same size and pins.
.PHONY: lowpower-lef-pins lowpower-lef-pins-fails
lowpower-lef-pins:
	$(PYTHON) scripts/lef_pins.py $(BUILD)/handoff_compact/$(TOP).lef $(BUILD)/handoff_lowpower/$(TOP).lef

# The comparison must fail on a copy of release 1.5's abstract with one pin moved by one track
lowpower-lef-pins-fails:
	mkdir -p $(LOWPOWER_DIR)/lef_bad
	awk '/^  PIN cor_i\[3\]$$/ { pin = 1 } pin && $$1 == "RECT" { printf "        RECT %s %.3f %s %.3f ;\n", $$2, $$3 + 0.054, $$4, $$5 + 0.054; pin = 0; moved = 1; next } \
	  { print } END { exit !moved }' $(BUILD)/handoff_lowpower/$(TOP).lef > $(LOWPOWER_DIR)/lef_bad/$(TOP).lef
	if $(PYTHON) scripts/lef_pins.py $(BUILD)/handoff_compact/$(TOP).lef $(LOWPOWER_DIR)/lef_bad/$(TOP).lef; then \
	  echo "lowpower-lef-pins-fails: a moved pin passed"; exit 1; fi
	echo "lowpower-lef-pins-fails: the comparison failed on a moved pin, as it must"

# Flow power estimate of a stage's layout, to steer by: STAGE=place, grt or eco
POWER_ESTIMATE_STAGE ?= grt
power_estimate_db_place = $(PLACE_DIR)/results/3_place.odb
power_estimate_db_grt = $(GRT_DIR)/results/5_1_grt.odb
power_estimate_db_eco = $(ECO_DIR)/results/6_final.odb
.PHONY: power-estimate
power-estimate:
	mkdir -p $(STAGE_ROOT)/power_estimate/$(POWER_ESTIMATE_STAGE)
	STAGE_DB=$(power_estimate_db_$(POWER_ESTIMATE_STAGE)) STAGE_SDC=$(FLOW_SDC) STAGE_RC=$(PLATFORM_DIR)/setRC.tcl SLOW_LIBS="$(SLOW_LIBS)" \
	  STAGE_REPORTS=$(STAGE_ROOT)/power_estimate/$(POWER_ESTIMATE_STAGE) \
	  $(call run_layout_script,$(PROJECT)/flow/power_estimate.tcl,$(STAGE_ROOT)/power_estimate/$(POWER_ESTIMATE_STAGE)/power_estimate.log)

# Formal properties of the low-power build
# The sets of release 1.4 run on the build's copy of rtl/ and formal/. Its RTL differs from release 1.4's only
# in the RAM wrappers, which no set reads, so the failing copies of release 1.3 (make metal-eco-properties-fails)
# stand for these sets too.
.PHONY: lowpower-properties
lowpower-properties: private PROPERTY_DIR = $(LOWPOWER_DIR)/properties
lowpower-properties: private PROPERTY_SOURCE = $(LOWPOWER_SOURCE)
lowpower-properties: $(LOWPOWER_SOURCE)/design.json
	$(every_property)
