# Release 1.3: the metal-only ECO of revision 0x03 on the routed database of release 1.2

# Patched sources of revision 0x03
# A copy of the frozen RTL, testbench and formal files with release 1.1's patches and then those in metal_eco/
# applied in order, and a design description that names the copy and gives clk the grade's period. The bench
# patch checks revision 0x03 inside the runs registers and both_resets, since the sign-off takes at most 12
# runs; its tests headroom and core_reset_minimum run the same checks alone.
METAL_DIR := $(BUILD)/metal_eco
METAL_SOURCE := $(METAL_DIR)/source
METAL_SOURCE_REL := $(patsubst $(PROJECT)/%,%,$(abspath $(METAL_SOURCE)))
METAL_PATCHES = $(FECO_PATCHES) $(sort $(wildcard metal_eco/*.patch))
METAL_SOURCE_INPUTS = $(METAL_PATCHES) $(DESIGN_JSON) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/pending formal/*) \
  scripts/eco_design.py GRADE_PERIOD=$(GRADE_PERIOD)
METAL_RTL_FILES := $(addprefix $(METAL_SOURCE_REL)/,$(FROZEN_RTL_FILES))
.PHONY: metal-eco-source
metal-eco-source: $(METAL_SOURCE)/design.json
$(METAL_SOURCE).sha256: FORCE
	@$(STAMP) $@ $(METAL_SOURCE_INPUTS)
$(METAL_SOURCE)/design.json $(METAL_RTL_FILES) &: $(METAL_SOURCE).sha256
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r rtl tb formal $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do echo "metal-eco-source: applying $$patch"; patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(METAL_SOURCE_REL) $(METAL_SOURCE)/design.json --clock clk=$(GRADE_PERIOD)

# The same sources at release 1.1's period, for the mutant run that stands in for the grade's
METAL_SLOW_SOURCE := $(METAL_DIR)/source_889
.PHONY: metal-eco-source-889
metal-eco-source-889: $(METAL_SLOW_SOURCE)/design.json
$(METAL_SLOW_SOURCE)/design.json: $(METAL_SOURCE)/design.json
	mkdir -p $(METAL_SLOW_SOURCE)
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(METAL_SOURCE_REL) $@

# Synthesis of revision 0x03 at the grade's period with the frozen synthesis script
# The netlist is the reference of the sign-off's equivalence check. The layout is not built from it.
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_SYNTH_INPUTS = $(METAL_SOURCE)/design.json $(METAL_RTL_FILES) tools/synth.tcl tools/flow.mk flow/libraries.mk $(FLOW_SDC) \
  CORE_PERIOD=$(GRADE_PERIOD) THREADS=$(THREADS)
.PHONY: metal-eco-synth
metal-eco-synth: $(METAL_SYNTH_DIR)/$(TOP).v
$(METAL_SYNTH_DIR).sha256: FORCE | $(METAL_SOURCE)/design.json
	@$(STAMP) $@ $(METAL_SYNTH_INPUTS)
$(METAL_SYNTH_DIR)/$(TOP).v: private RTL_FILES = $(METAL_RTL_FILES)
$(METAL_SYNTH_DIR)/$(TOP).v: export CORE_PERIOD = $(GRADE_PERIOD)
$(METAL_SYNTH_DIR)/$(TOP).v: $(METAL_SYNTH_DIR).sha256
	$(call run_synthesis,$(METAL_SYNTH_DIR))

# Layout of release 1.3
# The stages run under GRADE=fast, since they start from the grade's routed database, which make rebuilds
# from committed files where it is missing.
METAL_START_DIR = $(GRADE_DIR)/eco
METAL_TAPS_DIR = $(METAL_DIR)/taps
METAL_PATCH_DIR = $(METAL_DIR)/patch
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_REPORT_DIR = $(METAL_DIR)/reports
.PHONY: metal-eco-taps metal-eco-patch metal-eco
ifeq ($(GRADE),fast)

# Nets of release 1.2 that carry the functions that the change taps
$(METAL_TAPS_DIR).sha256: FORCE | $(METAL_START_DIR)/$(TOP).gds
	@$(STAMP) $@ $(METAL_START_DIR)/results/6_final.odb scripts/scan_shift/write_netlist.tcl scripts/eco_taps.py $(SLOW_LIBS) \
	  tools/flow.mk THREADS=$(THREADS)
$(METAL_TAPS_DIR)/taps.tcl: $(METAL_TAPS_DIR).sha256
	rm -rf $(METAL_TAPS_DIR) && mkdir -p $(METAL_TAPS_DIR)
	STAGE_DB=$(METAL_START_DIR)/results/6_final.odb STAGE_NETLIST=$(METAL_TAPS_DIR)/start.v \
	  $(call run_layout_script,$(PROJECT)/scripts/scan_shift/write_netlist.tcl,$(METAL_TAPS_DIR)/write_netlist.log)
	$(PYTHON) scripts/eco_taps.py $(METAL_TAPS_DIR)/start.v --liberty $(SLOW_LIBS) --taps $@ --report $(METAL_TAPS_DIR)/taps.txt
metal-eco-taps: $(METAL_TAPS_DIR)/taps.tcl

# The change from spare cells, rerouted incrementally, with the flow's final steps, the GDS and the extraction
METAL_PATCH_INPUTS = $(METAL_START_DIR)/results/6_final.odb $(METAL_START_DIR)/$(TOP).spef $(METAL_TAPS_DIR)/taps.tcl $(FLOW_SDC) \
  flow/metal_eco.tcl flow/route_layers.tcl $(FLOW_SETTINGS) flow/upper_layers_rc.tcl flow/final_report.tcl flow/extract.tcl \
  flow/via_resistance.tcl tools/flow.mk THREADS=$(THREADS)
$(METAL_PATCH_DIR).sha256: FORCE | $(METAL_TAPS_DIR)/taps.tcl
	@$(STAMP) $@ $(METAL_PATCH_INPUTS)
$(METAL_PATCH_DIR)/$(TOP).gds: $(METAL_PATCH_DIR).sha256
	rm -rf $(METAL_PATCH_DIR) && mkdir -p $(METAL_PATCH_DIR)/results $(METAL_PATCH_DIR)/reports $(METAL_PATCH_DIR)/logs
	STAGE_DB=$(METAL_START_DIR)/results/6_final.odb STAGE_SPEF=$(METAL_START_DIR)/$(TOP).spef STAGE_SDC=$(FLOW_SDC) \
	  STAGE_TAPS=$(METAL_TAPS_DIR)/taps.tcl STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_REPORTS=$(METAL_PATCH_DIR)/reports \
	  STAGE_ECO_DB=$(METAL_PATCH_DIR)/results/5_route.odb SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/metal_eco.tcl,$(METAL_PATCH_DIR)/logs/metal_eco.log)
	cp $(METAL_START_DIR)/results/6_final.sdc $(METAL_PATCH_DIR)/results/5_route.sdc
	$(call orfs,$(METAL_PATCH_DIR)) do-finish do-gds
	$(call finish_layout,$(METAL_PATCH_DIR))
metal-eco-patch: $(METAL_PATCH_DIR)/$(TOP).gds

# The metal-only repair of setup and hold, then the before-and-after timing of both modes
METAL_LAYOUT_INPUTS = $(METAL_PATCH_DIR)/results/6_final.odb $(METAL_PATCH_DIR)/$(TOP).spef $(FLOW_SDC) constraints/$(TOP).func.sdc \
  constraints/$(TOP).shift.sdc flow/metal_eco_repair.tcl flow/eco.mk flow/eco_timing.tcl flow/route_layers.tcl $(FLOW_SETTINGS) \
  flow/upper_layers_rc.tcl flow/final_report.tcl flow/extract.tcl flow/via_resistance.tcl scripts/eco_summary.py tools/flow.mk \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) THREADS=$(THREADS)
$(METAL_LAYOUT_DIR).sha256: FORCE | $(METAL_PATCH_DIR)/$(TOP).gds
	@$(STAMP) $@ $(METAL_LAYOUT_INPUTS)
$(METAL_LAYOUT_DIR)/$(TOP).gds: $(METAL_LAYOUT_DIR).sha256
	rm -rf $(METAL_LAYOUT_DIR) && mkdir -p $(METAL_LAYOUT_DIR)/results $(METAL_LAYOUT_DIR)/reports $(METAL_LAYOUT_DIR)/logs
	STAGE_DB=$(METAL_PATCH_DIR)/results/6_final.odb STAGE_SPEF=$(METAL_PATCH_DIR)/$(TOP).spef STAGE_SDC=$(FLOW_SDC) \
	  STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_REPORTS=$(METAL_LAYOUT_DIR)/reports STAGE_ECO_DB=$(METAL_LAYOUT_DIR)/results/5_route.odb \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/metal_eco_repair.tcl,$(METAL_LAYOUT_DIR)/logs/metal_eco_repair.log)
	if [ "$$(cat $(METAL_LAYOUT_DIR)/reports/metal_eco_changed)" = 1 ]; then \
	  cp $(METAL_PATCH_DIR)/results/5_route.sdc $(METAL_LAYOUT_DIR)/results/ && $(call orfs,$(METAL_LAYOUT_DIR)) do-finish do-gds; \
	else \
	  cp $(METAL_PATCH_DIR)/results/6_final.odb $(METAL_PATCH_DIR)/results/6_final.def $(METAL_PATCH_DIR)/results/6_final.gds \
	    $(METAL_PATCH_DIR)/results/6_final.sdc $(METAL_LAYOUT_DIR)/results/; \
	fi
	$(call finish_layout,$(METAL_LAYOUT_DIR))
	rm -rf $(METAL_REPORT_DIR) && mkdir -p $(METAL_REPORT_DIR)
	$(foreach mode,func shift,$(call eco_timing,$(METAL_REPORT_DIR),$(METAL_START_DIR)/results/6_final.odb,$(METAL_START_DIR)/$(TOP).spef,$(mode),before);)
	$(foreach mode,func shift,$(call eco_timing,$(METAL_REPORT_DIR),$(METAL_LAYOUT_DIR)/results/6_final.odb,$(METAL_LAYOUT_DIR)/$(TOP).spef,$(mode),after);)
	$(PYTHON) scripts/eco_summary.py $(METAL_REPORT_DIR) $(METAL_PATCH_DIR)/reports/metal_eco_summary.txt $(METAL_LAYOUT_DIR)/reports/metal_eco_repair.txt
metal-eco: $(METAL_LAYOUT_DIR)/$(TOP).gds

# Mask list of release 1.3 against release 1.2
# A layer-by-layer comparison of the two GDS files lists the masks that change, and fails on a front-end layer or
# on a layer that the sign-off configuration keeps.
MASK_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
MASK_BAD_DIR = $(METAL_DIR)/mask_list_bad
mask_list = $(MASK_PYTHON) scripts/mask_list.py $(1) $(2) $(TOP) signoff/teaberry_orx_fast_eco.toml $(3) \
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --threads 4
.PHONY: mask-list mask-list-fails
mask-list: $(METAL_LAYOUT_DIR)/$(TOP).gds
	mkdir -p $(METAL_REPORT_DIR)
	$(call mask_list,$(METAL_START_DIR)/$(TOP).gds,$(METAL_LAYOUT_DIR)/$(TOP).gds,$(METAL_REPORT_DIR)/mask_list.txt)

# The check must fail on release 1.2 with one cell moved by a site, and name a front-end layer
mask-list-fails: $(METAL_START_DIR)/$(TOP).gds
	rm -rf $(MASK_BAD_DIR) && mkdir -p $(MASK_BAD_DIR)
	$(MASK_PYTHON) tests/masks/make_bad.py $(METAL_START_DIR)/$(TOP).gds $(MASK_BAD_DIR)/moved_cell.gds $(TOP)
	if $(call mask_list,$(METAL_START_DIR)/$(TOP).gds,$(MASK_BAD_DIR)/moved_cell.gds,$(MASK_BAD_DIR)/mask_list.txt) \
	  > $(MASK_BAD_DIR)/output.txt; then \
	  cat $(MASK_BAD_DIR)/output.txt; echo "mask-list-fails: the check passed a moved cell"; exit 1; fi
	grep "^FAIL: front-end layer" $(MASK_BAD_DIR)/output.txt || \
	  { echo "mask-list-fails: the check failed without naming a front-end layer"; exit 1; }
	echo "mask-list-fails: the check failed on the moved cell and named front-end layers, as it must"

endif

# Scan chains of release 1.3 against release 1.2's
# The spare flops keep their places in the chains, so the traced chains, flop by flop, must equal the grade's.
METAL_CHAINS_DIR = $(METAL_DIR)/chains
chain_list = tail -n +2 $(1)
.PHONY: metal-chain-order metal-chain-order-fails
metal-chain-order:
	$(MAKE) --no-print-directory GRADE=fast LAYOUT=fast SIM_STAGE=final scan-shift
	$(MAKE) --no-print-directory GRADE=fast LAYOUT=metal SIM_STAGE=final scan-shift
	mkdir -p $(METAL_CHAINS_DIR)
	$(call chain_list,$(BUILD)/scan_shift_fast/chains.txt) > $(METAL_CHAINS_DIR)/fast.txt
	$(call chain_list,$(BUILD)/scan_shift_metal/chains.txt) > $(METAL_CHAINS_DIR)/metal.txt
	if ! cmp -s $(METAL_CHAINS_DIR)/fast.txt $(METAL_CHAINS_DIR)/metal.txt; then \
	  diff $(METAL_CHAINS_DIR)/fast.txt $(METAL_CHAINS_DIR)/metal.txt | head; echo "metal-chain-order: the chains differ from release 1.2's"; exit 1; fi
	echo "metal-chain-order: the chains of release 1.3 equal release 1.2's, $$(grep -c '^chain [0-9]*,' $(METAL_CHAINS_DIR)/metal.txt) chains"

# The comparison must fail on a copy of the chains with two neighbouring flops swapped
metal-chain-order-fails: metal-chain-order
	awk 'NR == 20 { first = $$0; next } NR == 21 { split(first, held, " "); print held[1], held[2], $$3; print $$1, $$2, held[3]; next } { print }' \
	  $(METAL_CHAINS_DIR)/metal.txt > $(METAL_CHAINS_DIR)/swapped.txt
	if cmp -s $(METAL_CHAINS_DIR)/fast.txt $(METAL_CHAINS_DIR)/swapped.txt; then echo "metal-chain-order-fails: a swapped copy compared equal"; exit 1; fi
	echo "metal-chain-order-fails: the swapped copy differs, as it must"

# The verdict script must refuse an open item whose pending row is not a fault of the sign-off command: one whose
# row is not a 'tool:' row, and a failing gatesim item of the grade beside the two runs that the 'tool:' rows name
.PHONY: verdict-fails
verdict-fails:
	if $(PYTHON) scripts/verdict.py tests/verdict/open_not_tool.json; then echo "verdict-fails: an open item without 'tool:' passed"; exit 1; fi
	echo "verdict-fails: the open item without 'tool:' failed, as it must"
	if $(PYTHON) scripts/verdict.py tests/verdict/second_gatesim_item.json; then echo "verdict-fails: a second failing gatesim item passed"; exit 1; fi
	echo "verdict-fails: the report with a second failing gatesim item failed, as it must"

# Spare selection of release 1.3 on the placed grade
# The taps are found in the placed netlist, and the ECO chooses and connects its spares without routing, so CI
# sees the circuit fit the spares before the grade is routed.
METAL_SELECT_DIR = $(METAL_DIR)/selection
.PHONY: metal-eco-selection
ifeq ($(GRADE),fast)
metal-eco-selection: $(PLACE_DIR)/$(TOP).def
	rm -rf $(METAL_SELECT_DIR) && mkdir -p $(METAL_SELECT_DIR)
	STAGE_DB=$(PLACE_DIR)/results/3_place.odb STAGE_NETLIST=$(METAL_SELECT_DIR)/placed.v \
	  $(call run_layout_script,$(PROJECT)/scripts/scan_shift/write_netlist.tcl,$(METAL_SELECT_DIR)/write_netlist.log)
	$(PYTHON) scripts/eco_taps.py $(METAL_SELECT_DIR)/placed.v --liberty $(SLOW_LIBS) --taps $(METAL_SELECT_DIR)/taps.tcl \
	  --report $(METAL_SELECT_DIR)/taps.txt
	STAGE_DB=$(PLACE_DIR)/results/3_place.odb STAGE_SDC=$(FLOW_SDC) STAGE_TAPS=$(METAL_SELECT_DIR)/taps.tcl STAGE_SELECT_ONLY=1 \
	  STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_REPORTS=$(METAL_SELECT_DIR) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/metal_eco.tcl,$(METAL_SELECT_DIR)/metal_eco.log)
	grep -q "^chose and connected the spares" $(METAL_SELECT_DIR)/metal_eco.txt
endif

# Stand-in for the sign-off's mutant run on release 1.3
# The sign-off's simulator fails the bench's core_reset run at 813.8 ps on the RTL as Yosys reads it (tb/pending),
# so its mutant check runs on the same revision 0x03 RTL and bench at release 1.1's period of 889 ps.
METAL_MUTANTS_DIR = $(BUILD)/signoff/$(TOP)-fast-eco-889
METAL_MUTANT_CHECKS = lock,design,bench,coverage,mutants
.PHONY: metal-mutants
metal-mutants: $(METAL_SLOW_SOURCE)/design.json
	signoff run signoff/$(TOP)_fast_eco_889.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --only $(METAL_MUTANT_CHECKS) --out $(METAL_MUTANTS_DIR)
	$(PYTHON) scripts/verdict.py $(METAL_MUTANTS_DIR)/report.json $(METAL_MUTANT_CHECKS)

# Abstract of release 1.3 against release 1.2's
# The ECO keeps every pin, so the abstracts that the hand-off writes must have the same size and pins.
.PHONY: metal-lef-pins metal-lef-pins-fails
metal-lef-pins:
	$(PYTHON) scripts/lef_pins.py $(BUILD)/handoff_fast/$(TOP).lef $(BUILD)/handoff_metal/$(TOP).lef

# The comparison must fail on a copy of release 1.3's abstract with one pin moved by one track
metal-lef-pins-fails:
	mkdir -p $(METAL_DIR)/lef_bad
	grep -q 'RECT  0 119.808 0.084 119.832 ;' $(BUILD)/handoff_metal/$(TOP).lef
	sed 's/RECT  0 119.808 0.084 119.832 ;/RECT  0 119.862 0.084 119.886 ;/' $(BUILD)/handoff_metal/$(TOP).lef > $(METAL_DIR)/lef_bad/$(TOP).lef
	if $(PYTHON) scripts/lef_pins.py $(BUILD)/handoff_fast/$(TOP).lef $(METAL_DIR)/lef_bad/$(TOP).lef; then \
	  echo "metal-lef-pins-fails: a moved pin passed"; exit 1; fi
	echo "metal-lef-pins-fails: the comparison failed on a moved pin, as it must"
