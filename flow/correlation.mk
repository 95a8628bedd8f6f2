# Timing correlation with the sign-off

# The sign-off's slack of each endpoint comes from the run folder of the same layout (timing/MODE/CORNER/sta.tsv).
# CORRELATION_SIGNOFF names another run folder of that layout, such as a clean clone's.
CORRELATION_DIR = $(REPORT_DIR)/correlation
CORRELATION_REPORT = $(REPORT_DIR)/timing_correlation.txt
CORRELATION_COUNT = 20
CORRELATION_GAP = 2
CORRELATION_WINDOW = 1000000

# Sign-off run and configuration name of each layout
correlation_signoff_release = $(SIGNOFF_DIR)
correlation_signoff_eco = $(FECO_SIGNOFF_DIR)
correlation_signoff_fast = $(GRADE_SIGNOFF_DIR)
correlation_signoff_metal = $(METAL_SIGNOFF_DIR)
correlation_signoff_compact = $(COMPACT_SIGNOFF_DIR)
CORRELATION_SIGNOFF ?= $(correlation_signoff_$(LAYOUT))
correlation_name_release = $(TOP)
correlation_name_eco = $(TOP)-eco
correlation_name_fast = $(TOP)-fast
correlation_name_metal = $(TOP)-fast-eco
correlation_name_compact = $(TOP)-compact

# Comparison of the flow's reports in $(1) with the sign-off run in $(2), written to $(3)
correlation_compare = $(PYTHON) scripts/timing_correlation.py --flow $(1) --signoff $(2) --name $(correlation_name_$(LAYOUT)) \
  --def $(LAYOUT_DIR)/$(TOP).def --def-key $(patsubst $(BUILD)/%,%,$(LAYOUT_DIR))/$(TOP).def \
  --count $(CORRELATION_COUNT) --gap $(CORRELATION_GAP) --report $(3)

.PHONY: timing-correlation timing-correlation-fails

# Flow's timing and comparison
# The stage's report window is widened so that every endpoint is listed. The layout is not rebuilt here, so a
# missing file stops the target.
timing-correlation: ECO_REPORT_WINDOW = $(CORRELATION_WINDOW)
timing-correlation:
	@if [ "$(LAYOUT)" = fast -o "$(LAYOUT)" = metal ] && [ "$(GRADE)" != fast ]; then \
	  echo "timing-correlation: LAYOUT=$(LAYOUT) is timed at the grade's period, so it needs GRADE=fast"; exit 1; fi
	@for file in $(LAYOUT_DIR)/results/6_final.odb $(LAYOUT_DIR)/$(TOP).spef $(LAYOUT_DIR)/$(TOP).def $(CORRELATION_SIGNOFF)/report.json; do \
	  test -f $$file || { echo "timing-correlation: $$file is missing"; exit 1; }; done
	rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	$(foreach mode,func shift,$(call eco_timing,$(CORRELATION_DIR),$(LAYOUT_DIR)/results/6_final.odb,$(LAYOUT_DIR)/$(TOP).spef,$(mode),flow) \
	  | grep '^eco_timing:';)
	$(call correlation_compare,$(CORRELATION_DIR),$(CORRELATION_SIGNOFF),$(CORRELATION_REPORT))

# The comparison must fail on a sign-off report cut off within a row, on a flow report cut off within a line, on
# a flow report without sign-off's second worst setup endpoint and on a sign-off run of another layout.
CORRELATION_BAD = $(CORRELATION_DIR)/bad
CORRELATION_TIMINGS = timing/func/SS/sta.tsv timing/func/FF/sta.tsv timing/shift/FF/sta.tsv
correlation_fails = if $(call correlation_compare,$(1),$(2),$(CORRELATION_BAD)/report_$(3).txt) > $(CORRELATION_BAD)/$(3).log 2>&1; then \
  cat $(CORRELATION_BAD)/$(3).log; echo "timing-correlation-fails: the comparison passed the $(3) input"; exit 1; fi; \
  grep "^timing_correlation: error: $(4)" $(CORRELATION_BAD)/$(3).log

timing-correlation-fails: timing-correlation
	rm -rf $(CORRELATION_BAD) && mkdir -p $(CORRELATION_BAD)/flow $(CORRELATION_BAD)/signoff
	cd $(CORRELATION_SIGNOFF) && cp --parents report.json $(CORRELATION_TIMINGS) $(CORRELATION_BAD)/signoff/
	cp $(CORRELATION_DIR)/flow_*.txt $(CORRELATION_BAD)/flow/
# Cut the first setup row of the sign-off's functional timing at SS
	cp -r $(CORRELATION_BAD)/signoff $(CORRELATION_BAD)/signoff_cut
	row=$$(grep -n -m1 -P "^slack\tmax\t" $(CORRELATION_BAD)/signoff/timing/func/SS/sta.tsv | cut -d: -f1) && \
	  head -n $$((row - 1)) $(CORRELATION_BAD)/signoff/timing/func/SS/sta.tsv > $(CORRELATION_BAD)/signoff_cut/timing/func/SS/sta.tsv && \
	  sed -n "$${row}p" $(CORRELATION_BAD)/signoff/timing/func/SS/sta.tsv | cut -c1-24 >> $(CORRELATION_BAD)/signoff_cut/timing/func/SS/sta.tsv
	$(call correlation_fails,$(CORRELATION_DIR),$(CORRELATION_BAD)/signoff_cut,signoff_cut,unparsed line)
# Cut the first endpoint line of the flow's functional setup list
	cp -r $(CORRELATION_BAD)/flow $(CORRELATION_BAD)/flow_cut
	head -n 5 $(CORRELATION_BAD)/flow/flow_func_setup_endpoints.txt > $(CORRELATION_BAD)/flow_cut/flow_func_setup_endpoints.txt
	sed -n 6p $(CORRELATION_BAD)/flow/flow_func_setup_endpoints.txt | cut -c1-30 >> $(CORRELATION_BAD)/flow_cut/flow_func_setup_endpoints.txt
	$(call correlation_fails,$(CORRELATION_BAD)/flow_cut,$(CORRELATION_SIGNOFF),flow_cut,unparsed line)
# Drop the sign-off's second worst setup endpoint from the flow's list
	cp -r $(CORRELATION_BAD)/flow $(CORRELATION_BAD)/flow_missing
	endpoint=$$(awk -F'\t' '$$1 == "slack" && $$2 == "max"' $(CORRELATION_BAD)/signoff/timing/func/SS/sta.tsv | sort -t$$'\t' -k5,5g | sed -n 2p | cut -f6) && \
	  echo "timing-correlation-fails: dropping $$endpoint" && \
	  awk -v endpoint="$$endpoint (" 'index($$0, endpoint) != 1' $(CORRELATION_BAD)/flow/flow_func_setup_endpoints.txt \
	  > $(CORRELATION_BAD)/flow_missing/flow_func_setup_endpoints.txt
	$(call correlation_fails,$(CORRELATION_BAD)/flow_missing,$(CORRELATION_SIGNOFF),flow_missing,no flow slack)
# Give the sign-off run another checksum of the layout
	cp -r $(CORRELATION_BAD)/signoff $(CORRELATION_BAD)/signoff_other
	sed -i "s/$$(sha256sum $(LAYOUT_DIR)/$(TOP).def | cut -c1-64)/$$(printf '0%.0s' $$(seq 64))/" $(CORRELATION_BAD)/signoff_other/report.json
	$(call correlation_fails,$(CORRELATION_DIR),$(CORRELATION_BAD)/signoff_other,signoff_other,the sign-off run)
	echo "timing-correlation-fails: the comparison failed on each bad input, as it must"
