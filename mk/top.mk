# -----------------------------------------------------------------------------
# top.mk : top-level routing, merged GDS and hand-off views
# -----------------------------------------------------------------------------

TOP          = build/wacke_vpu
TOP_COMMON   = $(call INPUTS_common,wacke_vpu) flow/corners.tcl flow/wacke_vpu/crossings.tcl
TOP_STAGE    = $(call layout,wacke_vpu,wacke_vpu/$(1)) > $(TOP)/$(1).log 2>&1 || (tail -20 $(TOP)/$(1).log; exit 1)

# ---------------------------------------------------------------- clock tree
# The top's tree feeds each partition's clock pin early by the latency that the partition's views give.
$(TOP)/cts.odb: $(VIEWS)

# ---------------------------------------------------------------- routing
# Global route and repair, detailed route, then timing repair on the routed and extracted design.
# The top's own stages are redone by the content of their sources, as the others are.
TOP_GROUTE_INPUTS = flow/wacke_vpu/groute.tcl tools/layout_hooks.tcl $(TOP_COMMON)
TOP_DROUTE_INPUTS = flow/wacke_vpu/droute.tcl $(TOP_COMMON)
ifneq ($(MAKECMDGOALS),clean)
$(call record,$(TOP)/groute.digest,$(TOP_GROUTE_INPUTS))
$(call record,$(TOP)/droute.digest,$(TOP_DROUTE_INPUTS))
endif

$(TOP)/groute.odb: $(TOP)/cts.odb $(TOP)/groute.digest | $(TOP_GROUTE_INPUTS)
	$(call TOP_STAGE,groute)
	grep -E '^(slack|Total)|GRT-9011' $(TOP)/groute.log

$(TOP)/droute.odb: $(TOP)/groute.odb $(TOP)/droute.digest | $(TOP_DROUTE_INPUTS)
	$(call TOP_STAGE,droute)
	grep -E '^checks:' $(TOP)/droute.log
	grep 'Number of violations' $(TOP)/droute.log | tail -1

# The ECO and finishing stages are the partitions', reading the top's detailed route.
$(TOP)/eco.odb: $(TOP)/droute.odb

# ---------------------------------------------------------------- GDS
# The top's DEF with the platform's cells and each partition's own GDS, placed by the DEF in its orientation. The
# paths are given whole, because the technology file counts LEF paths from the folder of the DEF.
MERGE_LEFS   = $(STREAM_LEFS) $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef)
MERGE_BLOCKS = $(foreach p,$(PARTITIONS),build/$(p)/final.gds)

$(TOP)/final.gds: $(TOP)/final.def $(MERGE_BLOCKS) $(MERGE_LEFS) flow/wacke_vpu/merge_gds.py
	$(STREAM_TOOL) -zz -r flow/wacke_vpu/merge_gds.py -rd routed=$(TOP)/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(MERGE_LEFS))" -rd cells="$(STREAM_CELLS)" \
	    -rd blocks="$(abspath $(MERGE_BLOCKS))" -rd empty="$(GDS_ALLOW_EMPTY)" > $(TOP)/merge.log 2>&1 || (tail -20 $(TOP)/merge.log; exit 1)
	tail -1 $(TOP)/merge.log

# The README's picture of the routed top; committed, and written again by this rule.
doc/images/wacke_vpu_final.png: $(TOP)/final.def flow/picture.tcl
	mkdir -p build/.runtime && chmod 700 build/.runtime
	LEVEL=wacke_vpu STAGE=final PARTITIONS="$(PARTITIONS)" PICTURE_WIDTH=420 PICTURE_OUT=$@ \
	    $(PICTURE) flow/picture.tcl > $(TOP)/picture_final.log 2>&1

top-final: $(TOP)/final.gds doc/images/wacke_vpu_final.png

# ---------------------------------------------------------------- hand-off views
# One timing view a corner, each written in a session of its own from an SDC without the port drivers and derates;
# the abstract beside the slow view, and the SDC as the functional mode resolves it.
HANDOFF         = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_VIEWS   = $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/wacke_vpu_$(c).lib) $(HANDOFF)/wacke_vpu.lef \
                  $(HANDOFF)/wacke_vpu.sdc $(HANDOFF)/wacke_vpu.gds $(HANDOFF)/wacke_vpu.v $(HANDOFF)/wacke_vpu.spef
HANDOFF_INPUTS  = $(TOP)/final.odb $(TOP)/final.spef flow/wacke_vpu/handoff.tcl $(call INPUTS_common,wacke_vpu)

$(HANDOFF)/wacke_vpu_%.lib: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF)
	HANDOFF_STEP=lib CORNER=$* $(call layout,wacke_vpu,wacke_vpu/handoff) > $(HANDOFF)/handoff_$*.log 2>&1 || \
	    (tail -20 $(HANDOFF)/handoff_$*.log; exit 1)

$(HANDOFF)/wacke_vpu.lef $(HANDOFF)/wacke_vpu.sdc &: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF)
	HANDOFF_STEP=abstract CORNER=slow $(call layout,wacke_vpu,wacke_vpu/handoff) > $(HANDOFF)/handoff_abstract.log 2>&1 || \
	    (tail -20 $(HANDOFF)/handoff_abstract.log; exit 1)

$(HANDOFF)/wacke_vpu.gds: $(TOP)/final.gds
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/wacke_vpu.v: $(TOP)/final.v
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/wacke_vpu.spef: $(TOP)/final.spef
	mkdir -p $(HANDOFF) && cp $< $@

handoff: $(HANDOFF_VIEWS)

.PHONY: top-final handoff

# ---------------------------------------------------------------- crossings
# The timing between top and partitions at one stage, each corner in a session of its own: make crossings-cts. The
# rule is a pattern, so its targets cannot be phony; no file of their names is ever written.
crossings-%: $(TOP)/%.odb flow/wacke_vpu/judge.tcl $(TOP_COMMON)
	for corner in slow fast; do \
	    STAGE=$* CORNER=$$corner $(call layout,wacke_vpu,wacke_vpu/judge) > $(TOP)/judge_$*_$$corner.log 2>&1 || \
	        { tail -20 $(TOP)/judge_$*_$$corner.log; exit 1; }; \
	    grep -E '^(slack|crossing)' $(TOP)/judge_$*_$$corner.log; \
	done
