# RELEASE RULES
# A release after 1.0 keeps its sources in src/, its synthesis in synth/, its routed layout in layout/
# and its hand-off set in views/ of one folder under build/.

# DESIGN FILE
# design_file SOURCE_DIR, OPTIONS: a recipe line that writes the root design file with its paths led
# into SOURCE_DIR. OPTIONS are flow/design_file.py's (--rtl FILES --before FILE, --core-period PS,
# --runs PLUSARGS).
design_file = python3 flow/design_file.py design.json --prefix $(1) $(2) > $@.tmp && mv $@.tmp $@

# VIEWS
# release_views NAME, DIR, CONFIG, SETTINGS: the hand-off set built by flow/views.mk's rules from
# DIR/layout into DIR/views, with the sign-off configuration CONFIG and the flow settings that the
# release's sessions see (CORE_PERIOD, FLOW_OVERRIDES). The layout and its GDS are plain
# prerequisites here. A release laid out by a second make must never get a rule for them in this
# make, or release 1.0's flow would be rerun in its name. NAME_ARC_SHIFT sets the arc test's shift
# (ps) for one release.
RELEASE_ARC_PIN := sol_data[40]
RELEASE_ARC_SHIFT := 1000

define release_views
$(eval $(call view_set,$(2)/views,$(2)/layout,$(3),$(2)/view_stamps,$(4)))
$(1)_ARC_SHIFT ?= $(RELEASE_ARC_SHIFT)

.PHONY: $(1)-views $(1)-view-files $(1)-view-reports $(1)-views-check $(1)-views-check-test $(1)-view-test-arc
$(1)-views: $(call view_files,$(2)/views) $(call view_reports,$(2)/views)
$(1)-view-files: $(call view_files,$(2)/views)
$(1)-view-reports: $(call view_reports,$(2)/views)

# The check times every signal port of the block. CHECK_VIEW_DIR points it at another folder.
$(1)-views-check:
	$$(call view_check,$$(or $$(CHECK_VIEW_DIR),$(2)/views),$(4) VIEW_PORTS=all)

# The good set must pass, and the arc test must fail on one bit of sol_data.
$(1)-views-check-test:
	$$(call run_steps,$(1)-views-check $(1)-view-test-arc)

$(1)-view-test-arc:
	@$$(MAKE) --no-print-directory view-test-arc TEST_VIEW_DIR=$(2)/views ARC_VIEW_DIR=$(2)/views_bad_arc \
	    ARC_PIN='$$(RELEASE_ARC_PIN)' ARC_SHIFT=$$($(1)_ARC_SHIFT) ARC_CHECK=$(1)-views-check ARC_CHECK_DIR=CHECK_VIEW_DIR
endef

# OWN CHECKS
# release_checks NAME, DIR, PERIOD, SETTINGS, MORE, FLAGS: release 1.1's checks (checks/eco_checks.mk)
# as NAME-equiv, NAME-scan-shift and so on, each run by a second make on DIR's design file, synthesis
# and routed layout with the core period (ps, empty for 1.0's), the file of flow settings and any
# further make FLAGS. NAME-checks runs them and then the release's own steps in MORE. Every flop of
# such a release is placed with the rest, so none is listed apart in the clock report.
define release_checks
.PHONY: $(1)-checks $(patsubst eco-%,$(1)-%,$(ECO_CHECK_STEPS))
$(1)-checks:
	$$(call run_steps,$(strip $(patsubst eco-%,$(1)-%,$(ECO_CHECK_STEPS)) $(5)))

$(patsubst eco-%,$(1)-%,$(ECO_CHECK_STEPS)): $(1)-%:
	@$$(MAKE) --no-print-directory ECO_CHECKS_DIR=$(2)/checks ECO_CHECK_DESIGN=$(2)/src/design.json \
	    ECO_CHECK_SYNTH=$(2)/synth ECO_CHECK_LAYOUT=$(2)/layout $(if $(3),ECO_CHECK_PERIOD=$(3)) \
	    ECO_CHECK_OVERRIDES=$(4) ECO_NEW_FLOPS= $(6) eco-$$*
endef
