# Formal check of the correlation RAM's accesses in the wide-memory derivative (release 1.6)

# formal/corr_access.sby on the build's copy of orx_xspec: at most one access to the correlation RAM and reads and
# write-backs alternating in every cycle, proved by induction from the core reset, and a read next to a
# write-back reached.
CORR_ACCESS_DIR = $(WIDERAM_DIR)/corr_access
CORR_ACCESS_TASKS = prove cover

.PHONY: wideram-corr-access wideram-corr-access-fails
wideram-corr-access: $(WIDERAM_SOURCE)/design.json
	rm -rf $(CORR_ACCESS_DIR)/design && mkdir -p $(CORR_ACCESS_DIR)/design
	@failed=""; \
	for task in $(CORR_ACCESS_TASKS); do \
	  work=$(CORR_ACCESS_DIR)/design/$$task; \
	  echo "$@: $$task running"; \
	  if $(call run_property,corr_access,$$task,$(WIDERAM_SOURCE)/rtl,$$work); then status=pass; else status=fail; failed="$$failed $$task"; fi; \
	  echo "$@: $$task $$status, $$($(call property_verdict,$$work))"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: the proof and the cover passed on release 1.6's accumulator"

# The access count must fail on release 1.5's unchanged accumulator, which reads one correlation RAM while it
# writes the other. Only status 2, a counterexample, counts.
wideram-corr-access-fails:
	test -f $(LOWPOWER_SOURCE)/design.json || $(MAKE) --no-print-directory lowpower-source
	rm -rf $(CORR_ACCESS_DIR)/release_1_5 && mkdir -p $(CORR_ACCESS_DIR)/release_1_5
	status=0; $(call run_property,corr_access,two_ports,$(LOWPOWER_SOURCE)/rtl,$(CORR_ACCESS_DIR)/release_1_5/two_ports) || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  echo "$@: two_ports gave status $$status on release 1.5's accumulator, not a counterexample"; exit 1; fi
	grep -h 'failed assertion\|counterexample trace' $(CORR_ACCESS_DIR)/release_1_5/two_ports.log | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */$@: /'
	echo "$@: the access count failed on release 1.5's accumulator, as it must"
