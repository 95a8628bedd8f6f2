# Tool commands of the build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
STA ?= sta
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

include $(PROJECT)/flow/libraries.mk

# Libraries at SS
# The RVT sequential library holds the clock gate that the RTL names; no other RVT cell is mapped.
cell_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)
SYNTH_LIBS = $(call cell_libs,SS,$(SYNTH_THRESHOLDS)) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SRAM_LIBS)
SLOW_LIBS = $(call cell_libs,SS,$(LAYOUT_THRESHOLDS)) $(SRAM_LIBS)
FAST_LIBS = $(call cell_libs,FF,$(LAYOUT_THRESHOLDS)) $(SRAM_LIBS)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(LAYOUT_THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# Synthesis with gatesyn
# $(1) is the output folder; the RTL comes from RTL_FILES.
define run_synthesis
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE_CELLS) *_ASAP7_75t_R" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_SDC=$(FLOW_SDC) \
	$(GATESYN) $(PROJECT)/tools/synth.tcl 2>&1 | tee $(1)/synth.log
	grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# OpenROAD-flow-scripts on laypnr
# The platform overwrites DONT_USE_CELLS, so it is given on the command line. $(1) is the stage's folder.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" \
  WORK_HOME=$(1) RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects

# Run an OpenROAD script in laypnr
# $(1) is the script, $(2) its log; the caller's variables go in the environment.
run_layout_script = $(LAYPNR) -no_init -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# Run an OpenROAD script in openroad, which can draw
run_picture_script = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# Run an OpenROAD script in openroad, which reads LEF as an integrator's tools do
run_openroad_script = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# Run a timing script in sta
run_timing_script = $(STA) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2)

# Floorplan stage
# $(1) is the stage's folder, $(2) the netlist.
define run_floorplan
	rm -rf $(1) && mkdir -p $(1)/results
	cp $(2) $(1)/results/1_2_yosys.v
	cp $(FLOW_SDC) $(1)/results/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth do-floorplan
	STAGE_DB=$(1)/results/2_floorplan.odb STAGE_DEF=$(1)/$(TOP).def \
	  $(call run_layout_script,$(PROJECT)/flow/write_def.tcl,$(1)/logs/write_def.log)
endef

# Placement stage, through global placement, resizing and legalization
# $(1) is the stage's folder, $(2) the floorplan's folder.
define run_place
	rm -rf $(1) && mkdir -p $(1)/results
	cp $(2)/results/2_floorplan.odb $(2)/results/2_floorplan.sdc $(2)/results/1_synth.sdc $(1)/results/
	$(call orfs,$(1)) do-place
	STAGE_DB=$(1)/results/3_place.odb STAGE_DEF=$(1)/$(TOP).def STAGE_NETLIST=$(1)/$(TOP).v \
	  $(call run_layout_script,$(PROJECT)/flow/write_def.tcl,$(1)/logs/write_def.log)
	STAGE_DB=$(1)/results/3_place.odb STAGE_SDC=$(FLOW_SDC) STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_REPORTS=$(1)/reports SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/report_place.tcl,$(1)/logs/report_place.log)
endef

# Clock tree stage, with timing repair in its hook
# $(1) is the stage's folder, $(2) the placement's folder.
define run_cts
	rm -rf $(1) && mkdir -p $(1)/results
	cp $(2)/results/3_place.odb $(2)/results/3_place.sdc $(1)/results/
	$(call orfs,$(1)) do-cts
	STAGE_DB=$(1)/results/4_cts.odb STAGE_DEF=$(1)/$(TOP).def \
	  $(call run_layout_script,$(PROJECT)/flow/write_def.tcl,$(1)/logs/write_def.log)
endef

# Global route stage, with repair on the global routes
# $(1) is the stage's folder, $(2) the clock tree's folder.
define run_grt
	rm -rf $(1) && mkdir -p $(1)/results
	cp $(2)/results/4_cts.odb $(2)/results/4_cts.sdc $(1)/results/
	$(call orfs,$(1)) do-5_1_grt
endef

# Detailed route stage, with antenna repair and fill cells
# $(1) is the stage's folder, $(2) the global route's folder.
define run_route
	rm -rf $(1) && mkdir -p $(1)/results
	cp $(2)/results/5_1_grt.odb $(2)/results/5_1_grt.sdc $(1)/results/
	$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

# Final stage: the flow's report, the DEF, the merged GDS, extraction and timing at both corners
# $(1) is the stage's folder, $(2) the detailed route's folder.
define run_final
	rm -rf $(1) && mkdir -p $(1)/results
	cp $(2)/results/5_route.odb $(2)/results/5_route.sdc $(1)/results/
	$(call orfs,$(1)) do-finish do-gds
	$(call finish_layout,$(1))
endef

# Copies of the final DEF and GDS, their extraction and the flow's timing report
# $(1) is the stage's folder, which holds results/6_final.*.
define finish_layout
	cp $(1)/results/6_final.def $(1)/$(TOP).def
	cp $(1)/results/6_final.gds $(1)/$(TOP).gds
	$(call extract_layout,$(1)/logs,$(1)/$(TOP).def,$(1)/$(TOP).spef)
	STAGE_DB=$(1)/results/6_final.odb STAGE_SDC=$(FLOW_SDC) STAGE_REPORTS=$(1)/reports STAGE_SPEF=$(1)/$(TOP).spef \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/final_report.tcl,$(1)/logs/final_report.log)
endef

# Extraction of a routed layout in openroad
# The router's extraction leaves the cuts' resistance out, so openroad extracts from the DEF.
# $(1) is the folder of its log, $(2) the DEF and $(3) the SPEF written.
extract_layout = mkdir -p $(1) && STAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" STAGE_DEF=$(2) STAGE_RC=$(PLATFORM_DIR)/setRC.tcl \
  STAGE_RULES=$(PLATFORM_DIR)/rcx_patterns.rules STAGE_SPEF=$(3) \
  $(call run_openroad_script,$(PROJECT)/flow/extract.tcl,$(1)/extract.log)

# Timing of one mode, sign-off constraints, both corners
# $(1) is the report folder, $(2) the database, $(3) its SPEF, $(4) the mode and $(5) a tag for the files.
eco_timing = STAGE_DB=$(2) STAGE_SPEF=$(3) STAGE_MODE=$(4) STAGE_TAG=$(5) STAGE_SDC=$(PROJECT)/constraints/$(TOP).$(4).sdc \
  STAGE_REPORTS=$(1) STAGE_SETUP_WINDOW=$(ECO_REPORT_WINDOW) STAGE_HOLD_WINDOW=$(ECO_REPORT_WINDOW) \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  $(call run_layout_script,$(PROJECT)/flow/eco_timing.tcl,$(1)/$(5)_$(4).log)

# Post-route ECO on the final layout
# Both modes are timed before and after. Where the repair changed the layout, the flow's finishing steps, the
# extraction and the report run again; otherwise the final stage's files are taken as they are.
# $(1) is the stage's folder, $(2) the final stage's folder.
define run_eco
	rm -rf $(1) && mkdir -p $(1)/results $(1)/reports $(1)/logs
	$(foreach mode,func shift,$(call eco_timing,$(1)/reports,$(2)/results/6_final.odb,$(2)/$(TOP).spef,$(mode),before);)
	STAGE_DB=$(2)/results/6_final.odb STAGE_SPEF=$(2)/$(TOP).spef STAGE_SDC=$(FLOW_SDC) STAGE_REPORTS=$(1)/reports \
	  STAGE_ECO_DB=$(1)/results/5_route.odb STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_DONT_USE="$(FLOW_DONT_USE_CELLS)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LOCK_CELLS=$(ECO_LOCK_CELLS) \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/eco.tcl,$(1)/logs/eco.log)
	if [ "$$(cat $(1)/reports/eco_changed)" = 1 ]; then \
	  cp $(2)/results/5_route.sdc $(1)/results/ && $(call orfs,$(1)) do-finish do-gds; \
	else \
	  cp $(2)/results/6_final.odb $(2)/results/6_final.def $(2)/results/6_final.gds $(2)/results/6_final.sdc $(1)/results/; \
	fi
	$(call finish_layout,$(1))
	$(foreach mode,func shift,$(call eco_timing,$(1)/reports,$(1)/results/6_final.odb,$(1)/$(TOP).spef,$(mode),after);)
	$(PYTHON) $(PROJECT)/scripts/eco_summary.py $(1)/reports
endef

# Register inputs whose function differs between the patched and the frozen netlist
# eqcheck pairs the registers by name and compares each one's next state. With new registers the run ends
# undecided (exit 2), and its diagnosis lists the points that differ; tools/differing_points.py reads it and
# stops on anything else. eqcheck refuses paths through links, so it runs in the folder's real path.
# $(1) is the work folder, $(2) the patched netlist, $(3) the frozen netlist and $(4) the list written.
define compare_netlists
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/patched.v
	cp $(3) $(1)/in/frozen.v
	cd $$(realpath $(1)) && status=0 && { $(EQCHECK) in/patched.v in/frozen.v --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --paired --clock clk --clock pclk --threads $(THREADS) --wall 1800 --report report.json --log eqcheck_detail.log \
	  > eqcheck.log 2>&1 || status=$$?; } && cat eqcheck.log && echo "compare_netlists: eqcheck exit $$status"
	$(PYTHON) $(PROJECT)/tools/differing_points.py $(1)/report.json $(4)
endef

# Functional ECO on a routed database
# The cones of the patched netlist go into the layout, the touched nets are rerouted incrementally, and the
# flow's finishing steps, the GDS and the extraction follow.
# $(1) is the stage's folder, $(2) the folder of the start layout and $(3) the cones.
define run_functional_eco
	rm -rf $(1) && mkdir -p $(1)/results $(1)/reports $(1)/logs
	STAGE_DB=$(2)/results/6_final.odb STAGE_SPEF=$(2)/$(TOP).spef STAGE_SDC=$(FLOW_SDC) STAGE_CONES=$(3) \
	  STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_REPORTS=$(1)/reports STAGE_ECO_DB=$(1)/results/5_route.odb \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/functional_eco.tcl,$(1)/logs/functional_eco.log)
	cp $(2)/results/6_final.sdc $(1)/results/5_route.sdc
	$(call orfs,$(1)) do-finish do-gds
	$(call finish_layout,$(1))
endef

# Power-grid analysis of the floorplan
define run_grid_analysis
	mkdir -p $(1)
	STAGE_DB=$(2)/results/2_floorplan.odb STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_REPORTS=$(1) SLOW_LIBS="$(SLOW_LIBS)" \
	  $(call run_layout_script,$(PROJECT)/flow/grid_analysis.tcl,$(1)/grid_analysis.log)
endef

# CI checks of the placed design
# $(1) is the folder of its log, $(2) the placement's folder and $(3) the constraints.
flow_checks = STAGE_DB=$(2)/results/3_place.odb STAGE_SDC=$(3) STAGE_RC=$(PLATFORM_DIR)/setRC.tcl SLOW_LIBS="$(SLOW_LIBS)" \
  $(call run_layout_script,$(PROJECT)/flow/ci_checks.tcl,$(1)/ci_checks.log)

# Layout picture of the placed design
define run_picture
	STAGE_DEF=$(2)/$(TOP).def STAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" STAGE_IMAGES=$(1) \
	  $(call run_picture_script,$(PROJECT)/flow/picture.tcl,$(1)/picture.log)
endef

# Clock report of the final layout at one corner
# $(1) is the report folder, $(2) the database, $(3) the corner (slow or fast) and $(4) its libraries; a fifth
# argument names the parasitics, without which placement estimates are used.
clock_report = STAGE_DB=$(2) STAGE_CORNER=$(3) STAGE_LIBS="$(4)" STAGE_SDC=$(FLOW_SDC) STAGE_REPORTS=$(1) \
  STAGE_RC=$(PLATFORM_DIR)/setRC.tcl $(if $(5),STAGE_SPEF=$(5)) \
  $(call run_layout_script,$(PROJECT)/flow/clock_report.tcl,$(1)/clock_report_$(3).log)

# Physical report of the final layout
# $(1) is the report folder, $(2) the database.
physical_report = STAGE_DB=$(2) STAGE_REPORTS=$(1) $(call run_layout_script,$(PROJECT)/flow/physical_report.tcl,$(1)/physical_report.log)

# Bad input for a report: $(1) is the generator, $(2) the database it reads and $(3) the one it writes
make_bad_layout = STAGE_DB=$(2) BAD_DB=$(3) $(call run_layout_script,$(1),$(dir $(3))make_bad.log)

# Bump feed points of the drop analysis
# $(1) is the database, $(2) the file written.
bump_sources = STAGE_DB=$(1) SOURCES_FILE=$(2) $(call run_layout_script,$(PROJECT)/flow/bump_sources.tcl,$(dir $(2))bump_sources.log)

# Floorplan check
# $(1) is the folder of its log, $(2) the DEF and $(3) the flow settings.
floorplan_check = STAGE_DEF=$(2) STAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" STAGE_CONFIG="$(3)" \
  $(call run_layout_script,$(PROJECT)/scripts/check_floorplan.tcl,$(1)/check_floorplan.log)

# Picture of the final layout
# $(1) is the folder of its log, $(2) the final DEF and $(3) the picture.
layout_picture = STAGE_DEF=$(2) STAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" STAGE_IMAGE=$(3) \
  $(call run_picture_script,$(PROJECT)/flow/layout_picture.tcl,$(1)/layout_picture.log)

# Hand-off netlist and abstract
# $(1) is the hand-off folder, $(2) the folder of the logs and $(3) the final database.
handoff_views = STAGE_DB=$(3) STAGE_NETLIST=$(1)/$(TOP).v STAGE_LEF=$(1)/$(TOP).lef \
  $(call run_layout_script,$(PROJECT)/flow/handoff_views.tcl,$(2)/views.log)

# Libraries of a corner named ss, tt or ff
kit_corner = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
corner_libs = $(call cell_libs,$(call kit_corner,$(1)),$(LAYOUT_THRESHOLDS)) $(SRAM_LIBS)

# Hand-off timing view of one mode and corner, in a session that reads that corner alone
# $(1) is the hand-off folder, $(2) the folder of the logs, $(3) the final database, $(4) the mode, $(5) the
# corner and $(6) the constraints.
handoff_timing = STAGE_DB=$(3) STAGE_MODE=$(4) STAGE_CORNER=$(5) STAGE_LIBS="$(call corner_libs,$(5))" \
  STAGE_SPEF=$(1)/$(TOP)_$(5).spef STAGE_SDC=$(6) STAGE_LIBRARY=$(TOP)_$(4)_$(5) STAGE_MODEL=$(1)/$(TOP)_$(4)_$(5).lib \
  $(call run_layout_script,$(PROJECT)/flow/handoff_timing.tcl,$(2)/timing_$(4)_$(5).log)

# Mean clock arrival of one mode and corner, for the stand-alone constraints
# $(1) is the folder of the arrivals, $(2) the final database, $(3) the mode, $(4) the corner, $(5) its SPEF and
# $(6) the mode's constraints without their port budgets.
handoff_arrival = STAGE_DB=$(2) STAGE_MODE=$(3) STAGE_CORNER=$(4) STAGE_LIBS="$(call corner_libs,$(4))" \
  STAGE_SPEF=$(5) STAGE_SDC=$(6) STAGE_ARRIVAL=$(1)/arrival_$(3)_$(4).txt \
  $(call run_layout_script,$(PROJECT)/flow/handoff_arrival.tcl,$(1)/arrival_$(3)_$(4).log)

# Port timing of the routed block at one mode and corner, which the timing view must repeat
# $(1) is the check folder, $(2) the final database, $(3) the mode, $(4) the corner, $(5) its SPEF and $(6) the
# constraints.
handoff_block_figures = STAGE_DB=$(2) STAGE_MODE=$(3) STAGE_CORNER=$(4) \
  STAGE_LIBS="$(call corner_libs,$(4))" STAGE_SPEF=$(5) STAGE_SDC=$(6) STAGE_FIGURES=$(1)/block_$(3)_$(4).txt \
  $(call run_layout_script,$(PROJECT)/flow/handoff_block_timing.tcl,$(1)/block_$(3)_$(4).log)

# Check of a timing view in sta against the block's port timing
# $(1) is the check folder, $(2) the view, $(3) the mode, $(4) the corner, $(5) the netlist, $(6) the
# constraints and $(7) the block's figures.
handoff_model_check = STAGE_TOP=$(TOP) STAGE_MODEL=$(2) STAGE_MODE=$(3) STAGE_CORNER=$(4) \
  STAGE_SRAM_LIBS="$(SRAM_LIBS)" STAGE_NETLIST=$(5) STAGE_SDC=$(6) STAGE_FIGURES=$(7) \
  STAGE_WRAPPER=$(1)/wrapper_$(3)_$(4).v STAGE_REPORT=$(1)/model_$(3)_$(4).txt \
  $(call run_timing_script,$(PROJECT)/flow/handoff_check_model.tcl,$(1)/model_$(3)_$(4).log)

# Port slacks of the routed block at one corner under one set of constraints
# $(1) is the file of the slacks, $(2) the final database, $(3) the corner, $(4) its SPEF and $(5) the constraints.
handoff_sdc_slacks = STAGE_DB=$(2) STAGE_CORNER=$(3) STAGE_LIBS="$(call corner_libs,$(3))" \
  STAGE_SPEF=$(4) STAGE_SDC=$(5) STAGE_SLACKS=$(1) \
  $(call run_layout_script,$(PROJECT)/flow/handoff_sdc_slacks.tcl,$(basename $(1)).log)

# Check of the abstract in openroad
# $(1) is the check folder, $(2) the abstract, $(3) the netlist and $(4) the final DEF.
handoff_lef_check = STAGE_TOP=$(TOP) STAGE_TECH_LEF=$(TECH_LEF) STAGE_LEF=$(2) STAGE_NETLIST=$(3) STAGE_DEF=$(4) \
  STAGE_REPORT=$(1)/lef.txt $(call run_openroad_script,$(PROJECT)/flow/handoff_check_lef.tcl,$(1)/lef.log)

# A YAML list of quoted words
comma = ,
empty =
space = $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real folder with its inputs below.
# Scan is held off by scan_en = 0 and the scan outputs are taken off both designs.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/golden/reference.v --findings $(1)/golden/reference.found $(RTL_FILES) 2>&1 | tee $(1)/reference.log
	STAGE_DB=$(2)/results/3_place.odb STAGE_NETLIST=$(1)/candidate/$(TOP).v \
	  $(call run_layout_script,$(PROJECT)/flow/write_functional_netlist.tcl,$(1)/netlist.log)
	cp -r $(3) $(1)/golden/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(call yaml_list,$(SLOW_LIBS))|" -e 's|@THREADS@|$(THREADS)|' \
	  $(PROJECT)/tools/eqcheck.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
endef

# Check that the tools are installed
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "tools-present: $$tool is missing"; exit 1; }; \
	done
	@echo "tools-present: gatesyn, laypnr, eqcheck and poppy found"
