# RELEASE 1.4: REVISION 2
# A change of function made in metal alone on release 1.3's routed database: a region closed
# without its own region end is flagged in solution bit 2 and in STATUS bit 5, and the revision
# reads 2. The sources are 1.3's with this folder's patches and case files, and the layout is one
# stage that takes spare cells and the revision's tie cells into use.
REV2_NAME := rev2
REV2_PATCH_DIR := rev2
REV2_DIR := build/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_DESIGN := $(REV2_SRC)/design.json
REV2_PATCHES := $(sort $(wildcard $(REV2_PATCH_DIR)/*.patch))
REV2_CASES := $(sort $(wildcard $(REV2_PATCH_DIR)/cases/*.txt))
REV2_FLOW_DIR := $(REV2_DIR)/flow
REV2_LAYOUT_DIR := $(REV2_DIR)/layout
REV2_STAMP_DIR := $(REV2_FLOW_DIR)/stamps
REV2_REVISION := 2

# SOURCES
# A copy of 1.3's patched sources with this folder's patches on top. The case files come from the
# locked generator run on the patched model, so they replace the copied ones.
$(eval $(call content_stamp,$(REV2_DIR)/src.stamp,$(SPARES_DIR)/src.stamp $(REV2_PATCHES) $(REV2_CASES),$(REV2_NAME)))
$(REV2_DESIGN): $(REV2_DIR)/src.stamp $(SPARES_DESIGN)
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cd $(SPARES_SRC) && find . -type f ! -name design.json -exec cp --parents {} $(CURDIR)/$(REV2_SRC)/ \;
	for file in $(REV2_PATCHES); do patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	$(if $(REV2_CASES),cp $(REV2_CASES) $(REV2_SRC)/tests/cases/)
	sed 's|"$(SPARES_SRC)/|"$(REV2_SRC)/|' $(SPARES_DESIGN) > $@.tmp && mv $@.tmp $@

# SYNTHESIS
# The same synthesis as 1.3's, by a second make on the patched design file.
REV2_MAKE = $(MAKE) --no-print-directory DESIGN=$(REV2_DESIGN) SYNTH_DIR=$(REV2_DIR)/synth

.PHONY: rev2-src rev2-synth
rev2-src: $(REV2_DESIGN)

rev2-synth: $(REV2_DESIGN)
	@$(REV2_MAKE) synth

# METAL ECO
# 1.3's routed database is read as its last stage wrote it, so spares-route comes first. The
# stamp follows the start DEF that was written beside the database.
REV2_START := $(SPARES_DIR)/layout/final.def
REV2_ECO_FILES := $(REV2_PATCH_DIR)/metal_eco.tcl spares/eco_queries.tcl
REV2_FLAGS := START_DB=$(SPARES_DIR)/layout/final.odb REVISION=$(REV2_REVISION) ROUTE_HOOK=$(PNR_ROUTE_HOOK) \
    FLOW_OVERRIDES=$(SPARES_SETTINGS)
REV2_ENV = FLOW_DIR=$(REV2_FLOW_DIR) LAYOUT_DIR=$(REV2_LAYOUT_DIR) NETLIST=$(REV2_DIR)/synth/corby_ra.v \
    ANALYZERS=$(ANALYZERS) FLOW_THREADS=$(THREADS)

$(eval $(call content_stamp,$(REV2_STAMP_DIR)/15_metal_eco.stamp,$(REV2_ECO_FILES) $(FLOW_COMMON) $(SPARES_SETTINGS) $(REV2_START) $(PNR_ROUTE_HOOK),$(FLOW_SETTINGS) $(REV2_FLAGS)))
$(REV2_FLOW_DIR)/15_metal_eco.odb: $(REV2_STAMP_DIR)/15_metal_eco.stamp
	@mkdir -p $(REV2_FLOW_DIR)
	env $(REV2_ENV) $(REV2_FLAGS) /usr/bin/time -f "%e s %M kB" -o $(REV2_FLOW_DIR)/15_metal_eco.time \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) $(REV2_PATCH_DIR)/metal_eco.tcl > $(REV2_FLOW_DIR)/15_metal_eco.log 2>&1 \
	    || { tail -20 $(REV2_FLOW_DIR)/15_metal_eco.log; exit 1; }

$(REV2_LAYOUT_DIR)/final.def $(REV2_LAYOUT_DIR)/spares_used.txt: $(REV2_FLOW_DIR)/15_metal_eco.odb
	@test -f $@
	@grep -h "^ECO" $(REV2_FLOW_DIR)/15_metal_eco.log | grep -v "^ECO net " || true

# GDS
$(eval $(call content_stamp,$(REV2_STAMP_DIR)/gds.stamp,flow/gds_merge.py $(REV2_LAYOUT_DIR)/final.def,$(FLOW_HOME)))
$(REV2_LAYOUT_DIR)/final.gds: $(REV2_STAMP_DIR)/gds.stamp
	klayout -zz -rd def_file=$(REV2_LAYOUT_DIR)/final.def -rd gds_file=$@ -r flow/gds_merge.py \
	    > $(REV2_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(REV2_LAYOUT_DIR)/gds.log; exit 1; }
	@tail -1 $(REV2_LAYOUT_DIR)/gds.log

.PHONY: rev2 rev2-route rev2-gds
rev2-route: spares-route $(REV2_LAYOUT_DIR)/final.def
rev2-gds: rev2-route $(REV2_LAYOUT_DIR)/final.gds
rev2: rev2-synth rev2-gds

# SIGN-OFF
# signoff/corby_ra_rev2.toml reads 1.4's sources, synthesis and layout with the locked limits, and
# holds the layout to 1.3's base layers, ports, pins and outline.
REV2_SIGNOFF := signoff run -j 8 signoff/corby_ra_rev2.toml

.PHONY: rev2-bench rev2-signoff-run
rev2-bench: $(REV2_DESIGN)
	$(REV2_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/rev2_bench

rev2-signoff-run: rev2-gds
	$(REV2_SIGNOFF) $(SIGNOFF_FLAGS)
