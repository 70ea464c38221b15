# -----------------------------------------------------------------------------
# c0_checks.mk : the project's own checks on revision C0's databases
# -----------------------------------------------------------------------------

# The same scripts as A0's and B1's own checks, on C0's final databases and with C0's SDC and limits. Each target reads
# files that C0's layout wrote and fails on a missing one; none has a database as prerequisite, so none rebuilds one.
# C0_DB names another root of level folders, to try the checks on other databases.
C0_DB         ?= $(C0)
C0_CHECKS_DIR ?= $(C0)/checks
C0_VERIFY_DIR  = $(shell mkdir -p $(C0_CHECKS_DIR) && realpath $(C0_CHECKS_DIR))/verify

# $(call c0_need,FILES)
c0_need = for file in $(1); do test -r $$file || { echo "c0: FAIL missing file $$file"; exit 1; }; done

# ---------------------------------------------------------------- flat timing
# Each mode at each corner in a session of its own, as A0's; all four run even when one fails. The port registers are
# held to the same share of the clock period as A0's, 50 ps at 1.0 ns.
C0_PORT_SKEW_SHARE ?= 0.05
C0_FLAT_INPUTS      = $(foreach level,$(LEVELS),NETLIST_$(level)=$(C0_DB)/$(level)/final.v \
                      SPEF_$(level)=$(C0_DB)/$(level)/final.spef)

c0-flat-timing:
	@$(call flat_timing_runs,$(C0_CHECKS_DIR),$(C0_FLAT_INPUTS) SDC=constraints/c0/wacke_vpu/$$mode.sdc \
	    PORT_SKEW_SHARE=$(C0_PORT_SKEW_SHARE) THREADS=4)

# ---------------------------------------------------------------- SLVT cell models
# The kit models its cells in RVT only, and the simulation scripts add an LVT copy. C0's netlists also hold SLVT
# cells, so an SLVT copy of every model file is written here in the same way, with its modules renamed.
C0_RVT_MODELS  = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*RVT*.v) $(CELL_MODELS)/empty.v
C0_SLVT_DIR    = $(C0_VERIFY_DIR)/slvt_models
C0_SLVT_MODELS = $(foreach model,$(C0_RVT_MODELS),$(C0_SLVT_DIR)/$(subst RVT,SLVT,$(subst empty,slvt_empty,$(notdir $(model)))))

c0_slvt_models = mkdir -p $(C0_SLVT_DIR) && $(foreach model,$(C0_RVT_MODELS),\
    sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1SL/' $(model) \
    > $(C0_SLVT_DIR)/$(subst RVT,SLVT,$(subst empty,slvt_empty,$(notdir $(model)))) &&) \
    test -z "$$(grep -L '^module [A-Za-z0-9_]*_ASAP7_75t_SL\b' $(C0_SLVT_MODELS))"

# ---------------------------------------------------------------- scan shift
# Every chain of each level; the top's run with every partition copy in.
C0_SCAN_PARTS_wacke_vpu = $(foreach p,$(PARTITIONS),$(C0_DB)/$(p)/final.v)

$(foreach level,$(LEVELS),c0-scan-shift-$(level)): c0-scan-shift-%:
	@$(call c0_need,$(C0_DB)/$*/final.v $(C0_SCAN_PARTS_$*) $(C0_RVT_MODELS))
	@$(c0_slvt_models)
	python3 scripts/scan_shift.py --level $* --netlist $(C0_DB)/$*/final.v $(addprefix --partition ,$(C0_SCAN_PARTS_$*)) \
	    $(addprefix --model ,$(C0_SLVT_MODELS) $(SCAN_MODELS_$*)) --cells $(CELL_MODELS) --work $(C0_VERIFY_DIR)/scan_$* \
	    --simulate '$(SIMULATE_GATES)'

c0-scan-shift: $(foreach level,$(LEVELS),c0-scan-shift-$(level))

# ---------------------------------------------------------------- four-state
# C0's RTL is B1's, run from a root that holds A0's design description and B1's sources, as B1's run is. The sources
# must have been written by make b1-rtl already.
C0_FOUR_STATE_ROOT = $(C0_VERIFY_DIR)/four_state_root

c0-four-state:
	@$(call c0_need,$(B1_RTL)/.patched design.json)
	rm -rf $(C0_FOUR_STATE_ROOT)
	mkdir -p $(C0_FOUR_STATE_ROOT)
	cp design.json $(C0_FOUR_STATE_ROOT)/
	ln -s $(realpath $(B1_RTL)) $(C0_FOUR_STATE_ROOT)/rtl
	python3 scripts/four_state.py --root $(C0_FOUR_STATE_ROOT) --work $(C0_VERIFY_DIR)/four_state_rtl \
	    --simulate '$(SIMULATE_RTL)'

c0-four-state-netlist:
	@$(call c0_need,$(foreach level,$(LEVELS),$(C0_DB)/$(level)/final.v) $(C0_RVT_MODELS))
	@$(c0_slvt_models)
	python3 scripts/four_state.py --netlist $(C0_DB)/wacke_vpu/final.v \
	    $(foreach p,$(PARTITIONS),--partition $(C0_DB)/$(p)/final.v) --cells $(CELL_MODELS) \
	    $(addprefix --model ,$(C0_SLVT_MODELS)) --work $(C0_VERIFY_DIR)/four_state_netlist --simulate '$(SIMULATE_GATES)'

# ---------------------------------------------------------------- layout targets
# A0's target scripts on C0's databases. The SLVT share is the specification's 25%, and each level's drop limit is
# the one in its C0 limits file (1.8% at the top, 1.2% in each partition), read from C0's own sign-off runs. The Vt
# mix and the leakage at TT are printed for A0's level and for C0's.
C0_SLVT_LIMIT  ?= 25
C0_SIGNOFF_DIR ?= build/signoff
C0_DROP_LIMITS  = $(foreach level,$(LEVELS),DROP_LIMIT_$(level)=$(shell \
                  sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(level)_c0.limits.toml))

# $(call c0_leakage,LEVEL,REVISION,ROOT)
c0_leakage = REVISION=$(2) BUILD_DIR=$(3)/$(1) $(foreach p,$(PARTITIONS),VIEWS_$(p)=$(3)/$(p)) \
    $(call target_check,$(1),targets_leakage)

$(foreach level,$(LEVELS),c0-targets-$(level)): c0-targets-%:
	@mkdir -p $(C0_CHECKS_DIR)
	@failed=0; \
	for script in targets targets_start; do \
	    log=$(C0_CHECKS_DIR)/$${script}_$*.log; \
	    BUILD_DIR=$(C0_DB)/$* SLVT_LIMIT=$(C0_SLVT_LIMIT) $(call target_check,$*,$$script) > $$log 2>&1 || \
	        failed=$$((failed + 1)); \
	    grep '^targets:' $$log || { failed=$$((failed + 1)); echo "targets: FAIL $$script printed nothing, see $$log"; }; \
	done; \
	SIGNOFF_DIR=$(C0_SIGNOFF_DIR) SIGNOFF_SUFFIX=_c0 BUILD_ROOT=$(C0_DB) $(C0_DROP_LIMITS) \
	    tclsh scripts/targets_ir.tcl $* || failed=$$((failed + 1)); \
	log=$(C0_CHECKS_DIR)/targets_leakage_$*_a0.log; \
	$(call c0_leakage,$*,A0,$(A0_BUILD)) > $$log 2>&1 || failed=$$((failed + 1)); \
	grep '^targets:' $$log || { failed=$$((failed + 1)); echo "targets: FAIL A0's leakage printed nothing, see $$log"; }; \
	log=$(C0_CHECKS_DIR)/targets_leakage_$*_c0.log; \
	$(call c0_leakage,$*,C0,$(C0_DB)) > $$log 2>&1 || failed=$$((failed + 1)); \
	grep '^targets:' $$log || { failed=$$((failed + 1)); echo "targets: FAIL C0's leakage printed nothing, see $$log"; }; \
	test $$failed -eq 0

c0-targets: $(foreach level,$(LEVELS),c0-targets-$(level))

# ---------------------------------------------------------------- equivalence
# Each final netlist against B1's RTL, with scan_en held at 0 and the scan outputs taken off both. The top keeps its
# partitions as black boxes and runs with both clocks and both resets. The check runs in the level's C0 folder, or
# under C0_EQUIV_ROOT, with the synthesis stages of the level as hints.
C0_EQUIV_ROOT             ?= $(C0)
C0_EQUIV_LEFS              = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                             asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef \
                             fakeregfile_64x64.lef)
C0_EQUIV_LEFS_lane_cluster = $(C0_EQUIV_LEFS)
C0_EQUIV_LEFS_scratchpad   = $(C0_EQUIV_LEFS)
C0_EQUIV_LEFS_wacke_vpu    = $(C0_EQUIV_LEFS) $(foreach p,$(PARTITIONS),$(C0_DB)/$(p)/$(p).lef)
C0_EQUIV_BOXES_wacke_vpu   = $(PARTITIONS)
C0_EQUIV_CLOCKS            = $(if $(filter wacke_vpu,$(1)),clk pclk,clk)
C0_EQUIV_RESETS            = $(if $(filter wacke_vpu,$(1)),rst_n presetn,rst_n)

# $(call c0_equiv,LEVEL,NETLIST,WORK,REFERENCE)
c0_equiv = $(call equivalence_final,$(1),$(2),$(3),$(4),$(C0_EQUIV_BOXES_$(1)),$(C0_EQUIV_LEFS_$(1)),\
    $(call C0_EQUIV_CLOCKS,$(1)),$(call C0_EQUIV_RESETS,$(1)),$(realpath $(C0_DB)/$(1)/stages))

c0-equiv-lane_cluster c0-equiv-scratchpad: c0-equiv-%:
	@$(call c0_need,$(C0_DB)/$*/final.v $(C0_EQUIV_LEFS_$*) $(RTL_$*_c0))
	@test -d $(C0_DB)/$*/stages || { echo "c0: FAIL missing folder $(C0_DB)/$*/stages"; exit 1; }
	$(call c0_equiv,$*,$(C0_DB)/$*/final.v,$(C0_EQUIV_ROOT)/$*,$(RTL_$*_c0))

# The top's final netlist against its RTL ran out of its 900 s without an answer, from placement on, while its
# synthesized netlist is proved in under a minute. It is therefore proved in two steps that must both pass: the
# synthesized netlist against B1's RTL, in equiv/synthesis, then the final netlist against the synthesized one.
C0_EQUIV_SYNTHESIS = $(C0_EQUIV_ROOT)/wacke_vpu/equiv/synthesis

c0-equiv-wacke_vpu:
	@$(call c0_need,$(C0_DB)/wacke_vpu/final.v $(C0_DB)/wacke_vpu/synth.v $(C0_EQUIV_LEFS_wacke_vpu) $(RTL_wacke_vpu_c0))
	@test -d $(C0_DB)/wacke_vpu/stages || { echo "c0: FAIL missing folder $(C0_DB)/wacke_vpu/stages"; exit 1; }
	$(call c0_equiv,wacke_vpu,$(C0_DB)/wacke_vpu/synth.v,$(C0_EQUIV_SYNTHESIS),$(RTL_wacke_vpu_c0))
	$(call c0_equiv,wacke_vpu,$(C0_DB)/wacke_vpu/final.v,$(C0_EQUIV_ROOT)/wacke_vpu,\
	    $(C0_EQUIV_SYNTHESIS)/equiv/reference.v.boxes $(C0_DB)/wacke_vpu/synth.v)

c0-equiv: $(foreach level,$(LEVELS),c0-equiv-$(level))

# ---------------------------------------------------------------- all
# One check at a time, since flat timing and equivalence take four threads each. Every check runs even when one
# fails, and the last line counts them.
C0_OWN = c0-flat-timing $(foreach level,$(LEVELS),c0-scan-shift-$(level)) c0-four-state c0-four-state-netlist \
         $(foreach level,$(LEVELS),c0-targets-$(level)) $(foreach level,$(LEVELS),c0-equiv-$(level))

c0-own:
	@passed=0; failed=0; \
	for step in $(C0_OWN); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "c0-own: $$step failed"; fi; \
	done; \
	echo "c0-own: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.NOTPARALLEL: c0-scan-shift c0-targets c0-equiv

.PHONY: c0-flat-timing c0-scan-shift c0-four-state c0-four-state-netlist c0-targets c0-equiv c0-own \
        $(foreach level,$(LEVELS),c0-scan-shift-$(level) c0-targets-$(level) c0-equiv-$(level))
