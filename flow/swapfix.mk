# Release 1.7: release 1.6 with the swap's coefficients mended, laid out again with release 1.6's settings

# Sources of the release
# Release 1.6's copy with the patches in swapfix/ on top: a swap in the cycle after a shadow write copies g and q
# formed from the shadow set's h1 and h2 (rtl.patch), and the bench's sweep of a shadow write across the end of an
# update with the automatic swap (tb.patch).
SWAPFIX_PATCHES = $(WIDERAM_PATCHES) $(sort $(wildcard swapfix/*.patch))
SWAPFIX_SOURCE_INPUTS = $(SWAPFIX_PATCHES) $(DESIGN_JSON) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv tb/pending formal/*) \
  scripts/eco_design.py scripts/wideram_design.py
SWAPFIX_RTL_FILES := $(addprefix $(SWAPFIX_SOURCE_REL)/,$(patsubst rtl/orx_sram_256x128.sv,rtl/orx_sram_256x256.sv,$(FROZEN_RTL_FILES)))
.PHONY: swapfix-source swapfix-source-check swapfix-source-check-fails
swapfix-source: $(SWAPFIX_SOURCE)/design.json
$(SWAPFIX_SOURCE).sha256: FORCE
	@$(STAMP) $@ $(SWAPFIX_SOURCE_INPUTS)
$(SWAPFIX_SOURCE)/design.json $(SWAPFIX_RTL_FILES) &: $(SWAPFIX_SOURCE).sha256
	rm -rf $(SWAPFIX_SOURCE) && mkdir -p $(SWAPFIX_SOURCE)
	cp -r rtl tb formal $(SWAPFIX_SOURCE)/
	for patch in $(SWAPFIX_PATCHES); do echo "swapfix-source: applying $$patch"; patch -d $(SWAPFIX_SOURCE) -p1 --no-backup-if-mismatch < $$patch; done
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(SWAPFIX_SOURCE_REL) $(SWAPFIX_SOURCE)/design.json
	$(PYTHON) scripts/wideram_design.py $(SWAPFIX_SOURCE)/design.json

# The build's RTL must equal release 1.6's with swapfix/rtl.patch, and its formal files release 1.6's
# Release 1.6's copy is made here only where it is missing, so that a build beside this one does not remake it.
SWAPFIX_EXPECTED = $(SWAPFIX_DIR)/expected
swapfix_source_compare = rm -rf $(SWAPFIX_EXPECTED) && mkdir -p $(SWAPFIX_EXPECTED) && cp -r $(WIDERAM_SOURCE)/rtl $(SWAPFIX_EXPECTED)/ && \
  patch -s -d $(SWAPFIX_EXPECTED) -p1 --no-backup-if-mismatch < swapfix/rtl.patch && \
  diff -r $(SWAPFIX_EXPECTED)/rtl $(1)/rtl && diff -r $(WIDERAM_SOURCE)/formal $(1)/formal
swapfix-source-check: $(SWAPFIX_SOURCE)/design.json
	test -f $(WIDERAM_SOURCE)/design.json || $(MAKE) --no-print-directory GRADE=wideram wideram-source
	$(call swapfix_source_compare,$(SWAPFIX_SOURCE))
	test "$$(diff -rq $(WIDERAM_SOURCE)/rtl $(SWAPFIX_SOURCE)/rtl | wc -l)" = 1
	echo "swapfix-source-check: the build's rtl equals release 1.6's with swapfix/rtl.patch, which changes orx_fir.sv alone, and its formal files release 1.6's"

# The comparison must fail on a copy of the build's source with one changed line: the swap's g back on the
# shadow register
swapfix-source-check-fails: $(SWAPFIX_SOURCE)/design.json
	test -f $(WIDERAM_SOURCE)/design.json || $(MAKE) --no-print-directory GRADE=wideram wideram-source
	rm -rf $(SWAPFIX_DIR)/source_bad && cp -r $(SWAPFIX_SOURCE) $(SWAPFIX_DIR)/source_bad
	grep -q '^        active_g_re\[m\] <= swap_g_re;$$' $(SWAPFIX_DIR)/source_bad/rtl/orx_fir.sv
	sed -i 's/^        active_g_re\[m\] <= swap_g_re;$$/        active_g_re[m] <= shadow_g_re[m];/' $(SWAPFIX_DIR)/source_bad/rtl/orx_fir.sv
	if ( $(call swapfix_source_compare,$(SWAPFIX_DIR)/source_bad) ) > /dev/null; then \
	  echo "swapfix-source-check-fails: a changed copy compared equal"; exit 1; fi
	echo "swapfix-source-check-fails: the changed copy differs, as it must"

# The final layout's picture has a file of its own
layout_picture_file_swapfix = doc/layout_swapfix.png

# Formal check of the FIR's tap sets
# formal/fir_taps.sby on the build's copy of orx_fir: the shadow set's g and q equal those formed from its h1 and
# h2 outside the forming cycle, the active set's always, and the multiplier coefficients the active set's outside
# bypass, proved by induction from the core reset, and a swap in a forming cycle reached.
FIR_TAPS_DIR = $(SWAPFIX_DIR)/fir_taps
FIR_TAPS_TASKS = prove cover

.PHONY: swapfix-fir-taps swapfix-fir-taps-fails
swapfix-fir-taps: $(SWAPFIX_SOURCE)/design.json
	rm -rf $(FIR_TAPS_DIR)/design && mkdir -p $(FIR_TAPS_DIR)/design
	@failed=""; \
	for task in $(FIR_TAPS_TASKS); do \
	  work=$(FIR_TAPS_DIR)/design/$$task; \
	  echo "$@: $$task running"; \
	  if $(call run_property,fir_taps,$$task,$(SWAPFIX_SOURCE)/rtl,$$work); then status=pass; else status=fail; failed="$$failed $$task"; fi; \
	  echo "$@: $$task $$status, $$($(call property_verdict,$$work))"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: the proof and the cover passed on release 1.7's FIR"

# The tap sets must fail on release 1.6's FIR, whose swap copies g and q that are still being formed. Only status
# 2, a counterexample, counts.
swapfix-fir-taps-fails:
	test -f $(WIDERAM_SOURCE)/design.json || $(MAKE) --no-print-directory GRADE=wideram wideram-source
	rm -rf $(FIR_TAPS_DIR)/release_1_6 && mkdir -p $(FIR_TAPS_DIR)/release_1_6
	status=0; $(call run_property,fir_taps,bmc,$(WIDERAM_SOURCE)/rtl,$(FIR_TAPS_DIR)/release_1_6/bmc) || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  echo "$@: bmc gave status $$status on release 1.6's FIR, not a counterexample"; exit 1; fi
	grep -h 'Assert failed\|counterexample trace' $(FIR_TAPS_DIR)/release_1_6/bmc.log | sed 's/^SBY [0-9:]* \[[^]]*\] \(summary: \|engine_0: ## *[0-9:]* *\)*/$@: /'
	echo "$@: the tap sets failed on release 1.6's FIR, as it must"

# Release 1.7's bench on release 1.6's RTL
# The shadow write sweep in run swaps must fail on release 1.6, where the write taken in the cycle in which the
# automatic swap is judged is swapped in with the loaded taps' g and q.
SWAPFIX_BENCH_FAILS_DIR = $(SWAPFIX_DIR)/bench_release_1_6
SWAPFIX_BENCH_FAILS_REL = $(patsubst $(PROJECT)/%,%,$(abspath $(SWAPFIX_BENCH_FAILS_DIR)))
SWAPFIX_SWEEP_RUN = +test=swaps +seed=6
.PHONY: swapfix-bench-fails
swapfix-bench-fails: $(SWAPFIX_SOURCE)/design.json
	test -f $(WIDERAM_SOURCE)/design.json || $(MAKE) --no-print-directory GRADE=wideram wideram-source
	rm -rf $(SWAPFIX_BENCH_FAILS_DIR) && mkdir -p $(SWAPFIX_BENCH_FAILS_DIR)
	cp -r $(WIDERAM_SOURCE)/rtl $(SWAPFIX_SOURCE)/tb $(SWAPFIX_BENCH_FAILS_DIR)/
	$(PYTHON) scripts/eco_design.py $(DESIGN_JSON) $(SWAPFIX_BENCH_FAILS_REL) $(SWAPFIX_BENCH_FAILS_DIR)/design.json
	$(PYTHON) scripts/wideram_design.py $(SWAPFIX_BENCH_FAILS_DIR)/design.json
	echo "$@: simulating $(SWAPFIX_SWEEP_RUN) of release 1.7's bench on release 1.6's RTL"
	status=0; $(call simulate,$(SWAPFIX_BENCH_FAILS_DIR),teaberry_orx_tb,-I$(SWAPFIX_BENCH_FAILS_DIR)/tb \
	  $$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["bench"]["files"] + design["files"]))' $(SWAPFIX_BENCH_FAILS_DIR)/design.json) \
	  $(SWAPFIX_BENCH_FAILS_DIR)/rtl/models/*.v $(SWAPFIX_SWEEP_RUN)) > /dev/null || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$@: the run passed on release 1.6's RTL"; exit 1; fi
	grep -q '^BENCH FAIL' $(SWAPFIX_BENCH_FAILS_DIR)/sim.log || { echo "$@: the run stopped without the bench's verdict"; exit 1; }
	grep ' swaps: shadow write sweep: .*taken and swapped in with the loaded taps, FAIL$$' $(SWAPFIX_BENCH_FAILS_DIR)/sim.log | sed 's/^ *[0-9]* */$@: /'
	echo "$@: the sweep failed on release 1.6's RTL, as it must"

# Release 1.7 replaces release 1.6 in its place, so its abstract must have release 1.6's size and pins
.PHONY: swapfix-lef-pins swapfix-lef-pins-fails
swapfix-lef-pins:
	$(PYTHON) scripts/lef_pins.py $(BUILD)/handoff_wideram/$(TOP).lef $(BUILD)/handoff_swapfix/$(TOP).lef

# The comparison must fail on a copy of release 1.7's abstract with one pin moved by one track
swapfix-lef-pins-fails:
	mkdir -p $(SWAPFIX_DIR)/lef_bad
	awk '/^  PIN ref_i\[3\]$$/ { pin = 1 } pin && $$1 == "RECT" { printf "        RECT %.3f %s %.3f %s ;\n", $$2 + 0.054, $$3, $$4 + 0.054, $$5; pin = 0; moved = 1; next } \
	  { print } END { exit !moved }' $(BUILD)/handoff_swapfix/$(TOP).lef > $(SWAPFIX_DIR)/lef_bad/$(TOP).lef
	if $(PYTHON) scripts/lef_pins.py $(BUILD)/handoff_wideram/$(TOP).lef $(SWAPFIX_DIR)/lef_bad/$(TOP).lef; then \
	  echo "swapfix-lef-pins-fails: a moved pin passed"; exit 1; fi
	echo "swapfix-lef-pins-fails: the comparison failed on a moved pin, as it must"
