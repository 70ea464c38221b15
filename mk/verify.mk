# -----------------------------------------------------------------------------
# verify.mk : scan shift and four-state simulations
# -----------------------------------------------------------------------------

# The simulator refuses an option file reached through a link, and build/ may be one.
VERIFY_DIR  ?= $(shell mkdir -p build && realpath build)/verify
CELL_MODELS  = $(PLATFORM_DIR)/verilog/stdcell

# The newest of a level's routed and placed netlists
netlist_of = $(or $(firstword $(shell ls -t build/$(1)/final.v build/$(1)/place.v 2>/dev/null)),build/$(1)/place.v)

# ---------------------------------------------------------------- scan shift
SCAN_MODELS_lane_cluster = rtl/models/fakeregfile_64x64.sv
SCAN_MODELS_scratchpad   = rtl/models/fakeram7_256x32.sv
SCAN_MODELS_wacke_vpu    = rtl/models/fakeram7_256x32.sv rtl/models/fakeregfile_64x64.sv
SCAN_PARTS_wacke_vpu     = $(foreach p,$(PARTITIONS),$(call netlist_of,$(p)))

# $(call scan_shift,LEVEL,NETLIST,WORK)
scan_shift = python3 scripts/scan_shift.py --level $(1) --netlist $(2) $(addprefix --partition ,$(SCAN_PARTS_$(1))) \
    $(addprefix --model ,$(SCAN_MODELS_$(1))) --cells $(CELL_MODELS) --work $(3) --simulate '$(SIMULATE_GATES)'

scan-shift-%:
	$(call scan_shift,$*,$(call netlist_of,$*),$(VERIFY_DIR)/scan_$*)

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

# Damaged copies of the netlists, each of which must fail: a chain cut, two flops that exchange their scan inputs
# (which leaves a loop off the chain), and a clock gate that stays shut in shift, which only the simulation sees.
SCAN_TRIALS = cut:lane_cluster swap:lane_cluster gate:scratchpad

scan-shift-trial:
	@mkdir -p $(VERIFY_DIR)/scan_trial
	@for trial in $(SCAN_TRIALS); do \
	    fault=$${trial%%:*}; level=$${trial##*:}; \
	    copy=$(VERIFY_DIR)/scan_trial/$$fault.v; \
	    case $$level in \
	        lane_cluster) source=$(call netlist_of,lane_cluster);; \
	        scratchpad)   source=$(call netlist_of,scratchpad);; \
	    esac; \
	    python3 scripts/scan_shift_fault.py $$source $$copy --fault $$fault || exit 1; \
	    if python3 scripts/scan_shift.py --level $$level --netlist $$copy --model rtl/models/fakeregfile_64x64.sv \
	        --model rtl/models/fakeram7_256x32.sv --cells $(CELL_MODELS) --work $(VERIFY_DIR)/scan_trial/$$fault \
	        --simulate '$(SIMULATE_GATES)'; then \
	        echo "scan trial: $$fault was not caught"; exit 1; \
	    fi; \
	    echo "scan trial: $$fault caught"; \
	done

# ---------------------------------------------------------------- four-state
FOUR_STATE_NETLISTS = $(foreach p,$(PARTITIONS),--partition $(call netlist_of,$(p)))

four-state:
	python3 scripts/four_state.py --work $(VERIFY_DIR)/four_state_rtl --simulate '$(SIMULATE_RTL)'

four-state-netlist:
	python3 scripts/four_state.py --netlist $(call netlist_of,wacke_vpu) $(FOUR_STATE_NETLISTS) --cells $(CELL_MODELS) \
	    --work $(VERIFY_DIR)/four_state_netlist --simulate '$(SIMULATE_GATES)'

# A copy of the sources in which the egress tlast register has lost its reset must fail.
four-state-trial:
	rm -rf $(VERIFY_DIR)/four_state_trial
	mkdir -p $(VERIFY_DIR)/four_state_trial/tree
	cp -r rtl design.json $(VERIFY_DIR)/four_state_trial/tree/
	sed -i "/m_axis_tlast <= 1'b0;/d" $(VERIFY_DIR)/four_state_trial/tree/rtl/scratchpad/spad_egress.sv
	! cmp -s rtl/scratchpad/spad_egress.sv $(VERIFY_DIR)/four_state_trial/tree/rtl/scratchpad/spad_egress.sv
	! python3 scripts/four_state.py --root $(VERIFY_DIR)/four_state_trial/tree --work $(VERIFY_DIR)/four_state_trial/run \
	    --simulate '$(SIMULATE_RTL)'

# ---------------------------------------------------------------- pair-turn account
# The account monitor runs the testbench unchanged and reads the RTL by hierarchical names, so it stays out of the
# sign-off benches and runs on the RTL alone.
ACCOUNT_FILES = $(COMMON) $(sort $(wildcard rtl/models/*.sv)) \
                $(call sources,scratchpad) $(call sources,cluster) $(call sources,core) $(call sources,top) \
                tb/vpu_tb.sv tb/vpu_tb_protocol.sv tb/account/vpu_account_tb.sv

account-%:
	@mkdir -p $(VERIFY_DIR)/account
	@printf '%s\n' $(ACCOUNT_FILES) > $(VERIFY_DIR)/account/files.f
	$(subst {top},vpu_account_tb,$(subst {files},$(VERIFY_DIR)/account/files.f,$(SIMULATE_RTL))) +test=$* \
	    > $(VERIFY_DIR)/account/$*.log 2>&1 || (tail -20 $(VERIFY_DIR)/account/$*.log; exit 1)
	sed -n '/^ACCOUNT/,$$p' $(VERIFY_DIR)/account/$*.log | head -40

account: account-workload account-copy account-copy_unrolled

.PHONY: scan-shift scan-shift-trial four-state four-state-netlist four-state-trial account
