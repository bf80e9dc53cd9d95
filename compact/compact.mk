# RELEASE 1.5: THE COMPACT DERIVATIVE
# Release 1.4's function laid out afresh at 850 MHz in a smaller L, with new pin places, the banks
# side by side in both legs, spare cells on a grid derived from the half side and every revision
# bit timed at either value. The sources are 1.4's; every stage is 1.0's, run by a second make in
# build/compact with the settings that differ (settings.tcl here) and the spare stage switched on.
# Releases 1.0 to 1.4 do not read this folder.
COMPACT_DIR := build/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_DESIGN := $(COMPACT_SRC)/design.json
COMPACT_SETTINGS := compact/settings.tcl

# SOURCES
# A copy of 1.4's sources, case files and bench runs included, with a design file of its own.
$(eval $(call content_stamp,$(COMPACT_DIR)/src.stamp,$(REV2_DIR)/src.stamp,compact))
$(COMPACT_DESIGN): $(COMPACT_DIR)/src.stamp $(REV2_DESIGN)
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	cd $(REV2_SRC) && find . -type f ! -name design.json -exec cp --parents {} $(CURDIR)/$(COMPACT_SRC)/ \;
	$(call design_file,$(COMPACT_SRC),$(SPARES_DESIGN_OPTIONS) --runs $(REV2_RUNS))

.PHONY: compact-src
compact-src: $(COMPACT_DESIGN)

# STAGES
COMPACT_MAKE = $(MAKE) --no-print-directory DESIGN=$(COMPACT_DESIGN) SYNTH_DIR=$(COMPACT_DIR)/synth \
    FLOW_DIR=$(COMPACT_DIR)/flow LAYOUT_DIR=$(COMPACT_DIR)/layout FLOW_OVERRIDES=$(COMPACT_SETTINGS) SPARES=1 \
    ECO_SCENES=1

COMPACT_TARGETS := synth floorplan place path-groups cts global-route route pictures
.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))

$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $*

# IR FEED POINTS
COMPACT_SOURCES_TOML := signoff/corby_ra_compact.sources.toml

.PHONY: compact-gds compact-ir-sources compact-early compact-bench compact-signoff-run
compact-gds: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $(COMPACT_DIR)/layout/final.gds

compact-ir-sources: compact-route
	python3 flow/ir_sources.py $(COMPACT_DIR)/layout/final.def $(COMPACT_SOURCES_TOML)

# SIGN-OFF
# signoff/corby_ra_compact.toml reads 1.4's sources with the compact synthesis and layout and the
# compact limits. No frozen start: outline, pins and LEF are new.
COMPACT_SIGNOFF := signoff run -j 8 signoff/corby_ra_compact.toml

compact-bench: $(COMPACT_DESIGN)
	$(COMPACT_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/compact_bench

compact-signoff-run: compact-gds
	$(COMPACT_SIGNOFF) $(SIGNOFF_FLAGS)

compact-early: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $(COMPACT_DIR)/flow/9_detail_place.odb
	$(COMPACT_SIGNOFF) --early $(COMPACT_DIR)/flow/9_detail_place.def --out $(COMPACT_DIR)/flow/early

# FLOORPLAN CHECK
# The placed design against 1.0's settings with 1.5's overrides, as CI runs it, and the check's
# test on the routed layout.
COMPACT_CHECK_SETTINGS := $(COMPACT_DIR)/checks/floorplan/settings.tcl

.PHONY: compact-floorplan-placed compact-floorplan-check-test
compact-floorplan-placed: $(COMPACT_DESIGN)
	@$(COMPACT_MAKE) $(COMPACT_DIR)/flow/9_detail_place.odb
	@mkdir -p $(dir $(COMPACT_CHECK_SETTINGS))
	cat flow/settings.tcl $(COMPACT_SETTINGS) > $(COMPACT_CHECK_SETTINGS)
	python3 checks/floorplan_check.py $(COMPACT_DIR)/flow/9_detail_place.def $(COMPACT_CHECK_SETTINGS)

compact-floorplan-check-test: $(COMPACT_DIR)/layout/final.def
	@$(MAKE) --no-print-directory ECO_CHECK_LAYOUT=$(COMPACT_DIR)/layout ECO_CHECKS_DIR=$(COMPACT_DIR)/checks \
	    eco-floorplan-check-test

# PICTURES
# The placed layout before repair's buffers, the routed one, and the congestion of the chosen
# floorplan's global route over its cell density, drawn by flow/congestion_picture.py.
COMPACT_CONGESTION := $(COMPACT_DIR)/flow/corby_ra_compact_congestion.png

$(COMPACT_CONGESTION): $(COMPACT_DIR)/flow/12_global_route.def flow/congestion_picture.py
	python3 flow/congestion_picture.py $@ $< $(COMPACT_DIR)/flow/12_congestion.rpt

.PHONY: compact-picture
compact-picture: $(COMPACT_CONGESTION)
	@$(COMPACT_MAKE) pictures
	cp $(COMPACT_DIR)/layout/corby_ra_placed.png runs/corby_ra_compact_placed.png
	cp $(COMPACT_DIR)/layout/corby_ra_routed.png runs/corby_ra_compact_routed.png
	cp $(COMPACT_CONGESTION) runs/corby_ra_compact_congestion.png
