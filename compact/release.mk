# RELEASE 1.5 VIEWS AND OWN CHECKS
# Both read 1.5's layout as it stands in build/compact, built by its own make (compact-route,
# compact-gds), and a check fails when a file is missing.
COMPACT_VIEW_CONFIG ?= signoff/corby_ra_compact.toml
COMPACT_VIEW_SETTINGS := FLOW_OVERRIDES=$(COMPACT_SETTINGS)
COMPACT_OWN_STEPS := compact-floorplan-check-test targets-check-test compact-spares-check compact-spares-check-test \
    compact-revision-timing compact-revision-timing-test

# The block's sol_data[40] leaves 348 ps after the clock at SS, so the arc test's 1,000 ps still
# met the stand-in top's period (+9.1 ps), and its copy moves the arc 2,000 ps instead.
compact_ARC_SHIFT := 2000

$(eval $(call release_views,compact,$(COMPACT_DIR),$(COMPACT_VIEW_CONFIG),$(COMPACT_VIEW_SETTINGS)))
$(eval $(call release_checks,compact,$(COMPACT_DIR),,$(COMPACT_SETTINGS),$(COMPACT_OWN_STEPS)))

# SPARE CHECK
# 1.3's spare check on 1.5's layout, with its own settings and revision 2.
COMPACT_SPARES_FLAGS = SPARES_CHECK_DEF=$(COMPACT_DIR)/layout/final.def SPARES_SETTINGS=$(COMPACT_SETTINGS) \
    SPARES_REVISION=$(REV2_REVISION) SPARES_CHECK_CASES=$(COMPACT_DIR)/checks/spare_cases

.PHONY: compact-spares-check compact-spares-check-test
compact-spares-check compact-spares-check-test: compact-%: $(COMPACT_DIR)/layout/final.def
	@$(MAKE) --no-print-directory $(COMPACT_SPARES_FLAGS) $*

# REVISION TIMING
# Setup and hold of the read paths that each revision bit gates, from both tie cells of every bit,
# on the routed layout with an extraction of its own (checks/revision_timing.tcl). The test must
# see the check fail without constraints/revision.sdc, where every bit at 0 is untimed, and pass
# with it. COMPACT_REVISION_LAYOUT and COMPACT_REVISION_DIR point it at another layout.
COMPACT_REVISION_LAYOUT ?= $(COMPACT_DIR)/layout
COMPACT_REVISION_DIR ?= $(COMPACT_DIR)/checks/revision

# compact_revision_timing SETTINGS, NAME: one session with FLOW_OVERRIDES=SETTINGS, which writes
# NAME.rpt, NAME.spef and NAME.log.
compact_revision_timing = env FLOW_DIR=$(COMPACT_REVISION_DIR) LAYOUT_DIR=$(COMPACT_REVISION_LAYOUT) \
    NETLIST=$(COMPACT_REVISION_LAYOUT)/final.v FLOW_THREADS=$(THREADS) FLOW_OVERRIDES=$(1) REPORT=$(2).rpt \
    SPEF=$(2).spef taskset -c $(PIN_CPUS) $(PNR_RUN) checks/revision_timing.tcl > $(2).log 2>&1

.PHONY: compact-revision-timing compact-revision-timing-test
compact-revision-timing: $(COMPACT_REVISION_LAYOUT)/final.def
	@mkdir -p $(COMPACT_REVISION_DIR)
	@rm -f $(COMPACT_REVISION_DIR)/revision_timing.rpt
	@$(call compact_revision_timing,$(COMPACT_SETTINGS),$(COMPACT_REVISION_DIR)/revision_timing) || { \
	    tail -3 $(COMPACT_REVISION_DIR)/revision_timing.log; cat $(COMPACT_REVISION_DIR)/revision_timing.rpt 2>/dev/null; exit 1; }
	@cat $(COMPACT_REVISION_DIR)/revision_timing.rpt
	@tail -1 $(COMPACT_REVISION_DIR)/revision_timing.rpt | grep -qx "REVISION TIMING PASS"

compact-revision-timing-test: $(COMPACT_REVISION_LAYOUT)/final.def
	@mkdir -p $(COMPACT_REVISION_DIR)/test
	@rm -f $(COMPACT_REVISION_DIR)/test/*.rpt
	@printf 'source %s\nset extra_constraints {}\n' $(COMPACT_SETTINGS) > $(COMPACT_REVISION_DIR)/test/no_revision.tcl
	@! $(call compact_revision_timing,$(COMPACT_REVISION_DIR)/test/no_revision.tcl,$(COMPACT_REVISION_DIR)/test/no_revision)
	@grep "^FAIL\|^REVISION" $(COMPACT_REVISION_DIR)/test/no_revision.rpt
	@test "$$(grep -c '^FAIL' $(COMPACT_REVISION_DIR)/test/no_revision.rpt)" = 4
	@test "$$(grep -c '^FAIL untimed bit 1[2-5] at 0 ' $(COMPACT_REVISION_DIR)/test/no_revision.rpt)" = 4
	@$(call compact_revision_timing,$(COMPACT_SETTINGS),$(COMPACT_REVISION_DIR)/test/revision) || { \
	    tail -3 $(COMPACT_REVISION_DIR)/test/revision.log; exit 1; }
	@tail -1 $(COMPACT_REVISION_DIR)/test/revision.rpt
	@tail -1 $(COMPACT_REVISION_DIR)/test/revision.rpt | grep -qx "REVISION TIMING PASS"
