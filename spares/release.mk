# RELEASE 1.3 VIEWS AND OWN CHECKS
# Both read 1.3's layout as it stands in build/spares, built by 1.3's own make (spares-route,
# spares-gds), and a check fails when a file is missing. The spare check follows release 1.1's
# checks.
SPARES_VIEW_CONFIG ?= signoff/corby_ra_spares.toml
SPARES_VIEW_SETTINGS := FLOW_OVERRIDES=$(SPARES_SETTINGS)
SPARES_CHECKS_DIR := $(SPARES_DIR)/checks

$(eval $(call release_views,spares,$(SPARES_DIR),$(SPARES_VIEW_CONFIG),$(SPARES_VIEW_SETTINGS)))
$(eval $(call release_checks,spares,$(SPARES_DIR),,$(SPARES_SETTINGS),spares-check spares-check-test))

# SPARE CHECK
# The routed spare groups against spares/settings.tcl (mix, ties, fixed places, distance bounds),
# and the revision that the tie cells read. The test breaks two copies of the layout: one without
# the west leg's groups, one with a spare input moved to the other tie. A release with spares in
# use names their list in SPARES_USED. Those spares are held to master and place alone, and the
# test also fails a list that names a spare still on its ties and, with a list given, the same
# list without its last entry.
SPARES_CHECK_DEF ?= $(SPARES_DIR)/layout/final.def
SPARES_CHECK_CASES ?= $(SPARES_CHECKS_DIR)/spare_cases
SPARES_REVISION ?= 1
SPARES_USED ?=
SPARES_USED_FLAG = $(if $(SPARES_USED),--used $(SPARES_USED))

.PHONY: spares-check spares-check-test
spares-check: $(SPARES_CHECK_DEF) $(SPARES_USED)
	python3 checks/spare_check.py --revision $(SPARES_REVISION) $(SPARES_USED_FLAG) $< $(SPARES_SETTINGS)

spares-check-test: $(SPARES_CHECK_DEF) $(SPARES_USED)
	python3 checks/test_spare_check.py $< $(SPARES_SETTINGS) $(SPARES_CHECK_CASES) --revision $(SPARES_REVISION) \
	    $(SPARES_USED_FLAG)
