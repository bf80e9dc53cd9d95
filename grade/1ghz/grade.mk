# RELEASE 1.2: THE 1 GHz GRADE
# Release 1.1's function laid out afresh at 1.000 ns, in 1.0's outline and on 1.0's pins. The
# sources are 1.0's with release 1.1's patches and then this folder's own; every stage is 1.0's,
# run by a second make in the grade's folders with the grade's period (CORE_PERIOD, read by
# constraints/clocks.sdc) and the settings it changes (settings.tcl here, sourced last by
# flow/settings.tcl). Releases 1.0 and 1.1 do not read this folder.
GRADE_NAME := 1ghz
GRADE_PATCH_DIR := grade/$(GRADE_NAME)
GRADE_DIR := build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_PERIOD := 1000
GRADE_PATCHES := $(sort $(wildcard $(GRADE_PATCH_DIR)/*.patch))
GRADE_SETTINGS := $(GRADE_PATCH_DIR)/settings.tcl

# GRADE SOURCES
# A copy of release 1.1's sources (1.0's files with eco/unrepairable's patches), this folder's
# patches on top, and a design file whose paths lead into the copy, whose core clock is 1.000 ns
# and whose bench runs clock the core at that period.
$(eval $(call content_stamp,$(GRADE_DIR)/src.stamp,$(ECO_PATCHES) $(ECO_COPIED) $(GRADE_PATCHES),$(GRADE_NAME) $(GRADE_PERIOD)))
$(GRADE_DESIGN): $(GRADE_DIR)/src.stamp | $(ECO_DESIGN)
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cd $(ECO_SRC) && cp --parents $(ECO_COPIED) $(CURDIR)/$(GRADE_SRC)/
	for file in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	$(call design_file,$(GRADE_SRC),--core-period $(GRADE_PERIOD))

# GRADE STAGES
# The second make sees the grade's design file, folders, period and settings; each target below
# builds the stage of the same name without the prefix.
GRADE_MAKE = $(MAKE) --no-print-directory DESIGN=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth \
    FLOW_DIR=$(GRADE_DIR)/flow LAYOUT_DIR=$(GRADE_DIR)/layout CORE_PERIOD=$(GRADE_PERIOD) \
    FLOW_OVERRIDES=$(GRADE_SETTINGS) ECO_SCENES=1

GRADE_TARGETS := synth floorplan place path-groups cts global-route route pictures
.PHONY: grade-src $(addprefix grade-,$(GRADE_TARGETS))
grade-src: $(GRADE_DESIGN)

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $*

# IR FEED POINTS
# Where the top's M8 straps would cross the grade's M7 straps, as for release 1.0.
GRADE_SOURCES_TOML := signoff/corby_ra_1ghz.sources.toml

.PHONY: grade-gds grade-ir-sources grade-early grade-signoff-run grade-picture
grade-gds: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE_DIR)/layout/final.gds

grade-ir-sources: grade-route
	python3 flow/ir_sources.py $(GRADE_DIR)/layout/final.def $(GRADE_SOURCES_TOML)

# SIGN-OFF
# signoff/corby_ra_1ghz.toml reads the grade's sources, synthesis and layout, with the 1 GHz
# limits, and holds the layout to release 1.0's ports, pins and outline as its frozen start.
GRADE_SIGNOFF := signoff run -j 8 signoff/corby_ra_1ghz.toml

grade-signoff-run: grade-gds
	$(GRADE_SIGNOFF) $(SIGNOFF_FLAGS)

# The placed grade before routing, as CI runs it.
grade-early: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE_DIR)/flow/9_detail_place.odb
	$(GRADE_SIGNOFF) --early $(GRADE_DIR)/flow/9_detail_place.def --out $(GRADE_DIR)/flow/early

# PICTURE
grade-picture: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(GRADE_DIR)/layout/corby_ra_routed.png $(GRADE_DIR)/layout/corby_ra_placed.png
	cp $(GRADE_DIR)/layout/corby_ra_routed.png runs/corby_ra_1ghz_routed.png
	cp $(GRADE_DIR)/layout/corby_ra_placed.png runs/corby_ra_1ghz_placed.png
