# RELEASE 1.2 VIEWS AND OWN CHECKS
# Both read the grade's layout as it stands in build/grade, built by the grade's own make
# (grade-route, grade-gds), and a check fails when a file is missing. Every port is timed at the
# grade's period.
GRADE_VIEW_CONFIG ?= signoff/corby_ra_$(GRADE_NAME).toml
GRADE_VIEW_SETTINGS := CORE_PERIOD=$(GRADE_PERIOD) FLOW_OVERRIDES=$(GRADE_SETTINGS)

$(eval $(call release_views,grade,$(GRADE_DIR),$(GRADE_VIEW_CONFIG),$(GRADE_VIEW_SETTINGS)))
$(eval $(call release_checks,grade,$(GRADE_DIR),$(GRADE_PERIOD),$(GRADE_SETTINGS)))
