# -----------------------------------------------------------------------------
# Makefile : Wacke-VPU build, layout and checks
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk

LEVELS     = lane_cluster scratchpad wacke_vpu
PARTITIONS = lane_cluster scratchpad

# ---------------------------------------------------------------- sources
# Packages come first in each folder.
sources = $(sort $(filter %_pkg.sv,$(wildcard rtl/$(1)/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/$(1)/*.sv)))
COMMON  = rtl/common/vpu_pkg.sv rtl/common/vpu_sync.sv rtl/common/vpu_clock_gate.sv \
          rtl/common/vpu_sram_256x32.sv rtl/common/vpu_regfile_64x64.sv

RTL_scratchpad   = $(COMMON) $(call sources,scratchpad)
RTL_lane_cluster = $(COMMON) $(call sources,cluster)
RTL_wacke_vpu    = $(COMMON) $(call sources,scratchpad) $(call sources,cluster) $(call sources,core) $(call sources,top)

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# ---------------------------------------------------------------- stage inputs
# $(call INPUTS_STAGE,LEVEL): the sources that a stage reads beside the database of the stage before it.
INPUTS_common    = flow/common.tcl flow/checks.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc \
                   $(wildcard flow/$(1)/a0_pins.tcl)
INPUTS_synth     = $(RTL_$(1)) constraints/$(1)/func.sdc tools/synth.tcl
INPUTS_floorplan = flow/floorplan.tcl flow/$(1)/floorplan.tcl flow/lane_pins.tcl flow/pdn.tcl flow/spares.tcl flow/scan_swap.tcl $(INPUTS_common)
INPUTS_place     = flow/place.tcl flow/scan_stitch.tcl $(INPUTS_common)
INPUTS_route     = flow/route.tcl $(INPUTS_common)
INPUTS_cts       = flow/cts.tcl flow/scan_reorder.tcl flow/corners.tcl tools/layout_hooks.tcl \
                   $(wildcard flow/$(1)/partition_clocks.tcl flow/$(1)/crossings.tcl) $(INPUTS_common)
INPUTS_droute    = flow/droute.tcl flow/corners.tcl tools/layout_hooks.tcl $(INPUTS_common)
INPUTS_eco       = flow/eco.tcl flow/corners.tcl tools/layout_hooks.tcl \
                   $(wildcard flow/$(1)/crossings.tcl flow/$(1)/partition_clocks.tcl) $(INPUTS_common)
INPUTS_finish    = flow/finish.tcl flow/corners.tcl $(wildcard flow/$(1)/crossings.tcl) $(INPUTS_common)
INPUTS_stream    = flow/stream.py
INPUTS_views     = flow/abstract.tcl flow/checks.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc

STAGES = synth floorplan place route cts droute eco finish stream views

# ---------------------------------------------------------------- content digests
# A stage is redone when the content of its sources changes, not their dates. Each stage depends on a record of their
# digest, build/LEVEL/STAGE.digest, which is rewritten only when the digest differs. A new record takes the date of its
# newest source, so the first run after it appears still judges by date. The databases passed from stage to stage
# count by date, so a stage that is redone also redoes the stages after it.
# $(call record,FILE,SOURCES)
record = $(shell mkdir -p $(dir $(1)); sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
    if [ ! -e $(1) ]; then echo $$sum > $(1); touch -r "$$(ls -t $(2) | head -n 1)" $(1); \
    elif [ "$$(cat $(1))" != "$$sum" ]; then echo $$sum > $(1); fi)

# The top's detailed route has its own record in mk/top.mk, with its own sources: two records of one file would
# rewrite it at every start of make, and the top's routing would be redone each time.
RECORDED = $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level):$(stage)))
RECORDED := $(filter-out wacke_vpu:droute,$(RECORDED))
ifneq ($(MAKECMDGOALS),clean)
$(foreach entry,$(RECORDED),$(call record,build/$(word 1,$(subst :, ,$(entry)))/$(word 2,$(subst :, ,$(entry))).digest,$(call INPUTS_$(word 2,$(subst :, ,$(entry))),$(word 1,$(subst :, ,$(entry))))))
endif

# ---------------------------------------------------------------- synthesis
build/%/synth.v: build/%/synth.digest | $$(call INPUTS_synth,$$*)
	mkdir -p build/$*
	$(call synthesize,$*,$(RTL_$*)) > build/$*/synth.log 2>&1 || (tail -20 build/$*/synth.log; exit 1)
	grep -A5 '^cells' build/$*/synth.log

synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

# ---------------------------------------------------------------- layout
build/%/floorplan.odb: build/%/synth.v build/%/floorplan.digest | $$(call INPUTS_floorplan,$$*)
	$(call layout,$*,floorplan) > build/$*/floorplan.log 2>&1 || (tail -20 build/$*/floorplan.log; exit 1)

build/%/place.odb: build/%/floorplan.odb build/%/place.digest | $$(call INPUTS_place,$$*)
	$(call layout,$*,place) > build/$*/place.log 2>&1 || (tail -20 build/$*/place.log; exit 1)
	grep -E '^(scan chain|checks:|Design area|worst slack|tns)' build/$*/place.log

build/%/route.odb: build/%/place.odb build/%/route.digest | $$(call INPUTS_route,$$*)
	$(call layout,$*,route) > build/$*/route.log 2>&1 || (tail -20 build/$*/route.log; exit 1)
	grep -E '^(Total|worst slack|tns)|GRT-0018|GRT-9010|GRT-9011' build/$*/route.log

# Clock tree and the repairs after it, at the slow and the fast corner.
build/%/cts.odb: build/%/place.odb build/%/cts.digest | $$(call INPUTS_cts,$$*)
	$(call layout,$*,cts) > build/$*/cts.log 2>&1 || (tail -20 build/$*/cts.log; exit 1)
	grep -E '^(slack|macro clock)' build/$*/cts.log

build/%/droute.odb: build/%/cts.odb build/%/droute.digest | $$(call INPUTS_droute,$$*)
	$(call layout,$*,droute) > build/$*/droute.log 2>&1 || (tail -20 build/$*/droute.log; exit 1)
	grep -E '^slack|GRT-9010|GRT-0018' build/$*/droute.log
	grep 'Number of violations' build/$*/droute.log | tail -1

# Timing repair on extracted parasitics of the routed database, as a stage of its own.
build/%/eco.odb: build/%/droute.odb build/%/eco.digest | $$(call INPUTS_eco,$$*)
	$(call layout,$*,eco) > build/$*/eco.log 2>&1 || (tail -20 build/$*/eco.log; exit 1)
	grep -E '^(slack|checks:)' build/$*/eco.log

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef: build/%/eco.odb build/%/finish.digest | $$(call INPUTS_finish,$$*)
	$(call layout,$*,finish) > build/$*/finish.log 2>&1 || (tail -20 build/$*/finish.log; exit 1)
	grep -E '^(slack|checks:)|DPL-0001' build/$*/finish.log

# Cell layouts of the platform; the register and memory macros have none, so they stay empty cells.
STREAM_LEFS     = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef fakeram7_256x32.lef fakeregfile_64x64.lef)
STREAM_CELLS    = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_64x64|fakeram7_256x32

build/%/final.gds: build/%/final.def build/%/stream.digest | $$(call INPUTS_stream,$$*)
	$(call stream,$*) > build/$*/stream.log 2>&1 || (tail -20 build/$*/stream.log; exit 1)
	tail -1 build/$*/stream.log

build/%/route.png: build/%/route.odb flow/picture.tcl
	mkdir -p build/.runtime && chmod 700 build/.runtime
	LEVEL=$* STAGE=route PARTITIONS="$(if $(filter wacke_vpu,$*),$(PARTITIONS))" $(PICTURE) flow/picture.tcl > build/$*/picture.log 2>&1

# Placement and routed pictures of every level; committed, and written again by these rules. The placement picture
# reads the DEF that the placement stage writes beside its database. The top's routed picture is the README's, with a
# rule of its own in mk/top.mk. The top's placement is drawn wider, because the viewer leaves out cells that come to
# less than about a pixel in height.
doc/images/%_place.png: build/%/place.odb flow/picture.tcl
	mkdir -p build/.runtime && chmod 700 build/.runtime
	LEVEL=$* STAGE=place PARTITIONS="$(if $(filter wacke_vpu,$*),$(PARTITIONS))" \
	    PICTURE_WIDTH=$(if $(filter wacke_vpu,$*),1200,1000) PICTURE_OUT=$@ \
	    $(PICTURE) flow/picture.tcl > build/$*/picture_place.log 2>&1

doc/images/%_final.png: build/%/final.def flow/picture.tcl
	mkdir -p build/.runtime && chmod 700 build/.runtime
	LEVEL=$* STAGE=final PARTITIONS="$(if $(filter wacke_vpu,$*),$(PARTITIONS))" PICTURE_WIDTH=1000 PICTURE_OUT=$@ \
	    $(PICTURE) flow/picture.tcl > build/$*/picture_final.log 2>&1

picture: $(foreach level,$(LEVELS),doc/images/$(level)_place.png doc/images/$(level)_final.png)

floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan.odb)
place:     build/scratchpad/place.odb build/lane_cluster/place.odb
build/%/congestion_map.png: build/%/route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py build/$*/congestion.rpt build/$*/route.def $@ 800

route:     build/scratchpad/route.png build/scratchpad/congestion_map.png
final:     build/lane_cluster/final.gds build/scratchpad/final.gds

# ---------------------------------------------------------------- partition views
# The top reads each partition as its abstract, its GDS and one timing view a corner. The views are written from the
# routed partition with its extracted parasitics, each corner in a session of its own, and the abstract with the slow
# view.
VIEW_CORNERS = slow typical fast
VIEWS        = $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef $(foreach c,$(VIEW_CORNERS),build/$(p)/$(p)_$(c).lib))

define partition_view
build/$(1)/$(1)_$(2).lib $(if $(filter slow,$(2)),build/$(1)/$(1).lef) &: build/$(1)/final.odb build/$(1)/final.spef \
        build/$(1)/views.digest | $(call INPUTS_views,$(1))
	CORNER=$(2) $$(call layout,$(1),abstract) > build/$(1)/abstract_$(2).log 2>&1 || (tail -20 build/$(1)/abstract_$(2).log; exit 1)
endef
$(foreach p,$(PARTITIONS),$(foreach c,$(VIEW_CORNERS),$(eval $(call partition_view,$(p),$(c)))))

build/wacke_vpu/floorplan.odb: $(VIEWS)

views: $(VIEWS) $(foreach p,$(PARTITIONS),build/$(p)/final.gds)
top:   build/wacke_vpu/place.odb

.PHONY: views top

# ---------------------------------------------------------------- checks
equiv: build/scratchpad/place.odb
	$(call equivalence,scratchpad,$(RTL_scratchpad))

check-floorplan-%: build/%/place.odb scripts/floorplan_check.tcl
	LEVEL=$* $(LAYOUT_TOOL) -exit scripts/floorplan_check.tcl

check-floorplan: check-floorplan-scratchpad check-floorplan-lane_cluster

# A copy of the cluster's placement with one operation pin moved from the north edge to the east edge (x = 112 um),
# on M4 beside the clock and scan pins. The check must pass the placement as built and fail the copy at that pin alone.
FLOORPLAN_TRIAL     = build/floorplan_trial
FLOORPLAN_MOVED_PIN = issue_op[0]

floorplan-check-trial: build/lane_cluster/place.odb scripts/floorplan_check.tcl scripts/floorplan_pin_move.tcl
	@mkdir -p $(FLOORPLAN_TRIAL)
	@DATABASE=build/lane_cluster/place.odb PIN='$(FLOORPLAN_MOVED_PIN)' MOVED=$(FLOORPLAN_TRIAL)/pin_moved.odb \
	    $(LAYOUT_TOOL) -exit scripts/floorplan_pin_move.tcl > $(FLOORPLAN_TRIAL)/move_pin.log 2>&1 || \
	    { echo "floorplan trial: the pin was not moved, see $(FLOORPLAN_TRIAL)/move_pin.log"; exit 1; }
	@failed=0; \
	log=$(FLOORPLAN_TRIAL)/placed.log; \
	LEVEL=lane_cluster $(LAYOUT_TOOL) -exit scripts/floorplan_check.tcl > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "floorplan trial: the placement as built passes, $$(tail -1 $$log)"; \
	else \
	    failed=$$((failed + 1)); echo "floorplan trial: the placement as built gave exit $$status, see $$log"; \
	fi; \
	log=$(FLOORPLAN_TRIAL)/pin_moved.log; \
	LEVEL=lane_cluster DATABASE=$(FLOORPLAN_TRIAL)/pin_moved.odb $(LAYOUT_TOOL) -exit scripts/floorplan_check.tcl > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -qxF 'FAIL pin $(FLOORPLAN_MOVED_PIN) is not on the top edge' $$log && \
	    grep -qx 'floorplan check: 1 faults' $$log; then \
	    echo "floorplan trial: the moved pin fails as it must, $$(grep -m 1 '^FAIL' $$log)"; \
	else \
	    failed=$$((failed + 1)); echo "floorplan trial: the moved pin gave exit $$status and not its one fault, see $$log"; \
	fi; \
	echo "floorplan trial: $$failed of 2 cases wrong"; \
	test $$failed -eq 0

.PHONY: floorplan-check-trial

EARLY_scratchpad   = build/scratchpad/place.def
EARLY_lane_cluster = build/lane_cluster/synth.v
EARLY_wacke_vpu    = build/wacke_vpu/synth.v
# C0's chain ends carry setup false paths, which match no path before the chains are stitched after global placement.
EARLY_scratchpad_c0   = build/c0/scratchpad/place.def
EARLY_lane_cluster_c0 = build/c0/lane_cluster/place.def
EARLY_wacke_vpu_c0    = build/c0/wacke_vpu/synth.v

early-%: $$(EARLY_$$*)
	signoff run signoff/$*.toml -j 4 --early $(EARLY_$*)

early: $(foreach level,$(LEVELS),early-$(level))

design-%:
	signoff run signoff/$*.toml -j 4 --only lock,design,bench --out build/signoff/$*.design

design: $(foreach level,$(LEVELS),design-$(level))

coverage-%:
	signoff run signoff/$*.toml -j 4 --only coverage --out build/signoff/$*.coverage

coverage: $(foreach level,$(LEVELS),coverage-$(level))

# Mutants of each level's RTL against its benches; the draw is the sign-off command's.
MUTANT_CORES ?= 12

mutants-%:
	signoff run signoff/$*.toml -j $(MUTANT_CORES) --only mutants --out build/signoff/$*.mutants

mutants: $(foreach level,$(LEVELS),mutants-$(level))

# ---------------------------------------------------------------- continuous integration
# Each step runs even when an earlier one fails, and the last line counts them. C0's steps share nothing with A0's
# and run beside them, so that CI takes no longer than A0's steps alone.
CI_STEPS    = $(foreach level,$(LEVELS),design-$(level)) $(foreach level,$(LEVELS),coverage-$(level)) \
              $(foreach level,$(LEVELS),mutants-$(level)) equiv $(foreach level,$(LEVELS),early-$(level)) \
              check-floorplan-scratchpad check-floorplan-lane_cluster
CI_STEPS_C0 = $(foreach level,$(LEVELS),design-$(level)_c0 early-$(level)_c0)

# $(call ci_steps,NAME,STEPS): runs the steps in turn and writes their count into build/ci_NAME.count
define ci_steps
passed=0; failed=0; \
for step in $(2); do \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
done; \
echo "$$passed $$failed" > build/ci_$(1).count
endef

ci:
	@rm -f build/ci_a0.count build/ci_c0.count
	@( $(call ci_steps,c0,$(CI_STEPS_C0)) ) > build/ci_c0.log 2>&1 & c0=$$!; \
	$(call ci_steps,a0,$(CI_STEPS)); \
	wait $$c0; cat build/ci_c0.log; \
	test -s build/ci_a0.count && test -s build/ci_c0.count || { echo "ci: a list of steps left no count"; exit 1; }; \
	read passed_a0 failed_a0 < build/ci_a0.count; read passed_c0 failed_c0 < build/ci_c0.count; \
	echo "ci: $$((passed_a0 + passed_c0)) passed, $$((failed_a0 + failed_c0)) failed"; \
	test $$((failed_a0 + failed_c0)) -eq 0

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/signoff

.PHONY: synth floorplan place route final picture equiv check-floorplan reserve early design coverage mutants ci clean

# ---------------------------------------------------------------- other parts of the build
# The release guard comes last, since it names the targets and views of the others.
include $(filter-out mk/release.mk,$(wildcard mk/*.mk)) mk/release.mk
