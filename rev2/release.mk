# RELEASE 1.4 VIEWS AND OWN CHECKS
# 1.4 keeps 1.3's core clock and settings. Its layout is built by the metal ECO stage in this make,
# so rev2-views and the checks build it first when it is missing or out of date. The paired
# equivalence proof renames the used spare flop to its register, from the stage's pairs file.
REV2_VIEW_CONFIG ?= signoff/corby_ra_rev2.toml
REV2_VIEW_SETTINGS := FLOW_OVERRIDES=$(SPARES_SETTINGS)
REV2_OWN_STEPS := rev2-spares-check rev2-spares-check-test rev2-pairs-test rev2-masks rev2-masks-test rev2-model \
    rev2-cases-check rev2-case-diff rev2-case-diff-test

$(eval $(call release_views,rev2,$(REV2_DIR),$(REV2_VIEW_CONFIG),$(REV2_VIEW_SETTINGS)))
$(eval $(call release_checks,rev2,$(REV2_DIR),,$(SPARES_SETTINGS),$(REV2_OWN_STEPS),ECO_CHECK_PAIRS=$(REV2_LAYOUT_DIR)/spare_registers.txt))

# SPARE CHECK
# 1.3's spare check on 1.4's layout, with the stage's list of the spares in use and revision 2.
REV2_SPARES_FLAGS = SPARES_CHECK_DEF=$(REV2_LAYOUT_DIR)/final.def SPARES_USED=$(REV2_LAYOUT_DIR)/spares_used.txt \
    SPARES_REVISION=$(REV2_REVISION) SPARES_CHECK_CASES=$(REV2_DIR)/checks/spare_cases

.PHONY: rev2-spares-check rev2-spares-check-test rev2-masks rev2-masks-test
rev2-spares-check rev2-spares-check-test: rev2-%: $(REV2_LAYOUT_DIR)/final.def
	@$(MAKE) --no-print-directory $(REV2_SPARES_FLAGS) $*

# MASKS
# 1.4's stream against 1.3's: every layer below the lowest changed metal must be the same.
REV2_MASK_FLAGS = MASK_OLD=$(SPARES_DIR)/layout/final.gds MASK_NEW=$(REV2_LAYOUT_DIR)/final.gds \
    MASK_CASES=$(REV2_DIR)/checks/mask_cases

rev2-masks rev2-masks-test: rev2-%: $(REV2_LAYOUT_DIR)/final.gds
	@$(MAKE) --no-print-directory $(REV2_MASK_FLAGS) $(subst masks,mask-compare,$*)
