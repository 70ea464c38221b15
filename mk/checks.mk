# -----------------------------------------------------------------------------
# checks.mk : flat timing, layout targets and the revision's reserve
# -----------------------------------------------------------------------------

CHECKS_DIR ?= build/checks

# Every check reads files that the layout wrote and fails on a missing one, so none of these targets rebuilds a
# database.

# ---------------------------------------------------------------- flat timing
# Each mode at each corner runs in a session of its own, and all four run even when one fails.
FLAT_MODES   = func shift
FLAT_CORNERS = slow fast

# $(call flat_timing_runs,DIR,SETTINGS): the four sessions with the given environment settings, logs in DIR
define flat_timing_runs
mkdir -p $(1); \
failed=0; \
for mode in $(FLAT_MODES); do \
    for corner in $(FLAT_CORNERS); do \
        log=$(1)/flat_timing_$${mode}_$${corner}.log; \
        $(2) $(call flat_timing,$$mode,$$corner) > $$log 2>&1; status=$$?; \
        grep '^flat:' $$log; \
        if [ $$status -ne 0 ] || ! grep -q "^flat: $$mode $$corner PASS" $$log; then \
            failed=$$((failed + 1)); echo "flat: $$mode $$corner failed, see $$log"; \
        fi; \
    done; \
done; \
test $$failed -eq 0
endef

flat-timing:
	@$(call flat_timing_runs,$(CHECKS_DIR),)

# ---------------------------------------------------------------- layout targets
# Threshold voltages, spare cells, outline, channels and pin edges on the final database, the starting utilization
# on the floorplan, and the drop of each level from its sign-off run.
$(foreach level,$(LEVELS),targets-$(level)): targets-%:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for script in targets targets_start; do \
	    log=$(CHECKS_DIR)/$${script}_$*.log; \
	    $(call target_check,$*,$$script) > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep '^targets:' $$log || { failed=$$((failed + 1)); echo "targets: FAIL $$script printed nothing, see $$log"; }; \
	done; \
	tclsh scripts/targets_ir.tcl $* || failed=$$((failed + 1)); \
	test $$failed -eq 0

targets: $(foreach level,$(LEVELS),targets-$(level))

# ---------------------------------------------------------------- reserve
# make reserve-LEVEL reads the final database.
# RESERVE_STAGE names an earlier database (place, cts, droute and so on).
RESERVE_STAGE ?= final

$(foreach level,$(LEVELS),reserve-$(level)): reserve-%:
	$(call reserve,$*)

reserve: reserve-scratchpad reserve-wacke_vpu

.PHONY: flat-timing targets $(foreach level,$(LEVELS),targets-$(level) reserve-$(level))
