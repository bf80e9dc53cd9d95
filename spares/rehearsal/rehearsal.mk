# RELEASE 1.3: METAL-ONLY ECO REHEARSAL
# A change of function made on 1.3's routed database with its spare cells and revision cells
# alone. The RTL change is a patch on a copy of 1.3's sources, synthesized as 1.3 is, and the
# layout is one stage that reconnects pins and reroutes the nets it touched.
REHEARSAL_NAME := spares-rehearsal
REHEARSAL_PATCH_DIR := spares/rehearsal
REHEARSAL_DIR := $(SPARES_DIR)/rehearsal
REHEARSAL_SRC := $(REHEARSAL_DIR)/src
REHEARSAL_DESIGN := $(REHEARSAL_SRC)/design.json
REHEARSAL_PATCHES := $(sort $(wildcard $(REHEARSAL_PATCH_DIR)/*.patch))
REHEARSAL_FLOW_DIR := $(REHEARSAL_DIR)/flow
REHEARSAL_LAYOUT_DIR := $(REHEARSAL_DIR)/layout
REHEARSAL_STAMP_DIR := $(REHEARSAL_FLOW_DIR)/stamps

# The revision that rtl.patch gives corby_revision, which the stage wires into the tie cells.
REHEARSAL_REVISION := 2

# SOURCES
# A copy of 1.3's patched sources with this folder's patches on top, and a design file whose
# paths lead into the copy.
$(eval $(call content_stamp,$(REHEARSAL_DIR)/src.stamp,$(SPARES_DIR)/src.stamp $(REHEARSAL_PATCHES),$(REHEARSAL_NAME)))
$(REHEARSAL_DESIGN): $(REHEARSAL_DIR)/src.stamp $(SPARES_DESIGN)
	rm -rf $(REHEARSAL_SRC) && mkdir -p $(REHEARSAL_SRC)
	cd $(SPARES_SRC) && find . -type f ! -name design.json -exec cp --parents {} $(CURDIR)/$(REHEARSAL_SRC)/ \;
	for file in $(REHEARSAL_PATCHES); do patch -d $(REHEARSAL_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	$(call design_file,$(REHEARSAL_SRC),$(SPARES_DESIGN_OPTIONS))

# SYNTHESIS
# The same synthesis as 1.3's, by a second make on the patched design file.
REHEARSAL_MAKE = $(MAKE) --no-print-directory DESIGN=$(REHEARSAL_DESIGN) SYNTH_DIR=$(REHEARSAL_DIR)/synth

.PHONY: spares-rehearsal-src spares-rehearsal-synth
spares-rehearsal-src: $(REHEARSAL_DESIGN)

spares-rehearsal-synth: $(REHEARSAL_DESIGN)
	@$(REHEARSAL_MAKE) synth

# METAL ECO
# 1.3's routed database is read as the stage 14 session wrote it, so spares-route comes first. The
# stage's flags name the start database and the revision, and the stamp follows the start DEF that
# was written beside the database.
REHEARSAL_START := $(SPARES_DIR)/layout/final.def
REHEARSAL_FLAGS := START_DB=$(SPARES_DIR)/layout/final.odb REVISION=$(REHEARSAL_REVISION) ROUTE_HOOK=$(PNR_ROUTE_HOOK) \
    FLOW_OVERRIDES=$(SPARES_SETTINGS)
REHEARSAL_ENV = FLOW_DIR=$(REHEARSAL_FLOW_DIR) LAYOUT_DIR=$(REHEARSAL_LAYOUT_DIR) NETLIST=$(REHEARSAL_DIR)/synth/corby_ra.v \
    ANALYZERS=$(ANALYZERS) FLOW_THREADS=$(THREADS)

$(eval $(call content_stamp,$(REHEARSAL_STAMP_DIR)/15_metal_eco.stamp,$(REHEARSAL_PATCH_DIR)/metal_eco.tcl spares/eco_queries.tcl $(FLOW_COMMON) $(SPARES_SETTINGS) $(REHEARSAL_START) $(PNR_ROUTE_HOOK),$(FLOW_SETTINGS) $(REHEARSAL_FLAGS)))
$(REHEARSAL_FLOW_DIR)/15_metal_eco.odb: $(REHEARSAL_STAMP_DIR)/15_metal_eco.stamp
	@mkdir -p $(REHEARSAL_FLOW_DIR)
	env $(REHEARSAL_ENV) $(REHEARSAL_FLAGS) /usr/bin/time -f "%e s %M kB" -o $(REHEARSAL_FLOW_DIR)/15_metal_eco.time \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) $(REHEARSAL_PATCH_DIR)/metal_eco.tcl > $(REHEARSAL_FLOW_DIR)/15_metal_eco.log 2>&1 \
	    || { tail -20 $(REHEARSAL_FLOW_DIR)/15_metal_eco.log; exit 1; }

$(REHEARSAL_LAYOUT_DIR)/final.def: $(REHEARSAL_FLOW_DIR)/15_metal_eco.odb
	@test -f $@
	@grep -h "^ECO" $(REHEARSAL_FLOW_DIR)/15_metal_eco.log | grep -v "^ECO net " || true

# GDS
$(eval $(call content_stamp,$(REHEARSAL_STAMP_DIR)/gds.stamp,flow/gds_merge.py $(REHEARSAL_LAYOUT_DIR)/final.def,$(FLOW_HOME)))
$(REHEARSAL_LAYOUT_DIR)/final.gds: $(REHEARSAL_STAMP_DIR)/gds.stamp
	klayout -zz -rd def_file=$(REHEARSAL_LAYOUT_DIR)/final.def -rd gds_file=$@ -r flow/gds_merge.py \
	    > $(REHEARSAL_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(REHEARSAL_LAYOUT_DIR)/gds.log; exit 1; }
	@tail -1 $(REHEARSAL_LAYOUT_DIR)/gds.log

.PHONY: spares-rehearsal spares-rehearsal-route spares-rehearsal-gds
spares-rehearsal-route: spares-route $(REHEARSAL_LAYOUT_DIR)/final.def
spares-rehearsal-gds: $(REHEARSAL_LAYOUT_DIR)/final.gds
spares-rehearsal: spares-rehearsal-synth spares-rehearsal-route spares-rehearsal-gds

# SIGN-OFF
# The logic checks against the patched RTL and its synthesis, with the frozen comparison to 1.3,
# and the timing checks in a run of their own. The goals are judged in a whole run only, because
# the locked limits hold goals on figures that the bench and the layout checks measure; the frozen
# check prints the ECO's figures (cells added, moved, removed, resized and nets rerouted).
REHEARSAL_JOBS ?= 8
REHEARSAL_SIGNOFF = signoff run -j $(REHEARSAL_JOBS) signoff/corby_ra_spares_rehearsal.toml

.PHONY: spares-rehearsal-signoff
spares-rehearsal-signoff: spares-rehearsal
	$(REHEARSAL_SIGNOFF) --only frozen,equiv,rtl --out $(BUILD)/signoff/spares_rehearsal
	$(REHEARSAL_SIGNOFF) --only timing --out $(BUILD)/signoff/spares_rehearsal_timing
