# -----------------------------------------------------------------------------
# signoff.mk : rebuild both revisions, sign off every level and run the own checks
# -----------------------------------------------------------------------------

# A top's check of the levels takes the partitions' reports as they stand when its run starts, and a report counts
# only while no file that its run read has changed, so each top's whole run starts only after its partitions' runs
# have ended. B1's top uses A0's cluster and B1's scratchpad. The runs are started as their inputs are ready, with
# the job counts below keeping the machine's cores busy and no more: A0's partitions while B1 is built, then B1's
# scratchpad beside A0's scratchpad and later A0's top, then B1's top.
SIGNOFF_JOBS_lane_cluster  ?= 4
SIGNOFF_JOBS_scratchpad    ?= 8
SIGNOFF_JOBS_wacke_vpu     ?= 8
SIGNOFF_JOBS_scratchpad_b1 ?= 6
SIGNOFF_JOBS_wacke_vpu_b1  ?= 8

# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_FLAGS              ?=

SIGNOFF_BUILD    = final views top-final handoff
SIGNOFF_BUILD_B1 = b1-rtl b1-synth b1-layout b1-handoff
SIGNOFF_OWN      = scan-shift four-state four-state-netlist flat-timing targets check-floorplan \
                   reserve-scratchpad reserve-wacke_vpu b1-timing b1-compare b1-own

SIGNOFF_RUNS = lane_cluster scratchpad wacke_vpu scratchpad_b1 wacke_vpu_b1

$(foreach run,$(SIGNOFF_RUNS) $(SIGNOFF_C0_RUNS),whole-$(run)): whole-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff_$*.log 2>&1; \
	    status=$$?; tail -3 build/signoff_$*.log; exit $$status

# The B1 build is part of this step so that it runs beside A0's partition runs; a B1 build that fails leaves B1's
# runs out, and counts as failed.
whole-all:
	@status=0; \
	$(MAKE) --no-print-directory whole-lane_cluster & cluster=$$!; \
	$(MAKE) --no-print-directory whole-scratchpad & scratchpad=$$!; \
	b1=0; for step in $(SIGNOFF_BUILD_B1); do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed, B1 not signed off"; b1=1; status=1; break; }; \
	done; \
	wait $$cluster || status=1; \
	if [ $$b1 -eq 0 ]; then $(MAKE) --no-print-directory whole-scratchpad_b1 & scratchpad_b1=$$!; fi; \
	wait $$scratchpad || status=1; \
	$(MAKE) --no-print-directory whole-wacke_vpu & top=$$!; \
	if [ $$b1 -eq 0 ]; then \
	    wait $$scratchpad_b1 || status=1; \
	    $(MAKE) --no-print-directory whole-wacke_vpu_b1 || status=1; \
	fi; \
	wait $$top || status=1; \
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

.PHONY: signoff whole-all $(foreach run,$(SIGNOFF_RUNS),whole-$(run))
