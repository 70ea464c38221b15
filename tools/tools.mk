# -----------------------------------------------------------------------------
# tools.mk : synthesis, layout and equivalence commands
# -----------------------------------------------------------------------------

SYNTH_TOOL  = gatesyn
LAYOUT_TOOL = laypnr
EQUIV_TOOL  = eqcheck
SIM_TOOL    = poppy
STREAM_TOOL = klayout
PICTURE     = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath build)/.runtime openroad -no_init -exit

# ---------------------------------------------------------------- synthesis
# $(call synthesize,LEVEL,SOURCES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) build/$(1) constraints/$(1)/func.sdc $(2)

# $(call synthesize_to,LEVEL,OUT_DIR,SOURCES)
synthesize_to = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) constraints/$(1)/func.sdc $(3)

# $(call synthesize_sdc,LEVEL,OUT_DIR,SDC,SOURCES)
synthesize_sdc = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4)

# A patch cone mapped onto the kinds of cell that the spare sets hold.
# $(call spare_map,CONE,OUT,CELLS)
spare_map = $(SYNTH_TOOL) tools/spare_map.tcl $(1) $(2) $(3)

# ---------------------------------------------------------------- layout
# $(call layout,LEVEL,STAGE)
layout = LEVEL=$(1) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit flow/$(2).tcl

# ---------------------------------------------------------------- equivalence
# The placed netlist is proved against the RTL in functional mode: scan_en is held at 0 and the scan outputs leave
# both designs. The tool refuses linked paths and inputs in its own folder, so it runs in the level's real build
# folder with its inputs in equiv/.
# $(call equivalence,LEVEL,SOURCES)
define equivalence
mkdir -p build/$(1)/equiv
$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
    -o build/$(1)/equiv/reference.v $(2) > build/$(1)/equiv/reference.log 2>&1
LEVEL=$(1) $(LAYOUT_TOOL) -exit tools/equiv_netlist.tcl > build/$(1)/equiv/netlist.log 2>&1
LEVEL=$(1) EQUIV_LIBS="$(EQUIV_LIBS)" tclsh tools/equiv_job.tcl > build/$(1)/equiv/job.yaml
cd $(realpath build/$(1)) && $(EQUIV_TOOL) --config equiv/job.yaml > equiv/equiv.log 2>&1; \
    status=$$?; tail -5 equiv/equiv.log; exit $$status
endef

EQUIV_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# A final netlist, fill and taps taken out, against RTL in the folder WORK with its inputs in WORK/equiv. SLVT cells
# are read beside the others, and BOXES stay black boxes on both sides. HINTS is a real path, since the tool refuses
# links.
# $(call equivalence_final,LEVEL,NETLIST,WORK,SOURCES,BOXES,LEFS,CLOCKS,RESETS,HINTS)
EQUIV_LIBS_ALL     = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*) \
                     $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
                     $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
EQUIV_FINAL_REMOVE = TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

define equivalence_final
mkdir -p $(3)/equiv
$(SYNTH_TOOL) ref --top $(1) --threads 4 $(foreach lib,$(EQUIV_LIBS_ALL),--lib $(lib)) $(addprefix --blackbox ,$(5)) \
    --remove-port scan_out -o $(3)/equiv/reference.v $(4) > $(3)/equiv/reference.log 2>&1 || \
    (tail -20 $(3)/equiv/reference.log; exit 1)
LEVEL=$(1) EQUIV_NETLIST=$(2) EQUIV_LEFS="$(6)" EQUIV_OUT=$(3)/equiv/netlist.v EQUIV_REMOVE_CELLS="$(EQUIV_FINAL_REMOVE)" \
    $(LAYOUT_TOOL) -exit tools/equiv_netlist.tcl > $(3)/equiv/netlist.log 2>&1 || (tail -20 $(3)/equiv/netlist.log; exit 1)
LEVEL=$(1) EQUIV_LIBS="$(EQUIV_LIBS_ALL)" EQUIV_CLOCKS="$(7)" EQUIV_RESETS="$(8)" EQUIV_HINTS="$(9)" EQUIV_THREADS=4 \
    tclsh tools/equiv_job.tcl > $(3)/equiv/job.yaml
cd "$$(realpath $(3))" && $(EQUIV_TOOL) --config equiv/job.yaml > equiv/equiv.log 2>&1; \
    status=$$?; tail -5 equiv/equiv.log; exit $$status
endef

# ---------------------------------------------------------------- simulation
# The scan shift and four-state checks fill in {files} (a file list) and {top}. Netlists run from X with the kit's
# cell models and their timing left out.
SIMULATE_RTL   = $(SIM_TOOL) sim --timescale 1ns/1ps -f {files} --top {top}
SIMULATE_GATES = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps -f {files} --top {top}

# ---------------------------------------------------------------- presence
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) openroad signoff; do \
	    command -v $$tool >/dev/null || { echo "tool missing: $$tool"; exit 1; }; \
	done
.PHONY: tools-present

# ---------------------------------------------------------------- reserve
# $(call reserve,LEVEL), on the database of RESERVE_STAGE
reserve = LEVEL=$(1) STAGE=$(RESERVE_STAGE) $(LAYOUT_TOOL) -exit flow/reserve.tcl

# ---------------------------------------------------------------- project checks
# $(call flat_timing,MODE,CORNER)
flat_timing = MODE=$(1) CORNER=$(2) $(LAYOUT_TOOL) -exit scripts/flat_timing.tcl

# $(call fast_grade,SCOPE,VT): timing at the period FAST_PERIOD, on the release databases
fast_grade = SCOPE=$(1) VT=$(2) PERIOD=$(FAST_PERIOD) FAST_DIR=$(FAST_DIR) $(LAYOUT_TOOL) -exit scripts/fast_grade.tcl

# $(call target_check,LEVEL,SCRIPT)
target_check = LEVEL=$(1) $(LAYOUT_TOOL) -exit scripts/$(2).tcl

# ---------------------------------------------------------------- stream
# $(call stream,LEVEL)
stream = $(STREAM_TOOL) -zz -r flow/stream.py -rd routed=build/$(1)/final.def -rd gds=build/$(1)/final.gds \
    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" \
    -rd empty="$(GDS_ALLOW_EMPTY)"
