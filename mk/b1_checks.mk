# -----------------------------------------------------------------------------
# b1_checks.mk : the project's own checks on revision B1's final netlists
# -----------------------------------------------------------------------------

# A0's own checks (mk/checks.mk, mk/verify.mk) read A0's databases. These run the same scripts on B1's: the scratchpad
# and the top from the B1 layout, the lane clusters from A0's, since B1's clusters are A0's. Each reads files that the
# B1 layout wrote and fails on a missing one; none rebuilds a database.
B1_CHECKS_DIR ?= $(B1_BUILD)/checks
B1_VERIFY_DIR  = $(shell mkdir -p $(B1_BUILD) && realpath $(B1_BUILD))/verify

B1_NETLIST_lane_cluster = $(A0_BUILD)/lane_cluster/final.v
B1_NETLIST_scratchpad   = $(B1_BUILD)/scratchpad/final.v
B1_NETLIST_wacke_vpu    = $(B1_BUILD)/wacke_vpu/final.v
B1_SPEF_lane_cluster    = $(A0_BUILD)/lane_cluster/final.spef
B1_SPEF_scratchpad      = $(B1_BUILD)/scratchpad/final.spef
B1_SPEF_wacke_vpu       = $(B1_BUILD)/wacke_vpu/final.spef

# ---------------------------------------------------------------- flat timing
# Each mode at each corner in a session of its own, as A0's; all four run even when one fails.
b1-flat-timing:
	@$(call flat_timing_runs,$(B1_CHECKS_DIR),$(foreach level,$(LEVELS),NETLIST_$(level)=$(B1_NETLIST_$(level)) SPEF_$(level)=$(B1_SPEF_$(level))))

# ---------------------------------------------------------------- scan shift
# The changed levels' chains, and the top's with every partition copy in.
b1-scan-shift-scratchpad:
	python3 scripts/scan_shift.py --level scratchpad --netlist $(B1_NETLIST_scratchpad) \
	    $(addprefix --model ,$(SCAN_MODELS_scratchpad)) --cells $(CELL_MODELS) --work $(B1_VERIFY_DIR)/scan_scratchpad \
	    --simulate '$(SIMULATE_GATES)'

b1-scan-shift-wacke_vpu:
	python3 scripts/scan_shift.py --level wacke_vpu --netlist $(B1_NETLIST_wacke_vpu) \
	    --partition $(B1_NETLIST_lane_cluster) --partition $(B1_NETLIST_scratchpad) \
	    $(addprefix --model ,$(SCAN_MODELS_wacke_vpu)) --cells $(CELL_MODELS) --work $(B1_VERIFY_DIR)/scan_wacke_vpu \
	    --simulate '$(SIMULATE_GATES)'

b1-scan-shift: b1-scan-shift-scratchpad b1-scan-shift-wacke_vpu

# ---------------------------------------------------------------- four-state
# The B1 RTL stands in build/b1/rtl; the script reads the top's design description from the root it is given, so a
# root is made there with A0's description (B1 has the same files and ports) and the B1 sources under rtl/.
B1_FOUR_STATE_ROOT = $(B1_VERIFY_DIR)/four_state_root

b1-four-state: $(B1_RTL)/.patched
	rm -rf $(B1_FOUR_STATE_ROOT)
	mkdir -p $(B1_FOUR_STATE_ROOT)
	cp design.json $(B1_FOUR_STATE_ROOT)/
	ln -s $(realpath $(B1_RTL)) $(B1_FOUR_STATE_ROOT)/rtl
	python3 scripts/four_state.py --root $(B1_FOUR_STATE_ROOT) --work $(B1_VERIFY_DIR)/four_state_rtl \
	    --simulate '$(SIMULATE_RTL)'

b1-four-state-netlist:
	python3 scripts/four_state.py --netlist $(B1_NETLIST_wacke_vpu) --partition $(B1_NETLIST_lane_cluster) \
	    --partition $(B1_NETLIST_scratchpad) --cells $(CELL_MODELS) --work $(B1_VERIFY_DIR)/four_state_netlist \
	    --simulate '$(SIMULATE_GATES)'

b1-own: b1-flat-timing b1-scan-shift b1-four-state b1-four-state-netlist

.PHONY: b1-flat-timing b1-scan-shift b1-scan-shift-scratchpad b1-scan-shift-wacke_vpu b1-four-state \
        b1-four-state-netlist b1-own
