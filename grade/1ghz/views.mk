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
# The good set must pass. A copy whose slow model has the clock-to-output delays of one bit of
# sol_data moved 1000 ps later (the values of its cell_rise and cell_fall tables, not their
# indices) must fail on that bit, which the six handshake ports alone would never see.
GRADE_ARC_VIEW_DIR = $(GRADE_DIR)/views_bad_arc
GRADE_ARC_PIN := sol_data[40]
GRADE_ARC_SHIFT := 1000

grade-views-check-test:
	$(call run_steps,grade-views-check grade-view-test-arc)

grade-view-test-arc:
	rm -rf $(GRADE_ARC_VIEW_DIR) && mkdir -p $(GRADE_ARC_VIEW_DIR)
	for file in $(notdir $(call view_files,$(GRADE_VIEW_DIR))) reports; do ln -s $(abspath $(GRADE_VIEW_DIR))/$$file $(GRADE_ARC_VIEW_DIR)/$$file; done
	rm $(GRADE_ARC_VIEW_DIR)/corby_ra_slow.lib
	awk -v pin='$(GRADE_ARC_PIN)' -v shift=$(GRADE_ARC_SHIFT) ' \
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
	    $(GRADE_VIEW_DIR)/corby_ra_slow.lib > $(GRADE_ARC_VIEW_DIR)/corby_ra_slow.lib
	! $(MAKE) --no-print-directory grade-views-check GRADE_VIEW_DIR=$(GRADE_ARC_VIEW_DIR)
	grep -q "^FAIL  slow sol_data.* setup slack -.* at $(subst [,\[,$(subst ],\],$(GRADE_ARC_PIN)))" $(GRADE_ARC_VIEW_DIR)/view_check_top.log
