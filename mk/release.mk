# -----------------------------------------------------------------------------
# release.mk : rebuilt databases held to the release list
# -----------------------------------------------------------------------------

# B1 is a change of the taped-out A0, and its frozen check and layer comparison read whatever A0 the build holds. So
# every final database that a target rebuilds is compared with the newest release of releases.toml before anything
# reads it. C0's databases (c0/) are held the same way from release 1.1 on. RELEASE_GUARD=NAME compares with another
# release, and RELEASE_GUARD=off builds a new design that no release lists yet.
RELEASE_LIST  = releases.toml
RELEASE_GUARD ?=
GUARDED_FILES = final.def final.v final.spef final.gds

# $(call release_check,ROOT,REVISION,LEVEL)
release_check = python3 scripts/release_guard.py check --list $(RELEASE_LIST) \
    $(if $(RELEASE_GUARD),--release $(RELEASE_GUARD)) --root $(1) --prefix $(2) $(addprefix $(1)/$(3)/,$(GUARDED_FILES))

# The stamp is written only after a comparison, so a build that differed stops again at the next start of make.
define release_stamp
$(1)/$(3)/release.ok: $(addprefix $(1)/$(3)/,$(GUARDED_FILES)) $(RELEASE_LIST) scripts/release_guard.py
ifeq ($(RELEASE_GUARD),off)
	@echo "release guard: off, $(1)/$(3) not compared with any release"
else
	@rm -f $$@
	@$$(call release_check,$(1),$(2),$(3))
	@touch $$@
endif
endef

A0_GUARDS = $(foreach level,$(LEVELS),$(A0_BUILD)/$(level)/release.ok)
B1_GUARDS = $(foreach level,$(B1_LEVELS),$(B1_BUILD)/$(level)/release.ok)
C0_GUARDS = $(foreach level,$(LEVELS),$(C0)/$(level)/release.ok)

$(foreach level,$(LEVELS),$(eval $(call release_stamp,$(A0_BUILD),a0,$(level))))
$(foreach level,$(B1_LEVELS),$(eval $(call release_stamp,$(B1_BUILD),b1,$(level))))
$(foreach level,$(LEVELS),$(eval $(call release_stamp,$(C0),c0,$(level))))

# ---------------------------------------------------------------- readers of the databases
# A0's partitions before their views and the top, the top before its hand-off and before B1, B1 before its checks
# and hand-off.
final top-final handoff views: $(foreach p,$(PARTITIONS),$(A0_BUILD)/$(p)/release.ok)
top-final handoff:             $(A0_BUILD)/wacke_vpu/release.ok
$(VIEWS):                    | $(foreach p,$(PARTITIONS),$(A0_BUILD)/$(p)/release.ok)
$(HANDOFF_VIEWS):            | $(A0_BUILD)/wacke_vpu/release.ok

$(foreach level,$(B1_LEVELS),$(B1_BUILD)/$(level)/cone.v): | $(A0_GUARDS)
b1-layout b1-timing b1-compare b1-handoff b1-own: $(A0_GUARDS) $(B1_GUARDS)
$(B1_HANDOFF_VIEWS):         | $(B1_GUARDS)

release-guard: $(A0_GUARDS) $(B1_GUARDS)

# C0's partitions before their views and the top, the top before its hand-off and the checks.
$(C0_PARTITION_VIEWS):       | $(foreach p,$(PARTITIONS),$(C0)/$(p)/release.ok)
c0-partitions:               $(foreach p,$(PARTITIONS),$(C0)/$(p)/release.ok)
c0-top c0-own:               $(C0_GUARDS)
$(C0_HANDOFF_VIEWS):         | $(C0)/wacke_vpu/release.ok

c0-release-guard: $(C0_GUARDS)

# ---------------------------------------------------------------- digests of a new release
release-digests:
	@python3 scripts/release_guard.py digests --root $(A0_BUILD) --prefix a0 \
	    $(foreach level,$(LEVELS),$(addprefix $(A0_BUILD)/$(level)/,$(GUARDED_FILES)))
	@python3 scripts/release_guard.py digests --root $(B1_BUILD) --prefix b1 \
	    $(foreach level,$(B1_LEVELS),$(addprefix $(B1_BUILD)/$(level)/,$(GUARDED_FILES)))
	@python3 scripts/release_guard.py digests --root $(C0) --prefix c0 \
	    $(foreach level,$(LEVELS),$(addprefix $(C0)/$(level)/,$(GUARDED_FILES)))

.PHONY: release-guard c0-release-guard release-digests
