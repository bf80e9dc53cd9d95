# HAND-OFF VIEWS
# Release 1.0's views are built from build/layout into VIEW_DIR. Release 1.1's are built by the
# same rules from the ECO layout, which another include builds, into ECO_VIEW_DIR. Each set keeps
# its own stamps, since the stamps carry no folder in their names. A speed grade's set also names
# the settings that its sessions see (CORE_PERIOD, FLOW_OVERRIDES), which join its stamps.
VIEW_DIR ?= build/views
ECO_VIEW_DIR ?= build/eco/views
ECO_VIEW_LAYOUT ?= build/eco/layout
ECO_VIEW_CONFIG ?= signoff/corby_ra_eco.toml
ECO_VIEW_STAMPS ?= build/eco/view_stamps
VIEW_MODES := func bist shift capture
VIEW_CORNERS := slow fast

view_files = $(addprefix $(1)/,corby_ra.odb corby_ra.def corby_ra.gds corby_ra.lef corby_ra.v \
    $(foreach corner,$(VIEW_CORNERS),corby_ra_$(corner).lib corby_ra_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),corby_ra_$(mode).sdc))
view_reports = $(addprefix $(1)/reports/,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),timing_$(mode)_$(corner).rpt)) \
    $(foreach corner,$(VIEW_CORNERS),clocks_$(corner).rpt) ir_power.rpt)

# VIEW SESSIONS
# The settings file that a set's FLOW_OVERRIDES names, if any.
override_file = $(patsubst FLOW_OVERRIDES=%,%,$(filter FLOW_OVERRIDES=%,$(1)))

# view VIEW_DIR, LAYOUT_DIR, STAMP_DIR, NAME, FLAGS, OUTPUT: one session of flow/views.tcl on the routed database.
define view
$(eval $(call content_stamp,$(3)/view_$(4).stamp,flow/views.tcl $(FLOW_COMMON) $(call override_file,$(5)) $(2)/final.def,$(FLOW_SETTINGS) $(5)))
$(6): $(3)/view_$(4).stamp
	@mkdir -p $(1)
	env $(FLOW_ENV) LAYOUT_DIR=$(2) VIEW_DIR=$(1) CORNER=slow $(5) /usr/bin/time -f "%e s %M kB" -o $(1)/$(4).time \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) flow/views.tcl > $(1)/$(4).log 2>&1 || { tail -20 $(1)/$(4).log; exit 1; }
endef

# The model session extracts and writes its corner's parasitics, and the abstract session the netlist.
define view_outputs
$(foreach corner,$(VIEW_CORNERS),$(1)/corby_ra_$(corner).spef): $(1)/corby_ra_%.spef: $(1)/corby_ra_%.lib
	@test -f $$@
$(1)/corby_ra.v: $(1)/corby_ra.lef
	@test -f $$@
endef

# ROUTED DATABASE AND GDS
# view_copies VIEW_DIR, LAYOUT_DIR
define view_copies
$(1)/corby_ra.odb: $(2)/final.def
	@mkdir -p $(1)
	cp $(2)/final.odb $$@
$(1)/corby_ra.def: $(2)/final.def
	@mkdir -p $(1)
	cp $$< $$@
$(1)/corby_ra.gds: $(2)/final.gds
	@mkdir -p $(1)
	cp $$< $$@
endef

# TIMING REPORTS
# timing_report VIEW_DIR, STAMP_DIR, MODE, CORNER, SETTINGS: one session a mode and a corner on the corner's own SPEF view.
define timing_report
$(eval $(call content_stamp,$(2)/view_timing_$(3)_$(4).stamp,flow/view_reports.tcl $(FLOW_COMMON) $(call override_file,$(5)) $(1)/corby_ra.odb $(1)/corby_ra_$(4).spef,$(FLOW_SETTINGS) $(strip $(5) $(3) $(4))))
$(1)/reports/timing_$(3)_$(4).rpt: $(2)/view_timing_$(3)_$(4).stamp
	@mkdir -p $(1)/reports
	env $(FLOW_ENV) $(5) VIEW_DIR=$(1) MODE=$(3) CORNER=$(4) REPORT=$$@ /usr/bin/time -f "%e s %M kB" -o $(1)/reports/timing_$(3)_$(4).time \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) flow/view_reports.tcl > $(1)/reports/timing_$(3)_$(4).log 2>&1 \
	    || { tail -20 $(1)/reports/timing_$(3)_$(4).log; exit 1; }
	@sed -n 2,4p $$@
endef

# CLOCK REPORTS
# The clock check runs on the database view, whose folder stands in for the flow folder. Its own
# copy of the extracted parasitics duplicates the SPEF view and is removed.
# view_clocks VIEW_DIR, STAMP_DIR, CORNER, SETTINGS
define view_clocks
$(eval $(call content_stamp,$(2)/view_clocks_$(3).stamp,checks/clock_report.tcl $(FLOW_COMMON) $(call override_file,$(4)) $(1)/corby_ra.odb,$(FLOW_SETTINGS) $(strip $(4) $(3))))
$(1)/reports/clocks_$(3).rpt: $(2)/view_clocks_$(3).stamp
	@mkdir -p $(1)/reports
	env $(FLOW_ENV) $(4) FLOW_DIR=$(1) STAGE=corby_ra CORNER=$(3) REPORT=$$@ EXTRACTED=1 \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) checks/clock_report.tcl > $(1)/reports/clocks_$(3).log 2>&1; \
	    status=$$$$?; rm -f $(1)/clocks_corby_ra_$(3).spef; [ $$$$status -eq 0 ] || { cat $$@; exit 1; }
	@grep "^registers\|^CLOCKS" $$@
endef

# IR DROP AND POWER
# The sign-off command computes both: power on the bench's workload run of the final netlist, and the
# static drop of each rail fed at the points of signoff/corby_ra.sources.toml. It reads the layout that
# its configuration names, so the rule stops if that is not the set's own layout.
IR_FEED_PITCH := $(shell sed -n 's/^PITCH_UM = //p' flow/ir_sources.py)
signoff_def = $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' $(1) 2>/dev/null)
signoff_inputs = $(shell python3 -c "$$SIGNOFF_READS" $(1)) $(wildcard tb/macros/*) $(wildcard constraints/*.sdc)
signoff_sources = $(filter %.sources.toml,$(shell python3 -c "$$SIGNOFF_READS" $(1)))

# The configuration, its includes, its design file, and the RTL and bench that the design file
# names. A design file that another rule is still to write adds only its own name.
define SIGNOFF_READS
import json, os, sys, tomllib
config_file = sys.argv[1]
files = [config_file]
if os.path.exists(config_file):
    config = tomllib.load(open(config_file, "rb"))
    includes = config.get("include", [])
    files += [includes] if isinstance(includes, str) else includes
    design_file = config.get("design")
    if design_file:
        files.append(design_file)
        if os.path.exists(design_file):
            design = json.load(open(design_file))
            files += design["files"] + design["bench"]["files"]
print(" ".join(files))
endef
export SIGNOFF_READS

# Items, notes and figures of the two checks, from the run's report.json.
define IR_POWER_ITEMS
import json, re, sys
report = json.load(open(sys.argv[1]))
checks = [report["checks"][name] for name in ("power", "ir")]
if sys.argv[2] == "items":
    for check in checks:
        for item in check["items"]:
            print(f"{item['status']}  {item['name']}  {item['text']}")
else:
    for check in checks:
        for note in check["notes"]:
            print(f"note: {note}")
    for key, value in report["figures"].items():
        if re.search("power|ir_drop|workload", key):
            print(f"{key} {round(value, 3)}")
endef
export IR_POWER_ITEMS

# view_ir_power VIEW_DIR, LAYOUT_DIR, SIGNOFF_CONFIG, STAMP_DIR
define view_ir_power
$(eval $(call content_stamp,$(4)/view_ir_power.stamp,$(call signoff_inputs,$(3)) $(2)/final.def,$(call signoff_def,$(3))))
$(1)/reports/ir_power.rpt: $(4)/view_ir_power.stamp
	@mkdir -p $(1)/reports
	@cmp -s $(2)/final.def $(call signoff_def,$(3)) || { echo "sign-off reads $(call signoff_def,$(3)), not $(2)/final.def"; exit 1; }
	/usr/bin/time -f "%e s %M kB" -o $(1)/reports/ir_power.time taskset -c $(PIN_CPUS) \
	    signoff run -j $(THREADS) $(3) --only power,ir --out $(1)/signoff > $(1)/reports/ir_power.log 2>&1 \
	    || { tail -20 $(1)/reports/ir_power.log; exit 1; }
	cp $(1)/signoff/report.json $(1)/reports/ir_power.json
	cp $(1)/signoff/power/instances.tsv $(1)/reports/power_instances.tsv
	for net in VDD VSS; do cp $(1)/signoff/ir/$$$$net.voltage.csv $(1)/reports/ir_$$$$net.voltage.csv; done
	{ echo "power and static IR drop from the sign-off checks power and ir on $(call signoff_def,$(3))"; \
	  echo "feed: each rail's M7 straps where the top's M8 straps cross them, every $(IR_FEED_PITCH) um ($(call signoff_sources,$(3)))"; \
	  for net in VDD VSS; do echo "feed points $$$$net: $$$$(sed -n "s/^sources.$$$$net = //p" $(call signoff_sources,$(3)) | grep -o '"M7"' | wc -l)"; done; \
	  python3 -c "$$$$IR_POWER_ITEMS" $(1)/reports/ir_power.json items; \
	  echo "IR drop taken against a VDD of $$$$(sed -n 's/^Supply voltage *: *//p' $(1)/signoff/ir/VDD.log)"; \
	  python3 -c "$$$$IR_POWER_ITEMS" $(1)/reports/ir_power.json notes; \
	} > $$@
	@cat $$@
endef

# ONE SET OF VIEWS
# view_set VIEW_DIR, LAYOUT_DIR, SIGNOFF_CONFIG, STAMP_DIR, SETTINGS
define view_set
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(1),$(2),$(4),model_$(corner),$(strip $(5) VIEW=model CORNER=$(corner)),$(1)/corby_ra_$(corner).lib)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view,$(1),$(2),$(4),sdc_$(mode),$(strip $(5) VIEW=constraints MODE=$(mode)),$(1)/corby_ra_$(mode).sdc)))
$(eval $(call view,$(1),$(2),$(4),abstract,$(strip $(5) VIEW=abstract),$(1)/corby_ra.lef))
$(eval $(call view_outputs,$(1)))
$(eval $(call view_copies,$(1),$(2)))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_report,$(1),$(4),$(mode),$(corner),$(5)))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_clocks,$(1),$(4),$(corner),$(5))))
$(eval $(call view_ir_power,$(1),$(2),$(3),$(4)))
endef

# Release 1.0's stamps stay in the flow's stamp folder, so that its built views stay current.
$(eval $(call view_set,$(VIEW_DIR),$(LAYOUT_DIR),signoff/corby_ra.toml,$(STAMP_DIR)))

# The ECO layout is a plain prerequisite here, built by the ECO's own rules. The flow's rule for
# LAYOUT_DIR must never reach it, or the frozen flow would be rerun in its name.
$(eval $(call view_set,$(ECO_VIEW_DIR),$(ECO_VIEW_LAYOUT),$(ECO_VIEW_CONFIG),$(ECO_VIEW_STAMPS)))

# ALL VIEWS
.PHONY: base-views view-files view-reports views-check views-check-test view-test-liberty view-test-latency view-test-arc gds
.PHONY: eco-views eco-view-files eco-view-reports eco-views-check
gds: $(LAYOUT_DIR)/final.gds
base-views: $(call view_files,$(VIEW_DIR)) $(call view_reports,$(VIEW_DIR))
view-files: $(call view_files,$(VIEW_DIR))
view-reports: $(call view_reports,$(VIEW_DIR))
eco-views: $(call view_files,$(ECO_VIEW_DIR)) $(call view_reports,$(ECO_VIEW_DIR))
eco-view-files: $(call view_files,$(ECO_VIEW_DIR))
eco-view-reports: $(call view_reports,$(ECO_VIEW_DIR))

# VIEW CHECK
# The views are read as the top would read them, from the set's folder as they stand: a missing
# view fails here and is not rebuilt. A name in an SDC view that matches nothing fails too.
# view_check VIEW_DIR, SETTINGS: a speed grade passes its CORE_PERIOD, and VIEW_PORTS=all times
# every signal port of the block instead of the six handshake ports.
VIEW_CHECK_PARTS := top database netlist

define view_check
	@mkdir -p $(1)
	@failed=0; for part in $(VIEW_CHECK_PARTS); do \
	  env $(FLOW_ENV) $(2) VIEW_DIR=$(1) PART=$$part taskset -c $(PIN_CPUS) $(PNR_RUN) checks/view_check.tcl \
	      > $(1)/view_check_$$part.log 2>&1 || failed=1; \
	  grep "^PASS\|^FAIL\|^INFO\|^Error\|^\[ERROR\|not found" $(1)/view_check_$$part.log; \
	  ! grep -q "not found" $(1)/view_check_$$part.log || failed=1; \
	  grep -q "^VIEWS CHECK PASS" $(1)/view_check_$$part.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL"; exit 1; fi
endef

views-check:
	$(call view_check,$(VIEW_DIR))

eco-views-check:
	$(call view_check,$(ECO_VIEW_DIR))

# VIEW CHECK TESTS
# Each test links the views of TEST_VIEW_DIR (1.0's unless set) into a folder of its own, spoils
# one of them, and the check must fail on it. The first cuts the slow Liberty in half. The second
# moves every insertion delay in the clock reports 300 ps later, so that the top clocks its flops
# late and the hold of the outputs falls below zero.
TEST_VIEW_DIR = $(VIEW_DIR)
BAD_VIEW_DIR = $(FLOW_DIR)/views_bad_liberty
LATE_VIEW_DIR = $(FLOW_DIR)/views_late_clock

views-check-test:
	$(call run_steps,view-test-liberty view-test-latency)

# The ECO's set gets the same two tests, spoiled in folders under the ECO's build.
ECO_VIEW_TESTS := eco-view-test-liberty eco-view-test-latency
.PHONY: eco-views-check-test $(ECO_VIEW_TESTS)

eco-views-check-test:
	$(call run_steps,$(ECO_VIEW_TESTS))

$(ECO_VIEW_TESTS): eco-%:
	@$(MAKE) --no-print-directory $* TEST_VIEW_DIR=$(ECO_VIEW_DIR) BAD_VIEW_DIR=$(ECO_DIR)/views_bad_liberty \
	    LATE_VIEW_DIR=$(ECO_DIR)/views_late_clock

view-test-liberty:
	rm -rf $(BAD_VIEW_DIR) && mkdir -p $(BAD_VIEW_DIR)
	for file in $(notdir $(call view_files,$(TEST_VIEW_DIR))) reports; do ln -s $(abspath $(TEST_VIEW_DIR))/$$file $(BAD_VIEW_DIR)/$$file; done
	rm $(BAD_VIEW_DIR)/corby_ra_slow.lib
	head -c $$(( $$(stat -c %s $(TEST_VIEW_DIR)/corby_ra_slow.lib) / 2 )) $(TEST_VIEW_DIR)/corby_ra_slow.lib > $(BAD_VIEW_DIR)/corby_ra_slow.lib
	! $(MAKE) --no-print-directory views-check VIEW_DIR=$(BAD_VIEW_DIR)
	grep -q "ERROR.*$(notdir $(BAD_VIEW_DIR))/corby_ra_slow.lib" $(BAD_VIEW_DIR)/view_check_top.log

view-test-latency:
	rm -rf $(LATE_VIEW_DIR) && mkdir -p $(LATE_VIEW_DIR)/reports
	for file in $(notdir $(call view_files,$(TEST_VIEW_DIR))); do ln -s $(abspath $(TEST_VIEW_DIR))/$$file $(LATE_VIEW_DIR)/$$file; done
	for corner in $(VIEW_CORNERS); do \
	  awk '$$1 == "registers" { for (i = 1; i < NF; i++) if ($$i == "insertion") for (j = i + 1; j <= i + 3; j++) $$j = sprintf("%.1f", $$j + 300) } { print }' \
	      $(TEST_VIEW_DIR)/reports/clocks_$$corner.rpt > $(LATE_VIEW_DIR)/reports/clocks_$$corner.rpt; \
	done
	! $(MAKE) --no-print-directory views-check VIEW_DIR=$(LATE_VIEW_DIR)
	grep -q "^FAIL  slow sol_valid  hold  slack -" $(LATE_VIEW_DIR)/view_check_top.log

# A set that times every port (the grade's and 1.3's) gets a third test: a copy whose slow model has
# the clock-to-output delays of ARC_PIN moved ARC_SHIFT ps later (the values of its cell_rise and
# cell_fall tables, not their indices) must fail on that bit, which the six handshake ports alone
# would never see. ARC_CHECK is the set's check target, and ARC_CHECK_DIR the variable that points it
# at a folder.
view-test-arc:
	rm -rf $(ARC_VIEW_DIR) && mkdir -p $(ARC_VIEW_DIR)
	for file in $(notdir $(call view_files,$(TEST_VIEW_DIR))) reports; do ln -s $(abspath $(TEST_VIEW_DIR))/$$file $(ARC_VIEW_DIR)/$$file; done
	rm $(ARC_VIEW_DIR)/corby_ra_slow.lib
	awk -v pin='$(ARC_PIN)' -v shift=$(ARC_SHIFT) ' \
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
	    $(TEST_VIEW_DIR)/corby_ra_slow.lib > $(ARC_VIEW_DIR)/corby_ra_slow.lib
	! $(MAKE) --no-print-directory $(ARC_CHECK) $(ARC_CHECK_DIR)=$(ARC_VIEW_DIR)
	grep -q "^FAIL  slow sol_data.* setup slack -.* at $(subst [,\[,$(subst ],\],$(ARC_PIN)))" $(ARC_VIEW_DIR)/view_check_top.log
