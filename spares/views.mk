# RELEASE 1.3 VIEWS
# Release 1.3's hand-off set, built by flow/views.mk's rules from 1.3's routed layout. The
# layout and its GDS are plain prerequisites here, built by spares-route and spares-gds in
# 1.3's own make. A rule for them in this make would rerun release 1.0's flow in its name.
SPARES_VIEW_DIR := $(SPARES_DIR)/views
SPARES_VIEW_LAYOUT := $(SPARES_DIR)/layout
SPARES_VIEW_CONFIG ?= signoff/corby_ra_spares.toml
SPARES_VIEW_STAMPS := $(SPARES_DIR)/view_stamps
SPARES_VIEW_SETTINGS := FLOW_OVERRIDES=$(SPARES_SETTINGS)

$(eval $(call view_set,$(SPARES_VIEW_DIR),$(SPARES_VIEW_LAYOUT),$(SPARES_VIEW_CONFIG),$(SPARES_VIEW_STAMPS),$(SPARES_VIEW_SETTINGS)))

.PHONY: spares-views spares-view-files spares-view-reports spares-views-check spares-views-check-test spares-view-test-arc
spares-views: $(call view_files,$(SPARES_VIEW_DIR)) $(call view_reports,$(SPARES_VIEW_DIR))
spares-view-files: $(call view_files,$(SPARES_VIEW_DIR))
spares-view-reports: $(call view_reports,$(SPARES_VIEW_DIR))

# VIEW CHECK
# 1.3's check times every signal port of the block.
spares-views-check:
	$(call view_check,$(SPARES_VIEW_DIR),$(SPARES_VIEW_SETTINGS) VIEW_PORTS=all)

# VIEW CHECK TEST
# The good set must pass, and flow/views.mk's arc test must fail on one bit of sol_data.
SPARES_ARC_VIEW_DIR = $(SPARES_DIR)/views_bad_arc
SPARES_ARC_PIN := sol_data[40]
SPARES_ARC_SHIFT := 1000

spares-views-check-test:
	$(call run_steps,spares-views-check spares-view-test-arc)

spares-view-test-arc:
	@$(MAKE) --no-print-directory view-test-arc TEST_VIEW_DIR=$(SPARES_VIEW_DIR) ARC_VIEW_DIR=$(SPARES_ARC_VIEW_DIR) \
	    ARC_PIN='$(SPARES_ARC_PIN)' ARC_SHIFT=$(SPARES_ARC_SHIFT) ARC_CHECK=spares-views-check ARC_CHECK_DIR=SPARES_VIEW_DIR
