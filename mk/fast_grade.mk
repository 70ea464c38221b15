# -----------------------------------------------------------------------------
# fast_grade.mk : release timing at a shorter clock period
# -----------------------------------------------------------------------------

FAST_DIR    ?= build/fast_grade
FAST_PERIOD ?= 1000
FAST_SCOPES  = flat lane_cluster scratchpad wacke_vpu
FAST_VTS     = built best

# The sessions read the release databases and never write them. Each runs alone, so that none takes more than the
# four threads of its own; all of them run even when one fails, and the classes are drawn from what they wrote.
fast-grade:
	@mkdir -p $(FAST_DIR)
	@failed=0; \
	for scope in $(FAST_SCOPES); do \
	    for vt in $(FAST_VTS); do \
	        log=$(FAST_DIR)/$${scope}_$${vt}.log; start=$$(date +%s); \
	        $(call fast_grade,$$scope,$$vt) > $$log 2>&1; status=$$?; \
	        grep '^fast:' $$log; echo "fast: $$scope $$vt took $$(( $$(date +%s) - start )) s"; \
	        if [ $$status -ne 0 ] || ! grep -q "^fast: $$scope $$vt done" $$log; then \
	            failed=$$((failed + 1)); echo "fast: $$scope $$vt failed, see $$log"; \
	        fi; \
	    done; \
	done; \
	python3 scripts/fast_grade_classes.py --period $(FAST_PERIOD) $(FAST_DIR) | tee $(FAST_DIR)/classes.txt \
	    || failed=$$((failed + 1)); \
	test $$failed -eq 0

.PHONY: fast-grade
