# -----------------------------------------------------------------------------
# c0_signoff.mk : build revision C0, sign off its levels and run its own checks
# -----------------------------------------------------------------------------

# C0's top reads its partitions' reports, so its whole run starts after both of theirs. make signoff-c0 never runs
# beside make signoff: at the same time the two would need more memory than the machine has.
SIGNOFF_JOBS_lane_cluster_c0 ?= 4
SIGNOFF_JOBS_scratchpad_c0   ?= 8
SIGNOFF_JOBS_wacke_vpu_c0    ?= 8

SIGNOFF_C0_RUNS = lane_cluster_c0 scratchpad_c0 wacke_vpu_c0

# Each whole run is the rule of mk/signoff.mk, which reads this list.

whole-c0:
	@status=0; \
	$(MAKE) --no-print-directory whole-lane_cluster_c0 & cluster=$$!; \
	$(MAKE) --no-print-directory whole-scratchpad_c0 || status=1; \
	wait $$cluster || status=1; \
	$(MAKE) --no-print-directory whole-wacke_vpu_c0 || status=1; \
	exit $$status

# The release guard holds C0's rebuilt databases to release 1.1 before any run reads them.
signoff-c0:
	@$(MAKE) --no-print-directory b1-rtl c0-build || { echo "signoff-c0: the build failed, nothing signed off"; exit 1; }
	@passed=0; failed=0; \
	for step in whole-c0 c0-own c0-pins; do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff-c0: $$step failed"; fi; \
	done; \
	echo "signoff-c0: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# C0's top LEF against A0's: outline, signal pins and supply straps.
c0-pins: $(C0_HANDOFF)/wacke_vpu.lef
	$(call pin_compare,$(C0_HANDOFF)/wacke_vpu.lef)

.PHONY: signoff-c0 whole-c0 c0-pins $(foreach run,$(SIGNOFF_C0_RUNS),whole-$(run))
