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
# The good set must pass. A copy whose slow model has the clock-to-output delays of one bit of
# sol_data moved 1000 ps later (the values of its cell_rise and cell_fall tables, not their
# indices) must fail on that bit, which the six handshake ports alone would never see.
SPARES_ARC_VIEW_DIR = $(SPARES_DIR)/views_bad_arc
SPARES_ARC_PIN := sol_data[40]
SPARES_ARC_SHIFT := 1000

spares-views-check-test:
	$(call run_steps,spares-views-check spares-view-test-arc)

spares-view-test-arc:
	rm -rf $(SPARES_ARC_VIEW_DIR) && mkdir -p $(SPARES_ARC_VIEW_DIR)
	for file in $(notdir $(call view_files,$(SPARES_VIEW_DIR))) reports; do ln -s $(abspath $(SPARES_VIEW_DIR))/$$file $(SPARES_ARC_VIEW_DIR)/$$file; done
	rm $(SPARES_ARC_VIEW_DIR)/corby_ra_slow.lib
	awk -v pin='$(SPARES_ARC_PIN)' -v shift=$(SPARES_ARC_SHIFT) ' \
	    /^ *pin\(/ { inside = index($$0, "pin(\"" pin "\")") > 0 } \
	    inside && /cell_(rise|fall)\(/ { delay = 1; moved++ } \
	    delay && /^ *}/ { delay = 0 } \
	    delay && /values *\(/ { table = 1 } \
	    table && /"/ { line = $$0; $$0 = ""; \
	        while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + shift); line = substr(line, RSTART + RLENGTH) } \
	        $$0 = $$0 line } \
	    table && /\) *;/ { table = 0 } \
	    { print } \
	    END { if (!moved) { print "no delay table of " pin > "/dev/stderr"; exit 1 } }' \
	    $(SPARES_VIEW_DIR)/corby_ra_slow.lib > $(SPARES_ARC_VIEW_DIR)/corby_ra_slow.lib
	! $(MAKE) --no-print-directory spares-views-check SPARES_VIEW_DIR=$(SPARES_ARC_VIEW_DIR)
	grep -q "^FAIL  slow sol_data.* setup slack -.* at $(subst [,\[,$(subst ],\],$(SPARES_ARC_PIN)))" $(SPARES_ARC_VIEW_DIR)/view_check_top.log
