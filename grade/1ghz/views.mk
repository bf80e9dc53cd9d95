# GRADE VIEWS
# Release 1.2's hand-off set, built by flow/views.mk's rules from the grade's routed layout. The
# layout and its GDS are plain prerequisites here, built by grade-route and grade-gds in the
# grade's own make. A rule for them in this make would rerun release 1.0's flow in its name.
GRADE_VIEW_DIR := $(GRADE_DIR)/views
GRADE_VIEW_LAYOUT := $(GRADE_DIR)/layout
GRADE_VIEW_CONFIG ?= signoff/corby_ra_$(GRADE_NAME).toml
GRADE_VIEW_STAMPS := $(GRADE_DIR)/view_stamps
GRADE_VIEW_SETTINGS := CORE_PERIOD=$(GRADE_PERIOD) FLOW_OVERRIDES=$(GRADE_SETTINGS)

$(eval $(call view_set,$(GRADE_VIEW_DIR),$(GRADE_VIEW_LAYOUT),$(GRADE_VIEW_CONFIG),$(GRADE_VIEW_STAMPS),$(GRADE_VIEW_SETTINGS)))

.PHONY: grade-views grade-view-files grade-view-reports grade-views-check grade-views-check-test grade-view-test-arc
grade-views: $(call view_files,$(GRADE_VIEW_DIR)) $(call view_reports,$(GRADE_VIEW_DIR))
grade-view-files: $(call view_files,$(GRADE_VIEW_DIR))
grade-view-reports: $(call view_reports,$(GRADE_VIEW_DIR))

# VIEW CHECK
# The grade's check times every signal port of the block at the grade's period.
grade-views-check:
	$(call view_check,$(GRADE_VIEW_DIR),$(GRADE_VIEW_SETTINGS) VIEW_PORTS=all)

# VIEW CHECK TEST
# The good set must pass, and flow/views.mk's arc test must fail on one bit of sol_data.
GRADE_ARC_VIEW_DIR = $(GRADE_DIR)/views_bad_arc
GRADE_ARC_PIN := sol_data[40]
GRADE_ARC_SHIFT := 1000

grade-views-check-test:
	$(call run_steps,grade-views-check grade-view-test-arc)

grade-view-test-arc:
	@$(MAKE) --no-print-directory view-test-arc TEST_VIEW_DIR=$(GRADE_VIEW_DIR) ARC_VIEW_DIR=$(GRADE_ARC_VIEW_DIR) \
	    ARC_PIN='$(GRADE_ARC_PIN)' ARC_SHIFT=$(GRADE_ARC_SHIFT) ARC_CHECK=grade-views-check ARC_CHECK_DIR=GRADE_VIEW_DIR
