# RELEASE 1.3: SPARE CELLS AND A METAL-PROGRAMMABLE REVISION
# Release 1.1's function laid out afresh at 850 MHz, in 1.0's outline and on 1.0's pins, with
# spare cell groups placed before the standard cells and the design revision held by tie cells.
# The sources are release 1.1's with this folder's patches; every stage is 1.0's, run by a second
# make in build/spares with the settings that differ (settings.tcl here, sourced last by
# flow/settings.tcl) and the spare stage switched on. Releases 1.0 to 1.2 do not read this folder.
SPARES_NAME := spares
SPARES_PATCH_DIR := spares
SPARES_DIR := build/spares
SPARES_SRC := $(SPARES_DIR)/src
SPARES_DESIGN := $(SPARES_SRC)/design.json
SPARES_PATCHES := $(sort $(wildcard $(SPARES_PATCH_DIR)/*.patch))
SPARES_SETTINGS := $(SPARES_PATCH_DIR)/settings.tcl

# SOURCES
# A copy of release 1.1's sources with this folder's patches on top. The revision wrapper is a new
# file, so the design file lists it ahead of the register file that instantiates it. The releases
# made on 1.3's database write their design files with the same options.
SPARES_NEW_RTL := rtl/corby_revision.v
SPARES_DESIGN_OPTIONS := --rtl $(SPARES_NEW_RTL) --before rtl/corby_reg_file.v

$(eval $(call content_stamp,$(SPARES_DIR)/src.stamp,$(ECO_PATCHES) $(ECO_COPIED) $(SPARES_PATCHES),$(SPARES_NAME) $(SPARES_NEW_RTL)))
$(SPARES_DESIGN): $(SPARES_DIR)/src.stamp | $(ECO_DESIGN)
	rm -rf $(SPARES_SRC) && mkdir -p $(SPARES_SRC)
	cd $(ECO_SRC) && cp --parents $(ECO_COPIED) $(CURDIR)/$(SPARES_SRC)/
	for file in $(SPARES_PATCHES); do patch -d $(SPARES_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	$(call design_file,$(SPARES_SRC),$(SPARES_DESIGN_OPTIONS))

# STAGES
# The second make sees 1.3's design file, folders and settings, and SPARES=1 puts the spare stage
# between the scan swap and global placement. Each target below builds the stage of the same name
# without the prefix.
SPARES_MAKE = $(MAKE) --no-print-directory DESIGN=$(SPARES_DESIGN) SYNTH_DIR=$(SPARES_DIR)/synth \
    FLOW_DIR=$(SPARES_DIR)/flow LAYOUT_DIR=$(SPARES_DIR)/layout FLOW_OVERRIDES=$(SPARES_SETTINGS) SPARES=1 \
    ECO_SCENES=1

SPARES_TARGETS := synth floorplan place path-groups cts global-route route pictures
.PHONY: spares-src $(addprefix spares-,$(SPARES_TARGETS))
spares-src: $(SPARES_DESIGN)

$(addprefix spares-,$(SPARES_TARGETS)): spares-%: $(SPARES_DESIGN)
	@$(SPARES_MAKE) $*

# IR FEED POINTS
SPARES_SOURCES_TOML := signoff/corby_ra_spares.sources.toml

.PHONY: spares-gds spares-ir-sources spares-early spares-bench spares-signoff-run spares-picture
spares-gds: $(SPARES_DESIGN)
	@$(SPARES_MAKE) $(SPARES_DIR)/layout/final.gds

spares-ir-sources: spares-route
	python3 flow/ir_sources.py $(SPARES_DIR)/layout/final.def $(SPARES_SOURCES_TOML)

# SIGN-OFF
# signoff/corby_ra_spares.toml reads 1.3's sources, synthesis and layout with the locked limits,
# and holds the layout to release 1.0's ports, pins and outline as its frozen start.
SPARES_SIGNOFF := signoff run -j 8 signoff/corby_ra_spares.toml

spares-bench: $(SPARES_DESIGN)
	$(SPARES_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/spares_bench

spares-signoff-run: spares-gds
	$(SPARES_SIGNOFF) $(SIGNOFF_FLAGS)

spares-early: $(SPARES_DESIGN)
	@$(SPARES_MAKE) $(SPARES_DIR)/flow/9_detail_place.odb
	$(SPARES_SIGNOFF) --early $(SPARES_DIR)/flow/9_detail_place.def --out $(SPARES_DIR)/flow/early

# PICTURE
# The routed layout with every spare cell highlighted, drawn by flow/picture.tcl.
SPARES_PICTURE := $(SPARES_DIR)/layout/corby_ra_spares.png

$(SPARES_PICTURE): $(SPARES_DIR)/layout/final.def flow/picture.tcl
	env FLOW_DIR=$(SPARES_DIR)/flow NETLIST=$(SPARES_DIR)/layout/final.v FLOW_OVERRIDES=$(SPARES_SETTINGS) \
	    PICTURE_DEF=$< PICTURE=$@ PICTURE_KIND=routed PICTURE_HIGHLIGHT="spare_*" \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/picture.tcl > $(SPARES_DIR)/layout/picture.log 2>&1 \
	    || { tail -20 $(SPARES_DIR)/layout/picture.log; exit 1; }

spares-picture: $(SPARES_PICTURE)
	cp $< runs/corby_ra_spares_routed.png
