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
