# Formal properties of the interface conflicts

SBY ?= sby
PROPERTY_DIR = $(BUILD)/properties
PROPERTY_SOURCE = $(PROJECT)
PROPERTY_SETS = swap irq_status saturation update_cycles
PROPERTY_TASKS = prove cover

.PHONY: properties properties-fails functional-eco-properties functional-eco-properties-fails \
  metal-eco-properties metal-eco-properties-fails

# One task of a property set
# $(1) is the set, $(2) the task, $(3) the RTL folder and $(4) the work folder, beside which the log is written.
# The property files are read from formal/ under PROPERTY_SOURCE.
# The command's status is the solver's verdict: 0 pass, 2 fail, 4 undecided, 8 time-out, 16 error.
run_property = mkdir -p $(4) && FORMAL_DIR=$(PROPERTY_SOURCE)/formal RTL_DIR=$(3) \
  $(SBY) -f -j $(THREADS) -d $(4) $(PROPERTY_SOURCE)/formal/$(1).sby $(2) > $(4).log 2>&1

# Verdict and run time of a task, from its work folder
property_verdict = awk '{ print $$1 " in " $$3 " s" }' $(1)/status 2>/dev/null || echo "no verdict"

# Every proof and cover of every set on the RTL under PROPERTY_SOURCE
define every_property
	rm -rf $(PROPERTY_DIR)/design && mkdir -p $(PROPERTY_DIR)/design
	@failed=""; \
	for set in $(PROPERTY_SETS); do \
	  for task in $(PROPERTY_TASKS); do \
	    work=$(PROPERTY_DIR)/design/$$set/$$task; \
	    echo "$@: $$set $$task running"; \
	    if $(call run_property,$$set,$$task,$(PROPERTY_SOURCE)/rtl,$$work); then status=pass; else status=fail; failed="$$failed $$set/$$task"; fi; \
	    echo "$@: $$set $$task $$status, $$($(call property_verdict,$$work))"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every proof and cover passed"
endef

# Copy of the RTL for a wrong design
# $(1) names the copy, after the set whose property it must fail.
define wrong_copy
	rm -rf $(PROPERTY_DIR)/wrong/$(1) && mkdir -p $(PROPERTY_DIR)/wrong/$(1)
	cd $(PROPERTY_SOURCE) && cp --parents $(RTL_FILES) $(PROPERTY_DIR)/wrong/$(1)/
endef

# Bounded check of a wrong copy, which must end in a counterexample
# $(1) is the set and $(2), where a set has several copies, the copy. Only status 2 counts, since an error or a
# time-out shows nothing about the property.
define expect_failure
	echo "$@: $(or $(2),$(1)) bmc running on the wrong copy"
	status=0; $(call run_property,$(1),bmc,$(PROPERTY_DIR)/wrong/$(or $(2),$(1))/rtl,$(PROPERTY_DIR)/wrong/$(or $(2),$(1))/bmc) || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  echo "$@: $(or $(2),$(1)) gave status $$status on its wrong copy, not a counterexample"; exit 1; fi
	grep -h 'Assert failed in' $(PROPERTY_DIR)/wrong/$(or $(2),$(1))/bmc.log | sed 's/.*Assert failed/$@: $(or $(2),$(1)) assert failed/'
	echo "$@: $(or $(2),$(1)) failed on its wrong copy, as it must"
endef

# Every proof and cover on the design's RTL
properties:
	$(every_property)

# Each property must fail on a copy of the RTL that breaks the outcome it checks
properties-fails:
	rm -rf $(PROPERTY_DIR)/wrong && mkdir -p $(PROPERTY_DIR)/wrong

# Keep the automatic swap pending when a swap command takes its cycle, which gives two swaps
	$(call wrong_copy,swap)
	grep -q '^      auto_swap_pending <= update_finished & ctrl_auto_swap;$$' rtl/orx_sequencer.sv
	sed -i 's/^      auto_swap_pending <= update_finished & ctrl_auto_swap;$$/      auto_swap_pending <= (update_finished \& ctrl_auto_swap) | (auto_swap_pending \& cmd_swap);/' \
	  $(PROPERTY_DIR)/wrong/swap/rtl/orx_sequencer.sv
	grep -q 'auto_swap_pending <= (update_finished & ctrl_auto_swap) | (auto_swap_pending & cmd_swap);' \
	  $(PROPERTY_DIR)/wrong/swap/rtl/orx_sequencer.sv
	$(call expect_failure,swap)

# Clear after setting, so a W1C write also clears an event bit raised in its cycle
	$(call wrong_copy,irq_status)
	grep -q '^      irq_status <= (irq_status & ~irq_cleared) | irq_events;$$' rtl/orx_regs_core.sv
	sed -i 's/^      irq_status <= (irq_status & ~irq_cleared) | irq_events;$$/      irq_status <= (irq_status | irq_events) \& ~irq_cleared;/' \
	  $(PROPERTY_DIR)/wrong/irq_status/rtl/orx_regs_core.sv
	grep -q 'irq_status <= (irq_status | irq_events) & ~irq_cleared;' $(PROPERTY_DIR)/wrong/irq_status/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status)

# Count the saturated sample of the cycle in which SATURATION is written
	$(call wrong_copy,saturation)
	grep -q '^    end else if (write & (access_address == ADDRESS_SATURATION)) begin$$' rtl/orx_regs_core.sv
	sed -i "/^    end else if (write & (access_address == ADDRESS_SATURATION)) begin$$/{n;s/saturation <= 16'd0;/saturation <= 16'(fir_saturated);/}" \
	  $(PROPERTY_DIR)/wrong/saturation/rtl/orx_regs_core.sv
	grep -q "saturation <= 16'(fir_saturated);" $(PROPERTY_DIR)/wrong/saturation/rtl/orx_regs_core.sv
	$(call expect_failure,saturation)

# Let the update's cycle count wrap at 65536
	$(call wrong_copy,update_cycles)
	grep -q "^  assign update_count_next = (update_count == 16'hFFFF) ? update_count : update_count + 16'd1;$$" rtl/orx_sequencer.sv
	sed -i "s/^  assign update_count_next = (update_count == 16'hFFFF) ? update_count : update_count + 16'd1;$$/  assign update_count_next = update_count + 16'd1;/" \
	  $(PROPERTY_DIR)/wrong/update_cycles/rtl/orx_sequencer.sv
	grep -q "assign update_count_next = update_count + 16'd1;" $(PROPERTY_DIR)/wrong/update_cycles/rtl/orx_sequencer.sv
	$(call expect_failure,update_cycles)

	echo "properties-fails: every property failed on its wrong copy, as it must"

# Properties of the functional ECO
# The same sets run on the patched copy of rtl/ and formal/, which the patches in eco/ make.
functional-eco-properties functional-eco-properties-fails: private PROPERTY_DIR = $(FECO_DIR)/properties
functional-eco-properties functional-eco-properties-fails: private PROPERTY_SOURCE = $(FECO_SOURCE)

functional-eco-properties: functional-eco-source
	$(every_property)

# Wrong copies of release 1.1's RTL for the irq_status set
# Each sed is checked on the source before and on the copy after, so a copy that the sed missed stops the run.
# The copies are, in order: release 1.0's order of clear and set, which still breaks bits 3 to 0; a clearing
# write that wins over a saturated sample for bit 4 only; a saturated sample that drops the clearing write of the
# other bits; bit 4 set only for the samples that SATURATION counts.
define revision_2_wrong_copies
	$(call wrong_copy,irq_status)
	grep -q '^      irq_status <= (irq_status & ~irq_cleared) | irq_events;$$' $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i 's/^      irq_status <= (irq_status & ~irq_cleared) | irq_events;$$/      irq_status <= (irq_status | irq_events) \& ~irq_cleared;/' \
	  $(PROPERTY_DIR)/wrong/irq_status/rtl/orx_regs_core.sv
	grep -q 'irq_status <= (irq_status | irq_events) & ~irq_cleared;' $(PROPERTY_DIR)/wrong/irq_status/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status)

	$(call wrong_copy,irq_status_clear_wins)
	grep -q '^      irq_status <= (irq_status & ~irq_cleared) | irq_events;$$' $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i "s/^      irq_status <= (irq_status & ~irq_cleared) | irq_events;$$/      irq_status <= (irq_status \& ~irq_cleared) | (irq_events \& ~{irq_cleared[4], 4'd0});/" \
	  $(PROPERTY_DIR)/wrong/irq_status_clear_wins/rtl/orx_regs_core.sv
	grep -q "irq_status <= (irq_status & ~irq_cleared) | (irq_events & ~{irq_cleared\[4\], 4'd0});" \
	  $(PROPERTY_DIR)/wrong/irq_status_clear_wins/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status,irq_status_clear_wins)

	$(call wrong_copy,irq_status_write_dropped)
	grep -q '^      irq_status <= (irq_status & ~irq_cleared) | irq_events;$$' $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i "s/^      irq_status <= (irq_status & ~irq_cleared) | irq_events;$$/      irq_status <= fir_saturated ? (irq_status | irq_events) : ((irq_status \& ~irq_cleared) | irq_events);/" \
	  $(PROPERTY_DIR)/wrong/irq_status_write_dropped/rtl/orx_regs_core.sv
	grep -q 'irq_status <= fir_saturated ? (irq_status | irq_events) : ((irq_status & ~irq_cleared) | irq_events);' \
	  $(PROPERTY_DIR)/wrong/irq_status_write_dropped/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status,irq_status_write_dropped)

	$(call wrong_copy,irq_status_counted_only)
	grep -q '^  assign irq_events = {fir_saturated, event_error, ' $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i "s/^  assign irq_events = {fir_saturated, event_error, /  assign irq_events = {fir_saturated \& (saturation != 16'hFFFF) \& ~(write \& (access_address == ADDRESS_SATURATION)), event_error, /" \
	  $(PROPERTY_DIR)/wrong/irq_status_counted_only/rtl/orx_regs_core.sv
	grep -q "assign irq_events = {fir_saturated & (saturation != 16'hFFFF) & ~(write & (access_address == ADDRESS_SATURATION)), " \
	  $(PROPERTY_DIR)/wrong/irq_status_counted_only/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status,irq_status_counted_only)
endef

functional-eco-properties-fails: functional-eco-source
	rm -rf $(PROPERTY_DIR)/wrong && mkdir -p $(PROPERTY_DIR)/wrong
	$(revision_2_wrong_copies)

	echo "$@: every property failed on its wrong copy, as it must"

# Properties of the metal-only ECO
# The same sets run on the copy of rtl/ and formal/ that the patches in eco/ and then metal_eco/ make.
metal-eco-properties metal-eco-properties-fails: private PROPERTY_DIR = $(METAL_DIR)/properties
metal-eco-properties metal-eco-properties-fails: private PROPERTY_SOURCE = $(METAL_SOURCE)

metal-eco-properties: $(METAL_SOURCE)/design.json
	$(every_property)

metal-eco-properties-fails: $(METAL_SOURCE)/design.json
	rm -rf $(PROPERTY_DIR)/wrong && mkdir -p $(PROPERTY_DIR)/wrong

# Break bits 4 to 0 as in release 1.1, since the checker now holds bit 5 beside them
	$(revision_2_wrong_copies)

# Clear after setting for bit 5, so a clearing write wins over a flagged sample
	$(call wrong_copy,irq_status_headroom_clear_wins)
	grep -q '^      headroom_status <= (headroom_status & ~headroom_cleared) | obs_headroom;$$' $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i 's/^      headroom_status <= (headroom_status & ~headroom_cleared) | obs_headroom;$$/      headroom_status <= (headroom_status | obs_headroom) \& ~headroom_cleared;/' \
	  $(PROPERTY_DIR)/wrong/irq_status_headroom_clear_wins/rtl/orx_regs_core.sv
	grep -q 'headroom_status <= (headroom_status | obs_headroom) & ~headroom_cleared;' \
	  $(PROPERTY_DIR)/wrong/irq_status_headroom_clear_wins/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status,irq_status_headroom_clear_wins)

# Leave bit 5 out of the clearing write
	$(call wrong_copy,irq_status_headroom_not_cleared)
	grep -q '^      headroom_status <= (headroom_status & ~headroom_cleared) | obs_headroom;$$' $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i 's/^      headroom_status <= (headroom_status & ~headroom_cleared) | obs_headroom;$$/      headroom_status <= headroom_status | obs_headroom;/' \
	  $(PROPERTY_DIR)/wrong/irq_status_headroom_not_cleared/rtl/orx_regs_core.sv
	grep -q '^      headroom_status <= headroom_status | obs_headroom;$$' \
	  $(PROPERTY_DIR)/wrong/irq_status_headroom_not_cleared/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status,irq_status_headroom_not_cleared)

# Clock bit 5 and its enable by the register file's gated clock, so a flagged sample with the gate closed is lost
	$(call wrong_copy,irq_status_headroom_gated)
	grep -A 2 '^  assign headroom_cleared = ' $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv | grep -q '^  always_ff @(posedge clk) begin$$'
	sed -i '/^  assign headroom_cleared = /,/^  always_ff @(posedge clk) begin$$/s/^  always_ff @(posedge clk) begin$$/  always_ff @(posedge register_clk) begin/' \
	  $(PROPERTY_DIR)/wrong/irq_status_headroom_gated/rtl/orx_regs_core.sv
	grep -A 2 '^  assign headroom_cleared = ' $(PROPERTY_DIR)/wrong/irq_status_headroom_gated/rtl/orx_regs_core.sv | \
	  grep -q '^  always_ff @(posedge register_clk) begin$$'
	$(call expect_failure,irq_status,irq_status_headroom_gated)

# Take the headroom enable from bit 4 of the write
	$(call wrong_copy,irq_status_headroom_enable_bit)
	grep -q '^        headroom_enable <= access_wdata\[5\];$$' $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i 's/^        headroom_enable <= access_wdata\[5\];$$/        headroom_enable <= access_wdata[4];/' \
	  $(PROPERTY_DIR)/wrong/irq_status_headroom_enable_bit/rtl/orx_regs_core.sv
	grep -q '^        headroom_enable <= access_wdata\[4\];$$' $(PROPERTY_DIR)/wrong/irq_status_headroom_enable_bit/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status,irq_status_headroom_enable_bit)

# Hold bit 5 through the core reset
	$(call wrong_copy,irq_status_headroom_status_no_reset)
	grep -q "^      headroom_status <= 1'b0;$$" $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i "s/^      headroom_status <= 1'b0;$$/      headroom_status <= headroom_status;/" \
	  $(PROPERTY_DIR)/wrong/irq_status_headroom_status_no_reset/rtl/orx_regs_core.sv
	grep -q '^      headroom_status <= headroom_status;$$' $(PROPERTY_DIR)/wrong/irq_status_headroom_status_no_reset/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status,irq_status_headroom_status_no_reset)

# Hold the headroom enable through the core reset
	$(call wrong_copy,irq_status_headroom_enable_no_reset)
	grep -q "^      headroom_enable <= 1'b0;$$" $(PROPERTY_SOURCE)/rtl/orx_regs_core.sv
	sed -i "s/^      headroom_enable <= 1'b0;$$/      headroom_enable <= headroom_enable;/" \
	  $(PROPERTY_DIR)/wrong/irq_status_headroom_enable_no_reset/rtl/orx_regs_core.sv
	grep -q '^      headroom_enable <= headroom_enable;$$' $(PROPERTY_DIR)/wrong/irq_status_headroom_enable_no_reset/rtl/orx_regs_core.sv
	$(call expect_failure,irq_status,irq_status_headroom_enable_no_reset)

	echo "$@: every property failed on its wrong copy, as it must"
