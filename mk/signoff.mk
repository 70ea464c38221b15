# -----------------------------------------------------------------------------
# signoff.mk : rebuild every level, sign off and run the own checks
# -----------------------------------------------------------------------------

# Whole runs go one at a time, the top with fewer jobs for its memory. Each step runs even when an earlier one
# fails, and the last line counts them, as in CI.
SIGNOFF_JOBS     ?= 4
SIGNOFF_TOP_JOBS ?= 2

SIGNOFF_BUILD = final views top-final handoff
SIGNOFF_RUNS  = $(foreach level,$(LEVELS),whole-$(level))
SIGNOFF_OWN   = scan-shift four-state four-state-netlist flat-timing targets reserve-scratchpad reserve-wacke_vpu

whole-lane_cluster whole-scratchpad: whole-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/$*

whole-wacke_vpu:
	signoff run signoff/wacke_vpu.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/wacke_vpu

signoff:
	@for step in $(SIGNOFF_BUILD); do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed, nothing signed off"; exit 1; }; \
	done
	@passed=0; failed=0; \
	for step in $(SIGNOFF_RUNS) $(SIGNOFF_OWN); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff $(SIGNOFF_RUNS)
