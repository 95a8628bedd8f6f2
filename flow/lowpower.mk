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

# Release 1.6 replaces release 1.5 in release 1.4's place, so its abstract must have release 1.4's size and pins too
.PHONY: wideram-lef-pins wideram-lef-pins-fails
wideram-lef-pins:
	$(PYTHON) scripts/lef_pins.py $(BUILD)/handoff_compact/$(TOP).lef $(BUILD)/handoff_wideram/$(TOP).lef

# The comparison must fail on a copy of release 1.6's abstract with one pin moved by one track
wideram-lef-pins-fails:
	mkdir -p $(WIDERAM_DIR)/lef_bad
	awk '/^  PIN ref_i\[3\]$$/ { pin = 1 } pin && $$1 == "RECT" { printf "        RECT %.3f %s %.3f %s ;\n", $$2 + 0.054, $$3, $$4 + 0.054, $$5; pin = 0; moved = 1; next } \
	  { print } END { exit !moved }' $(BUILD)/handoff_wideram/$(TOP).lef > $(WIDERAM_DIR)/lef_bad/$(TOP).lef
	if $(PYTHON) scripts/lef_pins.py $(BUILD)/handoff_compact/$(TOP).lef $(WIDERAM_DIR)/lef_bad/$(TOP).lef; then \
	  echo "wideram-lef-pins-fails: a moved pin passed"; exit 1; fi
	echo "wideram-lef-pins-fails: the comparison failed on a moved pin, as it must"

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

# The same sets on release 1.6's copy, whose patch changes the capture, the forward transform's source read, the
# accumulator and the RAM wrappers, none of which a set reads
.PHONY: wideram-properties
wideram-properties: private PROPERTY_DIR = $(WIDERAM_DIR)/properties
wideram-properties: private PROPERTY_SOURCE = $(WIDERAM_SOURCE)
wideram-properties: $(WIDERAM_SOURCE)/design.json
	$(every_property)

# RAM clock check of the builds with gated RAM clocks
# The workload run of the bench on a copy of the build's RTL, with a counter bound into every RAM wrapper. It
# passes where each macro gets a clock edge in exactly the cycles in which its chip enable is high, each RAM takes
# the accesses that the specification's schedule gives for the run's one capture and update, and the bench
# passes. The copy is taken from the build's source as it stands, so that the check never remakes a source that
# a running build reads. GRADE=wideram checks release 1.6's eight RAMs, GRADE=swapfix release 1.7's, and any
# other grade release 1.5's fifteen.
RAM_CLOCK_GRADE = $(or $(filter $(WIDE_GRADES),$(GRADE)),lowpower)
ram_clock_source_lowpower = $(LOWPOWER_SOURCE)
ram_clock_source_wideram = $(WIDERAM_SOURCE)
ram_clock_source_swapfix = $(SWAPFIX_SOURCE)
ram_clock_binds_lowpower = scripts/ram_clock/ram_clock_bind_256x128.sv
ram_clock_binds_wideram = scripts/ram_clock/ram_clock_bind_256x256.sv
ram_clock_binds_swapfix = $(ram_clock_binds_wideram)
ram_clock_rams_lowpower = --schedule release-1.5
ram_clock_rams_wideram = --rams u_cap_ref,u_cap_obs,u_spec_ref0,u_spec_obs0,u_spec_ref1,u_spec_obs1,u_corr,u_weight --schedule release-1.6
ram_clock_rams_swapfix = $(ram_clock_rams_wideram)
RAM_CLOCK_SOURCE = $(ram_clock_source_$(RAM_CLOCK_GRADE))
RAM_CLOCK_SOURCE_REL = $(patsubst $(PROJECT)/%,%,$(abspath $(RAM_CLOCK_SOURCE)))
RAM_CLOCK_DIR = $(BUILD)/$(RAM_CLOCK_GRADE)/ram_clock
RAM_CLOCK_DIR_REL = $(patsubst $(PROJECT)/%,%,$(abspath $(RAM_CLOCK_DIR)))
RAM_CLOCK_RUN = +test=workload +seed=1

# Copy the build's RTL and bench into $(1), with a design description of the copy
ram_clock_copy = test -f $(RAM_CLOCK_SOURCE)/design.json || { echo "ram-clock: no $(RAM_CLOCK_SOURCE_REL), make GRADE=$(RAM_CLOCK_GRADE) $(RAM_CLOCK_GRADE)-source first"; exit 1; }; \
  echo "ram-clock: copying $(RAM_CLOCK_SOURCE_REL) to $(1)"; \
  rm -rf $(1) && mkdir -p $(1) && cp -r $(RAM_CLOCK_SOURCE)/rtl $(RAM_CLOCK_SOURCE)/tb $(1)/ && \
  $(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(1) $(1)/design.json $(if $(filter $(WIDE_GRADES),$(RAM_CLOCK_GRADE)),&& $(PYTHON) scripts/wideram_design.py $(1)/design.json)

# Simulate the workload on the copy in $(1) and judge the counts
ram_clock_files = -I$(1)/tb \
  $$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["bench"]["files"] + design["files"]))' $(1)/design.json) \
  $(1)/rtl/models/*.v scripts/ram_clock/ram_clock_monitor.sv $(ram_clock_binds_$(RAM_CLOCK_GRADE)) $(RAM_CLOCK_RUN)
ram_clock_run = ( echo "ram-clock: simulating $(RAM_CLOCK_RUN) on $(1)"; status=0; \
  $(call simulate,$(1),teaberry_orx_tb,$(call ram_clock_files,$(1))) || status=$$?; \
  $(PYTHON) scripts/ram_clock/ram_clock_verdict.py $(1)/sim.log $$status $(ram_clock_rams_$(RAM_CLOCK_GRADE)) | tee $(1)/verdict.txt )

.PHONY: ram-clock-check ram-clock-check-fails
ram-clock-check:
	$(call ram_clock_copy,$(RAM_CLOCK_DIR_REL)/workload)
	$(call ram_clock_run,$(RAM_CLOCK_DIR_REL)/workload)

# The check must fail on a copy whose widest wrappers leave the gate open, on one whose 256 x 34 wrappers open
# the gate on the unregistered chip enable, a cycle before the macro sees it, and on one whose 256 x 64 wrappers
# hold their chip enable high. The early copy keeps equal totals of edges and accesses, so only the pairing of
# each edge with its cycle catches it. In the last copy every edge has its access, and only the schedule
# catches it; no output at the ports changes.
ram_clock_open_file_lowpower = orx_sram_256x128.sv
ram_clock_open_file_wideram = orx_sram_256x256.sv
ram_clock_open_file_swapfix = $(ram_clock_open_file_wideram)
ram_clock_open_rams_lowpower = u_corr_pow, u_corr_ref
ram_clock_open_rams_wideram = u_cap_ref, u_cap_obs, u_corr
ram_clock_open_rams_swapfix = $(ram_clock_open_rams_wideram)
ram-clock-check-fails:
	$(call ram_clock_copy,$(RAM_CLOCK_DIR_REL)/gate_open)
	grep -q '^    .enable      (macro_ce),$$' $(RAM_CLOCK_DIR)/gate_open/rtl/$(ram_clock_open_file_$(RAM_CLOCK_GRADE))
	sed -i "s/^    .enable      (macro_ce),$$/    .enable      (1'b1),/" $(RAM_CLOCK_DIR)/gate_open/rtl/$(ram_clock_open_file_$(RAM_CLOCK_GRADE))
	if $(call ram_clock_run,$(RAM_CLOCK_DIR_REL)/gate_open); then \
	  echo "ram-clock-check-fails: the check passed RAMs whose gate is always open"; exit 1; fi
	grep -qx "ram_clock: edges exceed accesses at $(ram_clock_open_rams_$(RAM_CLOCK_GRADE))" $(RAM_CLOCK_DIR)/gate_open/verdict.txt
	echo "ram-clock-check-fails: the check failed on the open gates of $(ram_clock_open_rams_$(RAM_CLOCK_GRADE)), as it must"
	$(call ram_clock_copy,$(RAM_CLOCK_DIR_REL)/early_clock)
	grep -q '^    .enable      (macro_ce),$$' $(RAM_CLOCK_DIR)/early_clock/rtl/orx_sram_256x34.sv
	sed -i "s/^    .enable      (macro_ce),$$/    .enable      (ce),/" $(RAM_CLOCK_DIR)/early_clock/rtl/orx_sram_256x34.sv
	if $(call ram_clock_run,$(RAM_CLOCK_DIR_REL)/early_clock); then \
	  echo "ram-clock-check-fails: the check passed RAMs clocked a cycle early"; exit 1; fi
	grep -qx "ram_clock: edges without an access at u_spec_ref0, u_spec_obs0, u_spec_ref1, u_spec_obs1" $(RAM_CLOCK_DIR)/early_clock/verdict.txt
	echo "ram-clock-check-fails: the check failed on u_spec_ref0, u_spec_obs0, u_spec_ref1 and u_spec_obs1 clocked a cycle early, as it must"
	$(call ram_clock_copy,$(RAM_CLOCK_DIR_REL)/always_enabled)
	grep -q '^      ce_q <= ce;$$' $(RAM_CLOCK_DIR)/always_enabled/rtl/orx_sram_256x64.sv
	sed -i "s/^      ce_q <= ce;$$/      ce_q <= 1'b1;/" $(RAM_CLOCK_DIR)/always_enabled/rtl/orx_sram_256x64.sv
	if $(call ram_clock_run,$(RAM_CLOCK_DIR_REL)/always_enabled); then \
	  echo "ram-clock-check-fails: the check passed 256 x 64 RAMs enabled in every cycle"; exit 1; fi
	grep -q "^ram_clock: accesses off the schedule at .*u_weight$$" $(RAM_CLOCK_DIR)/always_enabled/verdict.txt
	echo "ram-clock-check-fails: the check failed on the 256 x 64 RAMs enabled in every cycle, whose gates follow the enable, as it must"

# Pins of release 1.4
# The committed table must equal one written afresh from release 1.4's rebuilt layout.
LOWPOWER_PIN_TABLE = flow/pins_release_1_4.txt
LOWPOWER_PIN_TABLE_TITLE = Signal pins of release 1.4, from the final DEF of its layout
COMPACT_FINAL_DEF = $(COMPACT_DIR)/eco/$(TOP).def
.PHONY: lowpower-pin-table-check lowpower-pin-table-check-fails
lowpower-pin-table-check:
	test -f $(COMPACT_FINAL_DEF) || $(MAKE) --no-print-directory GRADE=compact eco
	mkdir -p $(LOWPOWER_DIR)/pin_table
	$(PYTHON) scripts/pin_table.py $(COMPACT_FINAL_DEF) $(LOWPOWER_DIR)/pin_table/pins.txt --title "$(LOWPOWER_PIN_TABLE_TITLE)"
	@if cmp -s $(LOWPOWER_DIR)/pin_table/pins.txt $(LOWPOWER_PIN_TABLE); then echo "lowpower-pin-table-check: $(LOWPOWER_PIN_TABLE) equals release 1.4's pins"; \
	else diff $(LOWPOWER_DIR)/pin_table/pins.txt $(LOWPOWER_PIN_TABLE) | head; echo "lowpower-pin-table-check: $(LOWPOWER_PIN_TABLE) differs from release 1.4's pins"; exit 1; fi

# The check must fail on a copy of release 1.4's DEF with one pin moved by one track
lowpower-pin-table-check-fails: lowpower-pin-table-check
	mkdir -p $(LOWPOWER_DIR)/pin_table/bad
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved, count = re.subn(r"(- cor_i\[3\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", lambda m: m.group(1) + m.group(2) + " " + str(int(m.group(3)) + 54), text, count=1, flags=re.S); \
	  sys.exit("no cor_i[3] pin") if count != 1 else open(sys.argv[2], "w").write(moved)' $(COMPACT_FINAL_DEF) $(LOWPOWER_DIR)/pin_table/bad/$(TOP).def
	$(PYTHON) scripts/pin_table.py $(LOWPOWER_DIR)/pin_table/bad/$(TOP).def $(LOWPOWER_DIR)/pin_table/bad/pins.txt --title "$(LOWPOWER_PIN_TABLE_TITLE)"
	if cmp -s $(LOWPOWER_DIR)/pin_table/bad/pins.txt $(LOWPOWER_PIN_TABLE); then echo "lowpower-pin-table-check-fails: a moved pin passed"; exit 1; fi
	echo "lowpower-pin-table-check-fails: the table differs on a moved pin, as it must"
