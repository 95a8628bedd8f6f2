# Clock paths of the latest and the earliest clock sink

# The final layout's pair at SS
# A read-only report on the layout that the own checks read, with its extracted parasitics and the functional
# mode's constraints: both sinks' clock paths from the clk port, their common point, each cell hung after the
# tree, and the flops timed again without those cells' loads and with their nets' drivers upsized, in the timer
# alone. It builds nothing and stops on a missing input or on a layout whose clock reaches no sink.
SKEW_PAIR_DIR ?= $(STAGE_ROOT)/skew_pair
skew_pair = STAGE_DB=$(2) STAGE_SPEF=$(3) STAGE_SDC=$(4) STAGE_CORNER=slow STAGE_LIBS="$(SLOW_LIBS)" STAGE_REPORTS=$(1) \
  $(call run_layout_script,$(PROJECT)/flow/skew_pair.tcl,$(1)/skew_pair_slow.log)
.PHONY: skew-pair skew-pair-fails
skew-pair:
	mkdir -p $(SKEW_PAIR_DIR)
	$(call skew_pair,$(SKEW_PAIR_DIR),$(LAYOUT_DIR)/results/6_final.odb,$(LAYOUT_DIR)/$(TOP).spef,$(PROJECT)/constraints/$(TOP).func.sdc)

# The report must fail without the parasitics and on constraints whose clk reaches no register
skew-pair-fails:
	mkdir -p $(SKEW_PAIR_DIR)/bad
	if $(call skew_pair,$(SKEW_PAIR_DIR)/bad,$(LAYOUT_DIR)/results/6_final.odb,$(SKEW_PAIR_DIR)/bad/none.spef,$(PROJECT)/constraints/$(TOP).func.sdc); then \
	  echo "skew-pair-fails: the report ran without its parasitics"; exit 1; fi
	grep -q 'skew_pair: .*none.spef is missing' $(SKEW_PAIR_DIR)/bad/skew_pair_slow.log
	echo 'create_clock -name clk -period 889 [get_ports obs_valid]' > $(SKEW_PAIR_DIR)/bad/no_sinks.sdc
	if $(call skew_pair,$(SKEW_PAIR_DIR)/bad,$(LAYOUT_DIR)/results/6_final.odb,$(LAYOUT_DIR)/$(TOP).spef,$(SKEW_PAIR_DIR)/bad/no_sinks.sdc); then \
	  echo "skew-pair-fails: the report passed a clock that reaches no register"; exit 1; fi
	grep -q 'skew_pair: clk reaches no flop or SRAM clock pin' $(SKEW_PAIR_DIR)/bad/skew_pair_slow.log
	echo "skew-pair-fails: the report failed on a missing input and on a clock without sinks, as it must"
