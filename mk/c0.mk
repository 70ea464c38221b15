# -----------------------------------------------------------------------------
# c0.mk : revision C0, B1's RTL laid out in full at 1.0 ns
# -----------------------------------------------------------------------------

C0 = build/c0

# ---------------------------------------------------------------- sources
# B1's RTL exactly as make b1-rtl writes it; the cluster's files are A0's, which B1 leaves alone.
RTL_lane_cluster_c0 = $(patsubst rtl/%,$(B1_RTL)/%,$(RTL_lane_cluster))
RTL_scratchpad_c0   = $(patsubst rtl/%,$(B1_RTL)/%,$(RTL_scratchpad))
RTL_wacke_vpu_c0    = $(patsubst rtl/%,$(B1_RTL)/%,$(RTL_wacke_vpu))

# ---------------------------------------------------------------- settings and constraints
# C0's settings and SDC stand in flow/c0 and constraints/c0. The stage scripts are A0's, which read them through
# FLOW_DIR and CONSTRAINTS_DIR, and read each partition's views from C0's own build folder.
C0_FILES   = flow/c0/grade.tcl flow/c0/$(1)/setup.tcl constraints/c0/$(1)/func.sdc $(wildcard flow/c0/$(1)/*.tcl)
C0_VIEWS   = VIEWS_lane_cluster=$(C0)/lane_cluster VIEWS_scratchpad=$(C0)/scratchpad
C0_ENV     = BUILD_DIR=$(C0)/$(1) FLOW_DIR=flow/c0 CONSTRAINTS_DIR=constraints/c0 $(C0_VIEWS)
c0_layout  = $(call C0_ENV,$(1)) $(call layout,$(1),$(2)) > $(C0)/$(1)/$(3).log 2>&1 || (tail -20 $(C0)/$(1)/$(3).log; exit 1)

# Each stage is redone when the content of A0's stage sources or C0's own files changes.
C0_STAGES  = floorplan place route cts droute eco finish views groute
INPUTS_groute = $(TOP_GROUTE_INPUTS)
C0_INPUTS  = $(call INPUTS_$(2),$(1)) $(call C0_FILES,$(1))
ifneq ($(MAKECMDGOALS),clean)
$(foreach level,$(LEVELS),$(foreach stage,$(C0_STAGES),\
    $(call record,$(C0)/$(level)/$(stage).digest,$(call C0_INPUTS,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(call record,$(C0)/$(level)/synth.digest,$(RTL_$(level)) $(B1_PATCH) constraints/c0/$(level)/func.sdc tools/synth.tcl))
endif

# ---------------------------------------------------------------- synthesis
# The digest holds A0's sources and B1's patch, so the patched copy is needed but its date is not: a copy written
# again for a change elsewhere in the RTL leaves the levels that it does not touch alone.
$(C0)/%/synth.v: $(C0)/%/synth.digest | $(B1_RTL)/.patched
	mkdir -p $(C0)/$*
	$(call synthesize_sdc,$*,$(C0)/$*,constraints/c0/$*/func.sdc,$(RTL_$*_c0)) > $(C0)/$*/synth.log 2>&1 || \
	    (tail -20 $(C0)/$*/synth.log; exit 1)
	grep -A5 '^cells' $(C0)/$*/synth.log

c0-synth: $(foreach level,$(LEVELS),$(C0)/$(level)/synth.v)

# C0's sign-off configurations read B1's RTL from the patched copy.
$(foreach level,$(LEVELS),$(foreach check,design coverage mutants,$(check)-$(level)_c0)): $(B1_RTL)/.patched

# ---------------------------------------------------------------- layout
$(C0)/%/floorplan.odb: $(C0)/%/synth.v $(C0)/%/floorplan.digest
	$(call c0_layout,$*,floorplan,floorplan)

$(C0)/%/place.odb $(C0)/%/place.def &: $(C0)/%/floorplan.odb $(C0)/%/place.digest
	$(call c0_layout,$*,place,place)
	grep -E '^(scan chain|checks:|Design area|worst slack|tns)' $(C0)/$*/place.log

$(C0)/%/route.odb: $(C0)/%/place.odb $(C0)/%/route.digest
	$(call c0_layout,$*,route,route)
	grep -E '^(Total|worst slack|tns)|GRT-0018|GRT-9010|GRT-9011' $(C0)/$*/route.log

$(C0)/%/cts.odb: $(C0)/%/place.odb $(C0)/%/cts.digest
	$(call c0_layout,$*,cts,cts)
	grep -E '^(slack|macro clock)' $(C0)/$*/cts.log

# The partitions route in one stage; the top routes globally first, in a stage of its own.
$(C0)/lane_cluster/droute.odb $(C0)/scratchpad/droute.odb: $(C0)/%/droute.odb: $(C0)/%/cts.odb $(C0)/%/droute.digest
	$(call c0_layout,$*,droute,droute)
	grep -E '^slack|GRT-9010|GRT-0018' $(C0)/$*/droute.log
	grep 'Number of violations' $(C0)/$*/droute.log | tail -1

$(C0)/wacke_vpu/groute.odb: $(C0)/wacke_vpu/cts.odb $(C0)/wacke_vpu/groute.digest
	$(call c0_layout,wacke_vpu,wacke_vpu/groute,groute)
	grep -E '^(slack|Total)|GRT-9011' $(C0)/wacke_vpu/groute.log

$(C0)/wacke_vpu/droute.odb: $(C0)/wacke_vpu/groute.odb $(C0)/wacke_vpu/droute.digest
	$(call c0_layout,wacke_vpu,wacke_vpu/droute,droute)
	grep -E '^checks:' $(C0)/wacke_vpu/droute.log
	grep 'Number of violations' $(C0)/wacke_vpu/droute.log | tail -1

$(C0)/%/eco.odb: $(C0)/%/droute.odb $(C0)/%/eco.digest
	$(call c0_layout,$*,eco,eco)
	grep -E '^(slack|checks:)' $(C0)/$*/eco.log

$(C0)/%/final.odb $(C0)/%/final.def $(C0)/%/final.v $(C0)/%/final.spef &: $(C0)/%/eco.odb $(C0)/%/finish.digest
	$(call c0_layout,$*,finish,finish)
	grep -E '^(slack|checks:)|DPL-0001' $(C0)/$*/finish.log

# The SLVT cells' layouts join the platform's others.
C0_STREAM_LEFS  = $(STREAM_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
C0_STREAM_CELLS = $(STREAM_CELLS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(C0)/lane_cluster/final.gds $(C0)/scratchpad/final.gds: $(C0)/%/final.gds: $(C0)/%/final.def
	$(call stream,$(patsubst build/%,%,$(C0))/$*) > $(C0)/$*/stream.log 2>&1 || (tail -20 $(C0)/$*/stream.log; exit 1)
	tail -1 $(C0)/$*/stream.log

$(C0)/%/final.gds: STREAM_LEFS := $(C0_STREAM_LEFS)
$(C0)/%/final.gds: STREAM_CELLS := $(C0_STREAM_CELLS)

# ---------------------------------------------------------------- partition views
define c0_view
$(C0)/$(1)/$(1)_$(2).lib $(if $(filter slow,$(2)),$(C0)/$(1)/$(1).lef) &: $(C0)/$(1)/final.odb $(C0)/$(1)/final.spef \
        $(C0)/$(1)/views.digest
	CORNER=$(2) $$(call c0_layout,$(1),abstract,abstract_$(2))
endef
$(foreach p,$(PARTITIONS),$(foreach c,$(VIEW_CORNERS),$(eval $(call c0_view,$(p),$(c)))))

C0_PARTITION_VIEWS = $(foreach p,$(PARTITIONS),$(C0)/$(p)/$(p).lef $(foreach c,$(VIEW_CORNERS),$(C0)/$(p)/$(p)_$(c).lib))
$(C0)/wacke_vpu/floorplan.odb $(C0)/wacke_vpu/cts.odb: $(C0_PARTITION_VIEWS)

c0-partitions: $(C0_PARTITION_VIEWS) $(foreach p,$(PARTITIONS),$(C0)/$(p)/final.gds)

# ---------------------------------------------------------------- top GDS
C0_MERGE_LEFS   = $(C0_STREAM_LEFS) $(foreach p,$(PARTITIONS),$(C0)/$(p)/$(p).lef)
C0_MERGE_BLOCKS = $(foreach p,$(PARTITIONS),$(C0)/$(p)/final.gds)

$(C0)/wacke_vpu/final.gds: $(C0)/wacke_vpu/final.def $(C0_MERGE_BLOCKS) $(C0_MERGE_LEFS) flow/wacke_vpu/merge_gds.py
	$(STREAM_TOOL) -zz -r flow/wacke_vpu/merge_gds.py -rd routed=$(C0)/wacke_vpu/final.def -rd gds=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(C0_MERGE_LEFS))" -rd cells="$(C0_STREAM_CELLS)" \
	    -rd blocks="$(abspath $(C0_MERGE_BLOCKS))" -rd empty="$(GDS_ALLOW_EMPTY)" > $(C0)/wacke_vpu/merge.log 2>&1 || \
	    (tail -20 $(C0)/wacke_vpu/merge.log; exit 1)
	tail -1 $(C0)/wacke_vpu/merge.log

c0-top: $(C0)/wacke_vpu/final.gds

# ---------------------------------------------------------------- pictures
doc/images/c0_%_final.png: $(C0)/%/final.def flow/picture.tcl
	mkdir -p build/.runtime && chmod 700 build/.runtime
	$(C0_VIEWS) BUILD_DIR=$(C0)/$* LEVEL=$* STAGE=final PARTITIONS="$(if $(filter wacke_vpu,$*),$(PARTITIONS))" \
	    PICTURE_WIDTH=$(if $(filter wacke_vpu,$*),420,1000) PICTURE_OUT=$@ \
	    $(PICTURE) flow/picture.tcl > $(C0)/$*/picture_final.log 2>&1

$(C0)/%/place.png: $(C0)/%/place.odb flow/picture.tcl
	mkdir -p build/.runtime && chmod 700 build/.runtime
	$(C0_VIEWS) BUILD_DIR=$(C0)/$* LEVEL=$* STAGE=place PARTITIONS="$(if $(filter wacke_vpu,$*),$(PARTITIONS))" \
	    PICTURE_WIDTH=1000 PICTURE_OUT=$@ $(PICTURE) flow/picture.tcl > $(C0)/$*/picture_place.log 2>&1

# ---------------------------------------------------------------- hand-off views
C0_HANDOFF       = $(C0)/handoff
C0_HANDOFF_VIEWS = $(foreach c,$(VIEW_CORNERS),$(C0_HANDOFF)/wacke_vpu_$(c).lib) $(C0_HANDOFF)/wacke_vpu.lef \
                   $(C0_HANDOFF)/wacke_vpu.sdc $(C0_HANDOFF)/wacke_vpu.gds $(C0_HANDOFF)/wacke_vpu.v $(C0_HANDOFF)/wacke_vpu.spef
C0_HANDOFF_INPUTS = $(C0)/wacke_vpu/final.odb $(C0)/wacke_vpu/final.spef $(C0)/wacke_vpu/finish.digest

$(C0_HANDOFF)/wacke_vpu_%.lib: $(C0_HANDOFF_INPUTS)
	mkdir -p $(C0_HANDOFF)
	HANDOFF_DIR=$(C0_HANDOFF) HANDOFF_STEP=lib CORNER=$* $(call c0_layout,wacke_vpu,wacke_vpu/handoff,handoff_$*)

$(C0_HANDOFF)/wacke_vpu.lef $(C0_HANDOFF)/wacke_vpu.sdc &: $(C0_HANDOFF_INPUTS)
	mkdir -p $(C0_HANDOFF)
	HANDOFF_DIR=$(C0_HANDOFF) HANDOFF_STEP=abstract CORNER=slow $(call c0_layout,wacke_vpu,wacke_vpu/handoff,handoff_abstract)

$(C0_HANDOFF)/wacke_vpu.%: $(C0)/wacke_vpu/final.%
	mkdir -p $(C0_HANDOFF) && cp $< $@

c0-handoff: $(C0_HANDOFF_VIEWS)

c0-build: c0-partitions c0-top c0-handoff doc/images/c0_wacke_vpu_final.png

.PHONY: c0-synth c0-partitions c0-top c0-handoff c0-build

# ---------------------------------------------------------------- A0's pins
# The stream pins of the band and the top's other ports stand where A0's do. Their tables are committed, so that C0
# builds without A0; this writes them again from A0's release databases.
C0_TOP_PINS = 'apb_*' clk pclk rst_n presetn 'scan_*' test_mode

c0-pin-tables: build/scratchpad/final.def build/wacke_vpu/final.def
	for folder in flow flow/c0; do \
	    python3 scripts/pin_table.py --def build/scratchpad/final.def --pattern 's_axis_*' --pattern 'm_axis_*' \
	        --out $$folder/scratchpad/a0_pins.tcl && \
	    python3 scripts/pin_table.py --def build/wacke_vpu/final.def $(addprefix --pattern ,$(C0_TOP_PINS)) \
	        --out $$folder/wacke_vpu/a0_pins.tcl || exit 1; \
	done

.PHONY: c0-pin-tables
