# HAND-OFF VIEWS
# view NAME, FLAGS, OUTPUT: one session of flow/views.tcl on the routed database.
VIEW_DIR ?= build/views
VIEW_MODES := func bist shift capture
VIEW_CORNERS := slow fast
REPORT_DIR = $(VIEW_DIR)/reports

define view
$(eval $(call content_stamp,$(STAMP_DIR)/view_$(1).stamp,flow/views.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/final.def,$(FLOW_SETTINGS) $(2)))
$(3): $(STAMP_DIR)/view_$(1).stamp
	@mkdir -p $(VIEW_DIR)
	env $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) CORNER=slow $(2) /usr/bin/time -f "%e s %M kB" -o $(VIEW_DIR)/$(1).time \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/$(1).log 2>&1 || { tail -20 $(VIEW_DIR)/$(1).log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,model_$(corner),VIEW=model CORNER=$(corner),$(VIEW_DIR)/corby_ra_$(corner).lib)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view,sdc_$(mode),VIEW=constraints MODE=$(mode),$(VIEW_DIR)/corby_ra_$(mode).sdc)))
$(eval $(call view,abstract,VIEW=abstract,$(VIEW_DIR)/corby_ra.lef))

# The model session extracts and writes its corner's parasitics, and the abstract session the netlist.
$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/corby_ra_$(corner).spef): $(VIEW_DIR)/corby_ra_%.spef: $(VIEW_DIR)/corby_ra_%.lib
	@test -f $@
$(VIEW_DIR)/corby_ra.v: $(VIEW_DIR)/corby_ra.lef
	@test -f $@

# ROUTED DATABASE AND GDS
$(VIEW_DIR)/corby_ra.odb: $(LAYOUT_DIR)/final.def
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/final.odb $@
$(VIEW_DIR)/corby_ra.def: $(LAYOUT_DIR)/final.def
	@mkdir -p $(VIEW_DIR)
	cp $< $@
$(VIEW_DIR)/corby_ra.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# TIMING REPORTS
# timing_report MODE, CORNER: one session a mode and a corner on the corner's own SPEF view.
define timing_report
$(eval $(call content_stamp,$(STAMP_DIR)/view_timing_$(1)_$(2).stamp,flow/view_reports.tcl $(FLOW_COMMON) $(VIEW_DIR)/corby_ra.odb $(VIEW_DIR)/corby_ra_$(2).spef,$(FLOW_SETTINGS) $(1) $(2)))
$(REPORT_DIR)/timing_$(1)_$(2).rpt: $(STAMP_DIR)/view_timing_$(1)_$(2).stamp
	@mkdir -p $(REPORT_DIR)
	env $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) MODE=$(1) CORNER=$(2) REPORT=$$@ /usr/bin/time -f "%e s %M kB" -o $(REPORT_DIR)/timing_$(1)_$(2).time \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) flow/view_reports.tcl > $(REPORT_DIR)/timing_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/timing_$(1)_$(2).log; exit 1; }
	@sed -n 2,4p $$@
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

# CLOCK REPORTS
# The clock check runs on the database view, whose folder stands in for the flow folder. Its own
# copy of the extracted parasitics duplicates the SPEF view and is removed.
define view_clocks
$(eval $(call content_stamp,$(STAMP_DIR)/view_clocks_$(1).stamp,checks/clock_report.tcl $(FLOW_COMMON) $(VIEW_DIR)/corby_ra.odb,$(FLOW_SETTINGS) $(1)))
$(REPORT_DIR)/clocks_$(1).rpt: $(STAMP_DIR)/view_clocks_$(1).stamp
	@mkdir -p $(REPORT_DIR)
	env $(FLOW_ENV) FLOW_DIR=$(VIEW_DIR) STAGE=corby_ra CORNER=$(1) REPORT=$$@ EXTRACTED=1 \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) checks/clock_report.tcl > $(REPORT_DIR)/clocks_$(1).log 2>&1; \
	    status=$$$$?; rm -f $(VIEW_DIR)/clocks_corby_ra_$(1).spef; [ $$$$status -eq 0 ] || { cat $$@; exit 1; }
	@grep "^registers\|^CLOCKS" $$@
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_clocks,$(corner))))

# IR DROP AND POWER
# The sign-off command computes both: power on the bench's workload run of the final netlist, and the
# static drop of each rail fed at the points of signoff/corby_ra.sources.toml. It reads the layout that
# its configuration names, so the rule stops if that is not this LAYOUT_DIR.
SIGNOFF_CONFIG := signoff/corby_ra.toml
SIGNOFF_DEF := $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG))
SIGNOFF_INPUTS := $(SIGNOFF_CONFIG) signoff/corby_ra.limits.toml signoff/corby_ra.sources.toml design.json \
    $(RTL_SOURCES) tb/corby_tb.sv $(wildcard tb/macros/*) $(wildcard constraints/*.sdc) $(LAYOUT_DIR)/final.def
VIEW_SIGNOFF_DIR = $(VIEW_DIR)/signoff
IR_FEED_PITCH := $(shell sed -n 's/^PITCH_UM = //p' flow/ir_sources.py)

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

$(eval $(call content_stamp,$(STAMP_DIR)/view_ir_power.stamp,$(SIGNOFF_INPUTS),$(SIGNOFF_DEF)))
$(REPORT_DIR)/ir_power.rpt: $(STAMP_DIR)/view_ir_power.stamp
	@mkdir -p $(REPORT_DIR)
	@cmp -s $(LAYOUT_DIR)/final.def $(SIGNOFF_DEF) || { echo "sign-off reads $(SIGNOFF_DEF), not $(LAYOUT_DIR)/final.def"; exit 1; }
	/usr/bin/time -f "%e s %M kB" -o $(REPORT_DIR)/ir_power.time taskset -c $(PIN_CPUS) \
	    signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only power,ir --out $(VIEW_SIGNOFF_DIR) > $(REPORT_DIR)/ir_power.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/ir_power.log; exit 1; }
	cp $(VIEW_SIGNOFF_DIR)/report.json $(REPORT_DIR)/ir_power.json
	cp $(VIEW_SIGNOFF_DIR)/power/instances.tsv $(REPORT_DIR)/power_instances.tsv
	for net in VDD VSS; do cp $(VIEW_SIGNOFF_DIR)/ir/$$net.voltage.csv $(REPORT_DIR)/ir_$$net.voltage.csv; done
	{ echo "power and static IR drop from the sign-off checks power and ir on $(SIGNOFF_DEF)"; \
	  echo "feed: each rail's M7 straps where the top's M8 straps cross them, every $(IR_FEED_PITCH) um (signoff/corby_ra.sources.toml)"; \
	  for net in VDD VSS; do echo "feed points $$net: $$(sed -n "s/^sources.$$net = //p" signoff/corby_ra.sources.toml | grep -o '"M7"' | wc -l)"; done; \
	  python3 -c "$$IR_POWER_ITEMS" $(REPORT_DIR)/ir_power.json items; \
	  echo "IR drop taken against a VDD of $$(sed -n 's/^Supply voltage *: *//p' $(VIEW_SIGNOFF_DIR)/ir/VDD.log)"; \
	  python3 -c "$$IR_POWER_ITEMS" $(REPORT_DIR)/ir_power.json notes; \
	} > $@
	@cat $@

# ALL VIEWS
VIEW_FILES = $(addprefix $(VIEW_DIR)/,corby_ra.odb corby_ra.def corby_ra.gds corby_ra.lef corby_ra.v \
    $(foreach corner,$(VIEW_CORNERS),corby_ra_$(corner).lib corby_ra_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),corby_ra_$(mode).sdc))
VIEW_REPORTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORT_DIR)/timing_$(mode)_$(corner).rpt)) \
    $(foreach corner,$(VIEW_CORNERS),$(REPORT_DIR)/clocks_$(corner).rpt) $(REPORT_DIR)/ir_power.rpt

.PHONY: views view-files view-reports views-check views-check-test gds
gds: $(LAYOUT_DIR)/final.gds
views: $(VIEW_FILES) $(VIEW_REPORTS)
view-files: $(VIEW_FILES)
view-reports: $(VIEW_REPORTS)

# VIEW CHECK
# The views are read as the top would read them, from VIEW_DIR as they stand: a missing view fails
# here and is not rebuilt. A name in an SDC view that matches nothing fails too. The test copies the
# views with the slow Liberty cut in half, and the check must fail on it.
VIEW_CHECK_PARTS := top database netlist

views-check:
	@mkdir -p $(VIEW_DIR)
	@failed=0; for part in $(VIEW_CHECK_PARTS); do \
	  env $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) PART=$$part taskset -c $(PIN_CPUS) $(PNR_RUN) checks/view_check.tcl \
	      > $(VIEW_DIR)/view_check_$$part.log 2>&1 || failed=1; \
	  grep "^PASS\|^FAIL\|^Error\|^\[ERROR\|not found" $(VIEW_DIR)/view_check_$$part.log; \
	  ! grep -q "not found" $(VIEW_DIR)/view_check_$$part.log || failed=1; \
	  grep -q "^VIEWS CHECK PASS" $(VIEW_DIR)/view_check_$$part.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL"; exit 1; fi

BAD_VIEW_DIR = $(FLOW_DIR)/views_bad_liberty

views-check-test:
	rm -rf $(BAD_VIEW_DIR) && mkdir -p $(BAD_VIEW_DIR)
	for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEW_DIR))/$$file $(BAD_VIEW_DIR)/$$file; done
	rm $(BAD_VIEW_DIR)/corby_ra_slow.lib
	head -c $$(( $$(stat -c %s $(VIEW_DIR)/corby_ra_slow.lib) / 2 )) $(VIEW_DIR)/corby_ra_slow.lib > $(BAD_VIEW_DIR)/corby_ra_slow.lib
	! $(MAKE) --no-print-directory views-check VIEW_DIR=$(BAD_VIEW_DIR)
	grep -q "ERROR.*views_bad_liberty/corby_ra_slow.lib" $(BAD_VIEW_DIR)/view_check_top.log
	@echo "1 passed, 0 failed"
