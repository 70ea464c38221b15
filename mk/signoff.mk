# -----------------------------------------------------------------------------
# signoff.mk : rebuild every level, sign off and run the own checks
# -----------------------------------------------------------------------------

# The partitions' whole runs go side by side, and the top's after them: the top's check of the levels takes the
# partitions' reports as they stand when its run starts, and a report counts only while no file that its run read has
# changed. Each step runs even when an earlier one fails, and the last line counts them.
SIGNOFF_JOBS_lane_cluster ?= 5
SIGNOFF_JOBS_scratchpad   ?= 9
SIGNOFF_JOBS_wacke_vpu    ?= 12

# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_FLAGS             ?=

SIGNOFF_BUILD = final views top-final handoff
SIGNOFF_OWN   = scan-shift four-state four-state-netlist flat-timing targets reserve-scratchpad reserve-wacke_vpu

whole-lane_cluster whole-scratchpad whole-wacke_vpu: whole-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff_$*.log 2>&1; \
	    status=$$?; tail -3 build/signoff_$*.log; exit $$status

whole-all:
	@status=0; \
	$(MAKE) --no-print-directory whole-lane_cluster & cluster=$$!; \
	$(MAKE) --no-print-directory whole-scratchpad & scratchpad=$$!; \
	wait $$cluster || status=1; \
	wait $$scratchpad || status=1; \
	$(MAKE) --no-print-directory whole-wacke_vpu || status=1; \
	exit $$status

signoff:
	@for step in $(SIGNOFF_BUILD); do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed, nothing signed off"; exit 1; }; \
	done
	@passed=0; failed=0; \
	for step in whole-all $(SIGNOFF_OWN); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff whole-all whole-lane_cluster whole-scratchpad whole-wacke_vpu
