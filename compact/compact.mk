# RELEASE 1.5: THE COMPACT DERIVATIVE
# Release 1.4's function laid out afresh at 850 MHz in a smaller L, with new pin places, the banks
# side by side in both legs, spare cells on a grid derived from the half side and every revision
# bit timed at either value. The sources are 1.4's; every stage is 1.0's, run by a second make in
# build/compact with the settings that differ (settings.tcl here) and the spare stage switched on.
# Releases 1.0 to 1.4 do not read this folder.
COMPACT_DIR := build/compact
COMPACT_DESIGN := $(REV2_DESIGN)
COMPACT_SETTINGS := compact/settings.tcl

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
