# RAM clock check on the final netlist of the builds with gated RAM clocks (releases 1.5, 1.6 and 1.7)

# The bench's workload run on the netlist of the grade's final layout, with the kit's cell models and the macros'
# models, four-state and without cell timing. The macros are found in the netlist by their cell names (fakeram*),
# and a counter is bound to each one's clock and chip enable pins. The check passes where every edge at a macro's
# clock pin falls in a cycle of the free clock in which its chip enable is high, every such cycle gets exactly one
# edge, every macro is accessed, and the bench passes. It reads the layout's database and the build's source as
# they stand, and remakes neither: a missing input fails the check.
RAM_CLOCK_NETLIST_GRADES = lowpower wideram swapfix
RAM_CLOCK_NETLIST_DIR = $(STAGE_ROOT)/ram_clock_netlist
RAM_CLOCK_NETLIST_DB = $(LAYOUT_DIR)/results/6_final.odb
RAM_CLOCK_NETLIST_DESIGN = $(STAGE_DESIGN_JSON)
RAM_CLOCK_NETLIST_RUN = +test=workload +seed=1
# Free clock of the RAM clock gates
RAM_CLOCK_NETLIST_CLOCK = clk
# Threads of the simulation, and its time limit in seconds (release 1.5's run takes a few seconds)
RAM_CLOCK_NETLIST_THREADS = 6
RAM_CLOCK_NETLIST_LIMIT = 900
# Macro whose gate the failing copy ties open (empty: the first macro by name)
RAM_CLOCK_NETLIST_BAD_MACRO =

# Check the grade and the inputs, and copy the build's bench and macro models into $(1)/source
define ram_clock_netlist_prepare
	test -n "$(filter $(RAM_CLOCK_NETLIST_GRADES),$(GRADE))" || \
	  { echo "ram-clock-netlist: runs on the builds with gated RAM clocks (GRADE=$(subst $(space),$(comma) GRADE=,$(RAM_CLOCK_NETLIST_GRADES))), not GRADE=$(GRADE)"; exit 1; }
	test -f $(RAM_CLOCK_NETLIST_DB) || { echo "ram-clock-netlist: no final layout $(RAM_CLOCK_NETLIST_DB); build it first"; exit 1; }
	test -f $(RAM_CLOCK_NETLIST_DESIGN) || { echo "ram-clock-netlist: no build source $(RAM_CLOCK_NETLIST_DESIGN); make it first"; exit 1; }
	test -f $(CELL_MODELS) || { echo "ram-clock-netlist: no cell models $(CELL_MODELS); make $(CELL_MODELS) first"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/source/rtl $(1)/netlist
	cp -r $(dir $(RAM_CLOCK_NETLIST_DESIGN))tb $(1)/source/
	cp -r $(dir $(RAM_CLOCK_NETLIST_DESIGN))rtl/models $(1)/source/rtl/
endef

# Write the netlist of the final layout into $(1)/netlist
ram_clock_netlist_write = STAGE_DB=$(RAM_CLOCK_NETLIST_DB) STAGE_NETLIST=$(1)/netlist/$(TOP).v \
  $(call run_layout_script,$(PROJECT)/scripts/scan_shift/write_netlist.tcl,$(1)/netlist/write_netlist.log)

# Find the macros of the netlist $(2) and write the run's probes and files into $(1), with the copy of the sources
# in $(3) or else in $(1)/source
ram_clock_netlist_query = $(PYTHON) scripts/ram_clock/netlist_macros.py $(2) $(RAM_CLOCK_NETLIST_DESIGN) $(or $(3),$(1)/source) $(1) \
  --clock $(RAM_CLOCK_NETLIST_CLOCK) --monitor scripts/ram_clock/ram_clock_netlist_monitor.sv --cell-models $(CELL_MODELS)

# Simulate the workload in $(1) under the time limit, and judge the counts
ram_clock_netlist_run = ( echo "ram-clock-netlist: simulating $(RAM_CLOCK_NETLIST_RUN) on $(1)/netlist"; status=0; start=$$(date +%s); \
  timeout --kill-after=60 $(RAM_CLOCK_NETLIST_LIMIT) $(call simulate,$(1),$(TOP)_tb,-f $(1)/sim.args $(RAM_CLOCK_NETLIST_RUN)) > /dev/null || status=$$?; \
  echo "ram-clock-netlist: the simulation took $$(( $$(date +%s) - start )) s on $(RAM_CLOCK_NETLIST_THREADS) threads, exit status $$status" | tee $(1)/time.txt; \
  $(PYTHON) scripts/ram_clock/ram_clock_netlist_verdict.py $(1)/macros.txt $(1)/sim.log $$status --limit $(RAM_CLOCK_NETLIST_LIMIT) | tee $(1)/verdict.txt )

.PHONY: ram-clock-netlist ram-clock-netlist-fails
ram-clock-netlist: override THREADS = $(RAM_CLOCK_NETLIST_THREADS)
ram-clock-netlist:
	$(call ram_clock_netlist_prepare,$(RAM_CLOCK_NETLIST_DIR)/workload)
	$(call ram_clock_netlist_write,$(RAM_CLOCK_NETLIST_DIR)/workload)
	$(call ram_clock_netlist_query,$(RAM_CLOCK_NETLIST_DIR)/workload,$(RAM_CLOCK_NETLIST_DIR)/workload/netlist/$(TOP).v)
	$(call ram_clock_netlist_run,$(RAM_CLOCK_NETLIST_DIR)/workload)

# The check must fail on a copy of the netlist in which the clock gate of one macro has its enable tied high, and
# name that macro alone: its clock pin then gets an edge in every cycle.
RAM_CLOCK_NETLIST_BAD = $(RAM_CLOCK_NETLIST_DIR)/gate_open
ram-clock-netlist-fails: override THREADS = $(RAM_CLOCK_NETLIST_THREADS)
ram-clock-netlist-fails:
	$(call ram_clock_netlist_prepare,$(RAM_CLOCK_NETLIST_BAD))
	$(call ram_clock_netlist_write,$(RAM_CLOCK_NETLIST_BAD))
	$(call ram_clock_netlist_query,$(RAM_CLOCK_NETLIST_BAD)/good,$(RAM_CLOCK_NETLIST_BAD)/netlist/$(TOP).v,$(RAM_CLOCK_NETLIST_BAD)/source)
	$(PYTHON) scripts/ram_clock/tie_gate_enable.py $(RAM_CLOCK_NETLIST_BAD)/netlist/$(TOP).v $(RAM_CLOCK_NETLIST_BAD)/good/macros.txt \
	  $(RAM_CLOCK_NETLIST_BAD)/netlist/$(TOP)_gate_open.v --record $(RAM_CLOCK_NETLIST_BAD)/tied.txt \
	  $(if $(RAM_CLOCK_NETLIST_BAD_MACRO),--macro $(RAM_CLOCK_NETLIST_BAD_MACRO))
	$(call ram_clock_netlist_query,$(RAM_CLOCK_NETLIST_BAD),$(RAM_CLOCK_NETLIST_BAD)/netlist/$(TOP)_gate_open.v)
	cmp -s $(RAM_CLOCK_NETLIST_BAD)/good/macros.txt $(RAM_CLOCK_NETLIST_BAD)/macros.txt
	if $(call ram_clock_netlist_run,$(RAM_CLOCK_NETLIST_BAD)); then \
	  echo "ram-clock-netlist-fails: the check passed a netlist whose gate is always open"; exit 1; fi
	tied="$$(paste -sd '|' $(RAM_CLOCK_NETLIST_BAD)/tied.txt | sed 's/|/, /g')"; \
	  grep -qxF "ram_clock_netlist: edges exceed accesses at $$tied" $(RAM_CLOCK_NETLIST_BAD)/verdict.txt && \
	  grep -qxF "ram_clock_netlist: edges without an access at $$tied" $(RAM_CLOCK_NETLIST_BAD)/verdict.txt && \
	  grep -qxF "ram_clock_netlist: edges in cycles without an access at $$tied" $(RAM_CLOCK_NETLIST_BAD)/verdict.txt || \
	  { echo "ram-clock-netlist-fails: the verdict does not name $$tied, and it alone, as clocked without an access"; exit 1; }; \
	  echo "ram-clock-netlist-fails: the check failed on the open gate of $$tied, as it must"
