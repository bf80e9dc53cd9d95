# RELEASE 1.1: UNREPAIRABLE COUNT
# The RTL, model and testbench changes are patches on a copy of the frozen sources. The layout is
# a scripted stage on 1.0's routed database, which the rest of the Makefile builds unchanged.
ECO_NAME := unrepairable
ECO_PATCH_DIR := eco/$(ECO_NAME)
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_PATCHES := $(wildcard $(ECO_PATCH_DIR)/*.patch)
ECO_COPIED := design.json $(RTL_SOURCES) $(wildcard tb/*.sv tb/macros/*) $(wildcard model/*.tcl) $(wildcard tests/cases/*)

# PATCHED SOURCES
# The copy holds the frozen files with every patch applied, and a design file whose paths lead
# into the copy, so that sign-off and the checks read the patched RTL and testbench from the root.
$(eval $(call content_stamp,$(ECO_DIR)/src.stamp,$(ECO_PATCHES) $(ECO_COPIED),$(ECO_NAME)))
$(ECO_DESIGN): $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	$(call design_file,$(ECO_SRC))

.PHONY: eco-src eco-model
eco-src: $(ECO_DESIGN)

# The patched model's self-test, and its check of every case file.
eco-model: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory model MODEL_DIR=$(ECO_SRC)/model

# SYNTHESIS
# tools/eco_synth.mk synthesizes the whole patched RTL into ECO_SYNTH_DIR and the register file
# alone into ECO_MODULE_DIR.
ECO_MODULE := corby_reg_file
ECO_MODULE_FILES := rtl/corby_sync.v rtl/corby_reg_file.v
ECO_MODULE_SDC := $(ECO_PATCH_DIR)/reg_file.sdc
ECO_MODULE_DIR := $(ECO_DIR)/module
include tools/eco_synth.mk

# The new registers' cones, as a list of cells for the insertion.
ECO_REGISTERS := ^unrepairable(_event)?(\[[0-9]+\])?\$$
$(ECO_MODULE_DIR)/cone.tcl: $(ECO_MODULE_DIR)/$(ECO_MODULE).v $(ECO_PATCH_DIR)/cone.py
	python3 $(ECO_PATCH_DIR)/cone.py $< '$(ECO_REGISTERS)' $@

# LAYOUT STAGES
# eco_stage NAME, SCRIPT, INPUTS, FLAGS: like flow/flow.mk's stages, in the ECO's own folder.
ECO_FLOW_ENV = FLOW_DIR=$(ECO_FLOW_DIR) LAYOUT_DIR=$(ECO_LAYOUT_DIR) NETLIST=$(ECO_SYNTH_DIR)/corby_ra.v ANALYZERS=$(ANALYZERS) FLOW_THREADS=$(THREADS)
ECO_STAMP_DIR := $(ECO_FLOW_DIR)/stamps

define eco_stage
$(eval $(call content_stamp,$(ECO_STAMP_DIR)/$(1).stamp,$(2) $(FLOW_COMMON) $(3),$(FLOW_SETTINGS) $(4)))
$(ECO_FLOW_DIR)/$(1).odb: $(ECO_STAMP_DIR)/$(1).stamp
	@mkdir -p $(ECO_FLOW_DIR)
	env $(ECO_FLOW_ENV) $(4) /usr/bin/time -f "%e s %M kB" -o $(ECO_FLOW_DIR)/$(1).time \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) $(2) > $(ECO_FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/$(1).log; exit 1; }
	@grep -h "^ECO" $(ECO_FLOW_DIR)/$(1).log | grep -v "^ECO scan" || true
endef

# eco_extract STAGE: parasitics of an ECO database, from a session of flow/eco.tcl that saves nothing.
define eco_stage_extract
$(eval $(call content_stamp,$(ECO_STAMP_DIR)/$(1)_spef.stamp,flow/eco.tcl $(FLOW_COMMON) $(ECO_FLOW_DIR)/$(1).odb,$(FLOW_SETTINGS) STEP=extract))
$(ECO_FLOW_DIR)/$(1).spef: $(ECO_STAMP_DIR)/$(1)_spef.stamp
	env $(ECO_FLOW_ENV) STEP=extract MODE=func INPUT=$(1) OUTPUT=$(1) taskset -c $(PIN_CPUS) $(PNR_RUN) flow/eco.tcl \
	    > $(ECO_FLOW_DIR)/$(1)_spef.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/$(1)_spef.log; exit 1; }
endef

$(eval $(call eco_stage,15_insert,$(ECO_PATCH_DIR)/insert.tcl,$(LAYOUT_DIR)/final.def $(ECO_MODULE_DIR)/cone.tcl $(ECO_PATCH_DIR)/options.tcl $(PNR_ECO_HOOK_FILES),START_DB=$(LAYOUT_DIR)/final.odb ECO_CONE=$(ECO_MODULE_DIR)/cone.tcl ECO_HOOK=$(PNR_ECO_HOOK)))
$(eval $(call eco_stage_extract,15_insert))
$(eval $(call eco_stage,16_repair,$(ECO_PATCH_DIR)/repair.tcl,$(ECO_FLOW_DIR)/15_insert.odb $(ECO_FLOW_DIR)/15_insert.spef flow/eco_scenes.tcl $(PNR_ECO_HOOK_FILES),INPUT=15_insert OUTPUT=16_repair FINAL=1 ECO_HOOK=$(PNR_ECO_HOOK)))

$(ECO_LAYOUT_DIR)/final.def: $(ECO_FLOW_DIR)/16_repair.odb
	@test -f $@
	@grep -h "^ECO" $(ECO_FLOW_DIR)/15_insert.log $(ECO_FLOW_DIR)/16_repair.log | grep -v "^ECO scan"

# GDS
$(eval $(call content_stamp,$(ECO_STAMP_DIR)/gds.stamp,flow/gds_merge.py $(ECO_LAYOUT_DIR)/final.def,$(FLOW_HOME)))
$(ECO_LAYOUT_DIR)/final.gds: $(ECO_STAMP_DIR)/gds.stamp
	klayout -zz -rd def_file=$(ECO_LAYOUT_DIR)/final.def -rd gds_file=$@ -r flow/gds_merge.py \
	    > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_LAYOUT_DIR)/gds.log

.PHONY: eco-route eco-gds
eco-route: $(ECO_LAYOUT_DIR)/final.def
eco-gds: $(ECO_LAYOUT_DIR)/final.gds

# SIGN-OFF
# signoff/corby_ra_eco.toml reads the patched sources, the patched synthesis and the ECO layout,
# and compares the layout with 1.0's as its frozen start.
ECO_SIGNOFF := signoff run -j 8 signoff/corby_ra_eco.toml

.PHONY: eco-bench eco-signoff-run
eco-bench: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

eco-signoff-run: $(ECO_DESIGN) $(ECO_SYNTH_DIR)/corby_ra.v $(ECO_LAYOUT_DIR)/final.gds
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# PICTURE
# The cells of the insertion over 1.0's cells round the register file, drawn by flow/picture.tcl.
$(ECO_LAYOUT_DIR)/corby_ra_eco.png: $(ECO_LAYOUT_DIR)/final.def flow/picture.tcl
	env $(ECO_FLOW_ENV) PICTURE_DEF=$< PICTURE=$@ PICTURE_KIND=inserted PICTURE_AREA="35 0 95 30" \
	    PICTURE_RESOLUTION=0.05 PICTURE_HIGHLIGHT="u_reg_file.unrepairable* u_reg_file.eco*" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -exit flow/picture.tcl > $(ECO_LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/corby_ra_eco.png
	cp $< runs/
