# -----------------------------------------------------------------------------
# pin_compare.mk : top LEF outline and pins held to A0's
# -----------------------------------------------------------------------------

# The reference is read, never a prerequisite, so that no comparison can start a rebuild of A0's hand-off views.
PIN_REFERENCE = build/handoff/wacke_vpu.lef
PIN_TRIAL     = build/pin_trial

# $(call pin_compare,CANDIDATE)
pin_compare = python3 scripts/pin_compare.py $(PIN_REFERENCE) $(1)

# ---------------------------------------------------------------- trial on bad copies
# Each copy differs from the reference in one place: a north APB pin one M5 track (48 nm) east, one VDD strap one M7
# track (64 nm) east, and an egress pin left out. The check must pass the reference against itself and fail each
# copy with a difference at the changed pin.
PIN_MOVED_SIGNAL = apb_paddr[0]
PIN_MOVED_SUPPLY = VDD
PIN_LEFT_OUT     = m_axis_tlast

# $(call pin_shift,PIN,DX) moves the first rectangle of PIN by DX um in x
pin_shift = awk -v pin='$(1)' -v dx=$(2) \
    '$$1 == "PIN" && $$2 == pin { inside = 1 } \
     inside && !moved && $$1 == "RECT" { printf "        RECT  %.4f %s %.4f %s ;\n", $$2 + dx, $$3, $$4 + dx, $$5; moved = 1; next } \
     $$1 == "END" && $$2 == pin { inside = 0 } \
     { print }'

# $(call pin_drop,PIN) leaves out the whole PIN block
pin_drop = awk -v pin='$(1)' '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } $$1 == "END" && $$2 == pin { skip = 0 }'

# $(call pin_trial_case,CASE,PIN) requires exit 1 and a difference that names PIN
pin_trial_case = \
    log=$(PIN_TRIAL)/$(1).log; \
    if cmp -s $(PIN_REFERENCE) $(PIN_TRIAL)/$(1).lef; then \
        failed=$$((failed + 1)); echo "pin trial: $(1) is the same as the reference, the copy was not changed"; \
    else \
        $(call pin_compare,$(PIN_TRIAL)/$(1).lef) > $$log 2>&1; status=$$?; \
        if [ $$status -eq 1 ] && grep -qF -- 'pin $(2):' $$log; then \
            echo "pin trial: $(1) fails as it must, $$(grep -F -m 1 -- 'pin $(2):' $$log)"; \
        else \
            failed=$$((failed + 1)); echo "pin trial: $(1) gave exit $$status and no difference at $(2), see $$log"; \
        fi; \
    fi

pin-compare-trial:
	@test -f $(PIN_REFERENCE) || { echo "pin trial: $(PIN_REFERENCE) is missing, make handoff writes it"; exit 1; }
	@mkdir -p $(PIN_TRIAL)
	@$(call pin_shift,$(PIN_MOVED_SIGNAL),0.048) $(PIN_REFERENCE) > $(PIN_TRIAL)/signal_moved.lef
	@$(call pin_shift,$(PIN_MOVED_SUPPLY),0.064) $(PIN_REFERENCE) > $(PIN_TRIAL)/supply_moved.lef
	@$(call pin_drop,$(PIN_LEFT_OUT)) $(PIN_REFERENCE) > $(PIN_TRIAL)/pin_missing.lef
	@failed=0; \
	$(call pin_compare,$(PIN_REFERENCE)) > $(PIN_TRIAL)/reference.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "pin trial: reference against itself passes, $$(tail -1 $(PIN_TRIAL)/reference.log)"; \
	else \
	    failed=$$((failed + 1)); echo "pin trial: reference against itself gave exit $$status, see $(PIN_TRIAL)/reference.log"; \
	fi; \
	$(call pin_trial_case,signal_moved,$(PIN_MOVED_SIGNAL)); \
	$(call pin_trial_case,supply_moved,$(PIN_MOVED_SUPPLY)); \
	$(call pin_trial_case,pin_missing,$(PIN_LEFT_OUT)); \
	echo "pin trial: $$failed of 4 cases wrong"; \
	test $$failed -eq 0

.PHONY: pin-compare-trial
