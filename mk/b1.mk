# -----------------------------------------------------------------------------
# b1.mk : revision B1 RTL, its benches and synthesis
# -----------------------------------------------------------------------------

B1_DIR   = build/b1
B1_RTL   = $(B1_DIR)/rtl
B1_PATCH = eco/b1/rtl.patch

# ---------------------------------------------------------------- patched copy
# The copy is the whole of rtl/ with the patch applied. A hunk that no longer fits A0 stops the build, so the patch
# is never applied with fuzz.
B1_EDITED = $(patsubst eco/b1/%,%,$(sort $(shell find eco/b1/rtl -name '*.sv')))

$(B1_RTL)/.patched: $(B1_PATCH) $(shell find rtl -name '*.sv')
	rm -rf $(B1_RTL)
	mkdir -p $(B1_DIR)
	cp -r rtl $(B1_RTL)
	patch -d $(B1_DIR) -p0 --fuzz=0 --no-backup-if-mismatch --quiet < $(B1_PATCH)
	touch $@

b1-rtl: $(B1_RTL)/.patched

# Writes the patch again from the B1 modules in eco/b1/rtl/. After a change of A0 in one of those files, the A0
# change is carried into the B1 module first.
b1-patch:
	for file in $(B1_EDITED); do \
	    diff -u --label $$file --label $$file $$file eco/b1/$$file; \
	    test $$? -le 1 || exit 2; \
	done > $(B1_PATCH)

# The patched copy equals the B1 modules.
b1-patch-check: $(B1_RTL)/.patched
	for file in $(B1_EDITED); do cmp $(B1_RTL)/$${file#rtl/} eco/b1/$$file || exit 1; done

# The B1 sign-off configurations read the patched copy.
$(foreach check,design coverage mutants,$(check)-scratchpad_b1 $(check)-wacke_vpu_b1): $(B1_RTL)/.patched

# ---------------------------------------------------------------- source lists
RTL_scratchpad_b1 = $(patsubst rtl/%,$(B1_RTL)/%,$(RTL_scratchpad))
RTL_wacke_vpu_b1  = $(patsubst rtl/%,$(B1_RTL)/%,$(RTL_wacke_vpu))
B1_MODELS         = rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_64x64.sv
B1_TOP_BENCH      = tb/vpu_tb_protocol.sv tb/vpu_tb.sv

# ---------------------------------------------------------------- synthesis
$(B1_DIR)/%/synth.v: $(B1_RTL)/.patched constraints/%/func.sdc tools/synth.tcl
	mkdir -p $(B1_DIR)/$*
	$(call synthesize_to,$*,$(B1_DIR)/$*,$(RTL_$*_b1)) > $(B1_DIR)/$*/synth.log 2>&1 || (tail -20 $(B1_DIR)/$*/synth.log; exit 1)
	grep -A5 '^cells' $(B1_DIR)/$*/synth.log

b1-synth: $(B1_DIR)/scratchpad/synth.v $(B1_DIR)/wacke_vpu/synth.v

# The spare-gate lists of both changes against their RTL expressions
b1-spare-cones:
	python3 eco/b1/spare_cones.py

# ---------------------------------------------------------------- benches
# The top's bench runs its B1 cases and the A0 cases on the B1 copy, and the unit benches check each change at its
# boundary. The revision is chosen by REVISION_B1.
B1_TESTS = b1_ctrl b1_regroup workload resets
B1_UNITS = spad_b1:scratchpad status_table_b1:wacke_vpu

# $(call b1_list,FILE,REVISION_DEFINE,SOURCES)
b1_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) +incdir+tb $(B1_MODELS) $(3) > $(1)

# $(call b1_run,TOP,FILE_LIST,PLUSARGS,LOG): passes on a clean exit with BENCH PASS and no BENCH FAIL
b1_run = $(subst {files},$(2),$(subst {top},$(1),$(SIMULATE_RTL))) $(3) > $(4) 2>&1 && \
    grep -q '^BENCH PASS' $(4) && ! grep -q 'BENCH FAIL' $(4)

b1-bench: $(B1_RTL)/.patched
	$(call b1_list,$(B1_DIR)/bench/top.f,+define+REVISION_B1,$(RTL_wacke_vpu_b1) $(B1_TOP_BENCH))
	for test in $(B1_TESTS); do \
	    $(call b1_run,vpu_tb,$(B1_DIR)/bench/top.f,+test=$$test,$(B1_DIR)/bench/$$test.log) \
	        || { tail -3 $(B1_DIR)/bench/$$test.log; exit 1; }; \
	    echo "b1 bench: $$test passed"; \
	done
	for unit in $(B1_UNITS); do \
	    name=$${unit%%:*}; level=$${unit##*:}; \
	    sources="$(RTL_scratchpad_b1)"; test $$level = scratchpad || sources="$(RTL_wacke_vpu_b1)"; \
	    $(call b1_list,$(B1_DIR)/bench/$$name.f,+define+REVISION_B1,$$sources tb/b1/$${name}_tb.sv); \
	    $(call b1_run,$${name}_tb,$(B1_DIR)/bench/$$name.f,,$(B1_DIR)/bench/$$name.log) \
	        || { tail -3 $(B1_DIR)/bench/$$name.log; exit 1; }; \
	    echo "b1 bench: $$name passed"; \
	done

# Without REVISION_B1 the unit benches hold A0 to its own order, and the top's bench runs unchanged.
b1-bench-a0:
	$(call b1_list,$(B1_DIR)/bench_a0/spad.f,,$(RTL_scratchpad) tb/b1/spad_b1_tb.sv)
	$(call b1_run,spad_b1_tb,$(B1_DIR)/bench_a0/spad.f,,$(B1_DIR)/bench_a0/spad.log)
	$(call b1_list,$(B1_DIR)/bench_a0/table.f,,$(RTL_wacke_vpu) tb/b1/status_table_b1_tb.sv)
	$(call b1_run,status_table_b1_tb,$(B1_DIR)/bench_a0/table.f,,$(B1_DIR)/bench_a0/table.log)
	echo "b1 bench: both unit benches pass on A0 with A0's order"

# ---------------------------------------------------------------- trials
# Each damaged copy must fail the bench named with it: A0's RTL, a skid threshold of three beats, a regroup select
# that ignores the bit and one that ignores whether a row is full.
B1_TRIALS = a0:top:b1_ctrl a0:spad_b1: threshold:spad_b1: ignored:status_table_b1: ignored:top:b1_regroup \
            unguarded:status_table_b1:

B1_TRIAL_EDIT_a0        = cp -r rtl/. $(B1_DIR)/trial/a0/rtl/
B1_TRIAL_EDIT_threshold = sed -i 's/(skid_count < 3.d2)/(skid_count < 3'"'"'d3)/' $(B1_DIR)/trial/threshold/rtl/scratchpad/scratchpad.sv
B1_TRIAL_EDIT_ignored   = sed -i 's/(neither_full & short_first)/(neither_full \& 1'"'"'b0)/' \
                              $(B1_DIR)/trial/ignored/rtl/core/vpu_status_table.sv
B1_TRIAL_EDIT_unguarded = sed -i 's/(neither_full & short_first)/short_first/' \
                              $(B1_DIR)/trial/unguarded/rtl/core/vpu_status_table.sv

b1-trial: $(B1_RTL)/.patched
	for trial in $(B1_TRIALS); do \
	    copy=$${trial%%:*}; rest=$${trial#*:}; bench=$${rest%%:*}; test=$${rest#*:}; \
	    rm -rf $(B1_DIR)/trial/$$copy; mkdir -p $(B1_DIR)/trial/$$copy; cp -r $(B1_RTL) $(B1_DIR)/trial/$$copy/rtl; \
	    case $$copy in \
	        a0)        $(B1_TRIAL_EDIT_a0);; \
	        threshold) $(B1_TRIAL_EDIT_threshold);; \
	        ignored)   $(B1_TRIAL_EDIT_ignored);; \
	        unguarded) $(B1_TRIAL_EDIT_unguarded);; \
	    esac; \
	    cmp -s $(B1_DIR)/trial/$$copy/rtl/scratchpad/scratchpad.sv $(B1_RTL)/scratchpad/scratchpad.sv && \
	        cmp -s $(B1_DIR)/trial/$$copy/rtl/core/vpu_status_table.sv $(B1_RTL)/core/vpu_status_table.sv && \
	        { echo "b1 trial: $$copy left the copy unchanged"; exit 1; }; \
	    sources="$(patsubst rtl/%,$(B1_DIR)/trial/COPY/rtl/%,$(RTL_wacke_vpu))"; sources=$${sources//COPY/$$copy}; \
	    case $$bench in \
	        top) files="$$sources $(B1_TOP_BENCH)"; top=vpu_tb; plusargs=+test=$$test;; \
	        *)   files="$$sources tb/b1/$${bench}_tb.sv"; top=$${bench}_tb; plusargs=;; \
	    esac; \
	    log=$(B1_DIR)/trial/$$copy/$$bench$$test.log; \
	    $(call b1_list,$(B1_DIR)/trial/$$copy/files.f,+define+REVISION_B1,$$files); \
	    if $(call b1_run,$$top,$(B1_DIR)/trial/$$copy/files.f,$$plusargs,$$log); then \
	        echo "b1 trial: $$copy was not caught by $$bench $$test"; exit 1; \
	    fi; \
	    echo "b1 trial: $$copy caught by $$bench $$test: $$(grep -m1 'BENCH FAIL' $$log)"; \
	done

.PHONY: b1-rtl b1-patch b1-patch-check b1-synth b1-spare-cones b1-bench b1-bench-a0 b1-trial
