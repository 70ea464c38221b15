# -----------------------------------------------------------------------------
# b1_layout.mk : revision B1 layout on A0's final databases
# -----------------------------------------------------------------------------

# A0's final databases and B1's netlists, and where the B1 layout goes; a trial elsewhere overrides them.
A0_BUILD ?= build
B1_BUILD ?= build/b1

B1_LEVELS            = scratchpad wacke_vpu
B1_ANCHORS_scratchpad = ingress_win
B1_ANCHORS_wacke_vpu  =

# The kinds that flow/spares.tcl places in every set, the flop apart. The scratchpad's arbitration cone is mapped onto
# the LVT group of the sets by the arbitration control alone (spare_region_gates in flow/scratchpad/setup.tcl), since
# in the RVT kinds it takes six levels and misses setup. The mapping needs a buffer, which only the RVT kinds have.
B1_SPARE_KINDS            = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
                            XOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
B1_SPARE_KINDS_scratchpad = NAND4xp75_ASAP7_75t_L INVx2_ASAP7_75t_L AOI21x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
                            BUFx2_ASAP7_75t_R
B1_SPARE_KINDS_wacke_vpu  = $(B1_SPARE_KINDS)

# Cell views for the patch: pin directions from the LEF files, functions from the slow corner's Liberty.
B1_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
B1_LIBS      = $(foreach vt,RVT LVT,$(foreach group,SIMPLE AO OA INVBUF,\
                   $(firstword $(sort $(wildcard $(B1_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))) \
                   $(B1_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
B1_LEFS_scratchpad = $(STREAM_LEFS)
B1_LEFS_wacke_vpu  = $(STREAM_LEFS) $(foreach p,$(PARTITIONS),$(A0_BUILD)/$(p)/$(p).lef)

# The B1 top is timed and merged with the B1 scratchpad and A0's clusters.
B1_VIEWS = scratchpad=$(B1_BUILD)/scratchpad lane_cluster=$(A0_BUILD)/lane_cluster

# $(call b1_stage,LEVEL,STEP): one step of the level's ECO file
b1_stage = B1_STEP=$(2) A0_DIR=$(A0_BUILD)/$(1) BUILD_DIR=$(B1_BUILD)/$(1) B1_VIEWS="$(B1_VIEWS)" \
    $(call layout,$(1),b1/$(1)_eco) > $(B1_BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(B1_BUILD)/$(1)/$(2).log; exit 1)

define b1_level
# ---------------------------------------------------------------- $(1): patch
# The endpoints whose function B1 changes, and the new logic between them and nets that A0 already has.
$(B1_BUILD)/$(1)/cone.v $(B1_BUILD)/$(1)/boundary.tsv &: $(B1_BUILD)/$(1)/synth.v $(A0_BUILD)/$(1)/final.v \
        $(A0_BUILD)/$(1)/final.def flow/b1/patch.py
	python3 flow/b1/patch.py cone --a0 $(A0_BUILD)/$(1)/final.v --b1 $(B1_BUILD)/$(1)/synth.v \
	    --def $(A0_BUILD)/$(1)/final.def --lef $(B1_LEFS_$(1)) --lib $(B1_LIBS) \
	    --anchor $(B1_ANCHORS_$(1)) --out $(B1_BUILD)/$(1) > $(B1_BUILD)/$(1)/cone.log 2>&1 || (tail -20 $(B1_BUILD)/$(1)/cone.log; exit 1)
	grep '^patch:' $(B1_BUILD)/$(1)/cone.log

# The cone in the spare kinds alone, by synthesis.
$(B1_BUILD)/$(1)/cone_mapped.v: $(B1_BUILD)/$(1)/cone.v
	$(call spare_map,$(B1_BUILD)/$(1)/cone.v,$$@,$(B1_SPARE_KINDS_$(1))) > $(B1_BUILD)/$(1)/cone_mapped.log 2>&1 || \
	    (tail -20 $(B1_BUILD)/$(1)/cone_mapped.log; exit 1)

# Each gate on the nearest free spare of its kind; spares.tsv is the table of the run record.
$(B1_BUILD)/$(1)/spares.tsv $(B1_BUILD)/$(1)/edits.tsv &: $(B1_BUILD)/$(1)/cone_mapped.v $(B1_BUILD)/$(1)/boundary.tsv
	python3 flow/b1/patch.py spares --a0 $(A0_BUILD)/$(1)/final.v --def $(A0_BUILD)/$(1)/final.def \
	    --lef $(B1_LEFS_$(1)) --lib $(B1_LIBS) --mapped $(B1_BUILD)/$(1)/cone_mapped.v \
	    --boundary $(B1_BUILD)/$(1)/boundary.tsv --out $(B1_BUILD)/$(1) > $(B1_BUILD)/$(1)/spares.log 2>&1 || \
	    (tail -20 $(B1_BUILD)/$(1)/spares.log; exit 1)
	grep '^patch:' $(B1_BUILD)/$(1)/spares.log

# ---------------------------------------------------------------- $(1): layout
$(B1_BUILD)/$(1)/patched.def $(B1_BUILD)/$(1)/changed_nets.txt &: $(B1_BUILD)/$(1)/edits.tsv $(A0_BUILD)/$(1)/final.odb \
        flow/b1/$(1)_eco.tcl flow/b1/common.tcl
	$(call b1_stage,$(1),patch)
	grep '^patch:' $(B1_BUILD)/$(1)/patch.log

$(B1_BUILD)/$(1)/routed.def $(B1_BUILD)/$(1)/routed_nets.txt &: $(B1_BUILD)/$(1)/patched.def
	$(call b1_stage,$(1),route)
	grep -E '^held|^route:|GRT-0014' $(B1_BUILD)/$(1)/route.log
	grep 'Number of violations' $(B1_BUILD)/$(1)/route.log | tail -1

$(B1_BUILD)/$(1)/spliced.def $(B1_BUILD)/$(1)/m1_changes.txt &: $(B1_BUILD)/$(1)/routed.def flow/b1/splice.py
	python3 flow/b1/splice.py $(B1_BUILD)/$(1)/patched.def $(B1_BUILD)/$(1)/routed.def $(B1_BUILD)/$(1)/routed_nets.txt \
	    $(B1_BUILD)/$(1)/spliced.def $(A0_BUILD)/$(1)/final.def $(B1_BUILD)/$(1)/m1_changes.txt

$(B1_BUILD)/$(1)/final.odb $(B1_BUILD)/$(1)/final.def $(B1_BUILD)/$(1)/final.v $(B1_BUILD)/$(1)/final.spef &: \
        $(B1_BUILD)/$(1)/spliced.def
	$(call b1_stage,$(1),finish)
	grep -E '^checks:' $(B1_BUILD)/$(1)/finish.log

# The changed nets whose V1 vias moved are the exceptions to sign-off's comparison of M1, which counts V1 vias.
$(B1_BUILD)/$(1)/frozen.toml: $(B1_BUILD)/$(1)/m1_changes.txt
	{ echo "# generated by mk/b1_layout.mk from $(B1_BUILD)/$(1)/changed_nets.txt"; echo "[frozen]"; \
	  printf 'except = [%s]\n' "$$$$(sed 's/.*/"&"/' $$< | paste -sd, - | sed 's/,/, /g')"; } > $$@

# ---------------------------------------------------------------- $(1): timing
# Both modes at both corners on B1, and functional mode on A0 for the reserve before the patch.
$(B1_BUILD)/$(1)/timing.rpt: $(B1_BUILD)/$(1)/final.odb $(B1_BUILD)/$(1)/final.spef
	for run in b1:func b1:shift a0:func; do \
	    source=$$$${run%%:*}; mode=$$$${run##*:}; log=$(B1_BUILD)/$(1)/timing_$$$${source}_$$$${mode}.log; \
	    B1_STEP=timing B1_SOURCE=$$$$source B1_MODE=$$$$mode A0_DIR=$(A0_BUILD)/$(1) BUILD_DIR=$(B1_BUILD)/$(1) \
	        B1_VIEWS="$(B1_VIEWS)" $(call layout,$(1),b1/$(1)_eco) > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	    grep -E '^(slack|patch|reserve)' $$$$log; \
	done > $$@.part && mv $$@.part $$@
	cat $$@
endef
$(foreach level,$(B1_LEVELS),$(eval $(call b1_level,$(level))))

# ---------------------------------------------------------------- B1 scratchpad views
define b1_view
$(B1_BUILD)/scratchpad/scratchpad_$(1).lib $(if $(filter slow,$(1)),$(B1_BUILD)/scratchpad/scratchpad.lef) &: \
        $(B1_BUILD)/scratchpad/final.odb $(B1_BUILD)/scratchpad/final.spef
	CORNER=$(1) BUILD_DIR=$(B1_BUILD)/scratchpad $$(call layout,scratchpad,abstract) > $(B1_BUILD)/scratchpad/abstract_$(1).log 2>&1 || \
	    (tail -20 $(B1_BUILD)/scratchpad/abstract_$(1).log; exit 1)
endef
$(foreach c,$(VIEW_CORNERS),$(eval $(call b1_view,$(c))))

B1_SCRATCHPAD_VIEWS = $(B1_BUILD)/scratchpad/scratchpad.lef $(foreach c,$(VIEW_CORNERS),$(B1_BUILD)/scratchpad/scratchpad_$(c).lib)

$(B1_BUILD)/wacke_vpu/patched.def $(B1_BUILD)/wacke_vpu/timing.rpt: $(B1_SCRATCHPAD_VIEWS)

# ---------------------------------------------------------------- GDS
# The LEF paths are given whole, because the technology file counts its own from the folder of the DEF.
$(B1_BUILD)/scratchpad/final.gds: $(B1_BUILD)/scratchpad/final.def flow/stream.py
	$(STREAM_TOOL) -zz -r flow/stream.py -rd routed=$< -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(abspath $(STREAM_LEFS))" -rd cells="$(STREAM_CELLS)" -rd empty="$(GDS_ALLOW_EMPTY)" \
	    > $(B1_BUILD)/scratchpad/stream.log 2>&1 || (tail -20 $(B1_BUILD)/scratchpad/stream.log; exit 1)
	tail -1 $(B1_BUILD)/scratchpad/stream.log

B1_MERGE_LEFS   = $(STREAM_LEFS) $(B1_BUILD)/scratchpad/scratchpad.lef $(A0_BUILD)/lane_cluster/lane_cluster.lef
B1_MERGE_BLOCKS = $(A0_BUILD)/lane_cluster/final.gds $(B1_BUILD)/scratchpad/final.gds

$(B1_BUILD)/wacke_vpu/final.gds: $(B1_BUILD)/wacke_vpu/final.def $(B1_MERGE_BLOCKS) $(B1_MERGE_LEFS) flow/wacke_vpu/merge_gds.py
	$(STREAM_TOOL) -zz -r flow/wacke_vpu/merge_gds.py -rd routed=$< -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(B1_MERGE_LEFS))" -rd cells="$(STREAM_CELLS)" \
	    -rd blocks="$(abspath $(B1_MERGE_BLOCKS))" -rd empty="$(GDS_ALLOW_EMPTY)" > $(B1_BUILD)/wacke_vpu/merge.log 2>&1 || \
	    (tail -20 $(B1_BUILD)/wacke_vpu/merge.log; exit 1)
	tail -1 $(B1_BUILD)/wacke_vpu/merge.log

# ---------------------------------------------------------------- layer comparison
# Every level and the merged top. The clusters are A0's own files in B1, so they are compared as the cells that the
# merged tops place, on every layer.
B1_COMPARE = --compare lane_cluster $(A0_BUILD)/wacke_vpu/final.gds $(B1_BUILD)/wacke_vpu/final.gds lane_cluster all \
             --compare scratchpad $(A0_BUILD)/scratchpad/final.gds $(B1_BUILD)/scratchpad/final.gds - base \
             --compare wacke_vpu $(A0_BUILD)/wacke_vpu/final.gds $(B1_BUILD)/wacke_vpu/final.gds - base

$(B1_BUILD)/layer_compare.rst: $(A0_BUILD)/scratchpad/final.gds $(A0_BUILD)/wacke_vpu/final.gds \
        $(B1_BUILD)/scratchpad/final.gds $(B1_BUILD)/wacke_vpu/final.gds scripts/layer_compare.py
	$(PYTHON_EXE) scripts/layer_compare.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --threads 4 --out $@.part \
	    $(B1_COMPARE) && mv $@.part $@

# ---------------------------------------------------------------- hand-off views
# As A0's, from the B1 top. The timing views need flow/wacke_vpu/handoff.tcl to write into HANDOFF_DIR, and
# flow/common.tcl to read the B1 scratchpad's views from VIEWS_scratchpad.
# The corners are the views' list of the Makefile: mk/top.mk, which names the hand-off corners, is read after this file.
B1_HANDOFF       = $(B1_BUILD)/handoff
B1_HANDOFF_VIEWS = $(foreach c,$(VIEW_CORNERS),$(B1_HANDOFF)/wacke_vpu_$(c).lib) $(B1_HANDOFF)/wacke_vpu.lef \
                   $(B1_HANDOFF)/wacke_vpu.sdc $(B1_HANDOFF)/wacke_vpu.gds $(B1_HANDOFF)/wacke_vpu.v $(B1_HANDOFF)/wacke_vpu.spef
B1_HANDOFF_RUN   = grep -q HANDOFF_DIR flow/wacke_vpu/handoff.tcl || { echo "handoff.tcl has no HANDOFF_DIR"; exit 1; }; \
                   grep -q VIEWS_ flow/common.tcl || { echo "common.tcl has no VIEWS_PARTITION"; exit 1; }; \
                   mkdir -p $(B1_HANDOFF) && HANDOFF_DIR=$(B1_HANDOFF) BUILD_DIR=$(B1_BUILD)/wacke_vpu \
                   VIEWS_scratchpad=$(B1_BUILD)/scratchpad VIEWS_lane_cluster=$(A0_BUILD)/lane_cluster

$(B1_HANDOFF)/wacke_vpu_%.lib: $(B1_BUILD)/wacke_vpu/final.odb $(B1_BUILD)/wacke_vpu/final.spef flow/wacke_vpu/handoff.tcl
	$(B1_HANDOFF_RUN) HANDOFF_STEP=lib CORNER=$* $(call layout,wacke_vpu,wacke_vpu/handoff) > $(B1_HANDOFF)/handoff_$*.log 2>&1 || \
	    (tail -20 $(B1_HANDOFF)/handoff_$*.log; exit 1)

$(B1_HANDOFF)/wacke_vpu.lef $(B1_HANDOFF)/wacke_vpu.sdc &: $(B1_BUILD)/wacke_vpu/final.odb $(B1_BUILD)/wacke_vpu/final.spef \
        flow/wacke_vpu/handoff.tcl
	$(B1_HANDOFF_RUN) HANDOFF_STEP=abstract CORNER=slow $(call layout,wacke_vpu,wacke_vpu/handoff) > $(B1_HANDOFF)/handoff_abstract.log 2>&1 || \
	    (tail -20 $(B1_HANDOFF)/handoff_abstract.log; exit 1)

$(B1_HANDOFF)/wacke_vpu.gds: $(B1_BUILD)/wacke_vpu/final.gds
	mkdir -p $(B1_HANDOFF) && cp $< $@

$(B1_HANDOFF)/wacke_vpu.v: $(B1_BUILD)/wacke_vpu/final.v
	mkdir -p $(B1_HANDOFF) && cp $< $@

$(B1_HANDOFF)/wacke_vpu.spef: $(B1_BUILD)/wacke_vpu/final.spef
	mkdir -p $(B1_HANDOFF) && cp $< $@

# ---------------------------------------------------------------- targets
b1-layout:  $(foreach level,$(B1_LEVELS),$(B1_BUILD)/$(level)/final.odb $(B1_BUILD)/$(level)/frozen.toml) \
            $(B1_BUILD)/scratchpad/final.gds $(B1_BUILD)/wacke_vpu/final.gds
b1-timing:  $(foreach level,$(B1_LEVELS),$(B1_BUILD)/$(level)/timing.rpt)
b1-compare: $(B1_BUILD)/layer_compare.rst
b1-handoff: $(B1_HANDOFF_VIEWS)

.PHONY: b1-layout b1-timing b1-compare b1-handoff

# ---------------------------------------------------------------- spare tables
# The run record's copies of the spare tables, written again from the last B1 build.
b1-tables: $(foreach level,$(B1_LEVELS),$(B1_BUILD)/$(level)/spares.tsv)
	for level in $(B1_LEVELS); do cp $(B1_BUILD)/$$level/spares.tsv flow/b1/$${level}_spares.tsv; done

.PHONY: b1-tables
