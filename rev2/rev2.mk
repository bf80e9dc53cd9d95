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
# The testbench gains one run for the end-lost flag.
REV2_RUNS := +test=end_lost

$(eval $(call content_stamp,$(REV2_DIR)/src.stamp,$(SPARES_DIR)/src.stamp $(REV2_PATCHES) $(REV2_CASES),$(REV2_NAME) $(REV2_RUNS)))
$(REV2_DESIGN): $(REV2_DIR)/src.stamp $(SPARES_DESIGN)
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cd $(SPARES_SRC) && find . -type f ! -name design.json -exec cp --parents {} $(CURDIR)/$(REV2_SRC)/ \;
	for file in $(REV2_PATCHES); do patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch -s < $$file || exit 1; done
	$(if $(REV2_CASES),cp $(REV2_CASES) $(REV2_SRC)/tests/cases/)
	$(call design_file,$(REV2_SRC),$(SPARES_DESIGN_OPTIONS) --runs $(REV2_RUNS))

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

rev2-signoff-run: rev2-gds $(REV2_DESIGN)
	$(REV2_SIGNOFF) $(SIGNOFF_FLAGS)

# PICTURES
# The routed layout with the spares in use highlighted and the nets that the stage rerouted in a
# second colour, whole and around the register file and capture's metadata, where groups g40 and
# g09 stand (um).
REV2_PICTURE := $(REV2_LAYOUT_DIR)/corby_ra_rev2.png
REV2_DETAIL := $(REV2_LAYOUT_DIR)/corby_ra_rev2_detail.png
REV2_DETAIL_AREA := 30 0 110 60
REV2_PICTURE_ENV = FLOW_DIR=$(REV2_FLOW_DIR) NETLIST=$(REV2_LAYOUT_DIR)/final.v FLOW_OVERRIDES=$(SPARES_SETTINGS) \
    PICTURE_DEF=$(REV2_LAYOUT_DIR)/final.def PICTURE=$@ PICTURE_KIND=routed \
    PICTURE_HIGHLIGHT="$$(grep -v '^\#' $(REV2_LAYOUT_DIR)/spares_used.txt | tr '\n' ' ')" \
    PICTURE_HIGHLIGHT_NETS="$$(awk '/^ECO net / { print $$3 }' $(REV2_FLOW_DIR)/15_metal_eco.log | grep -v '^spare_g' | tr '\n' ' ')" \
    QT_QPA_PLATFORM=offscreen

$(REV2_PICTURE): $(REV2_LAYOUT_DIR)/final.def $(REV2_LAYOUT_DIR)/spares_used.txt flow/picture.tcl
	env $(REV2_PICTURE_ENV) $(OPENROAD) -gui -exit flow/picture.tcl > $(REV2_LAYOUT_DIR)/picture.log 2>&1 \
	    || { tail -20 $(REV2_LAYOUT_DIR)/picture.log; exit 1; }

$(REV2_DETAIL): $(REV2_LAYOUT_DIR)/final.def $(REV2_LAYOUT_DIR)/spares_used.txt flow/picture.tcl
	env $(REV2_PICTURE_ENV) PICTURE_AREA="$(REV2_DETAIL_AREA)" PICTURE_RESOLUTION=0.08 $(OPENROAD) -gui -exit \
	    flow/picture.tcl > $(REV2_LAYOUT_DIR)/detail.log 2>&1 || { tail -20 $(REV2_LAYOUT_DIR)/detail.log; exit 1; }

.PHONY: rev2-picture
rev2-picture: $(REV2_PICTURE) $(REV2_DETAIL)
	cp $(REV2_PICTURE) runs/corby_ra_rev2_routed.png
	cp $(REV2_DETAIL) runs/corby_ra_rev2_detail.png

# SLACK OF THE CHANGED NETS
# Setup at SS and hold at FF through each net that the stage made, and at the flops and the port
# behind them, on the parasitics of a sign-off run of 1.4 (its whole run by default).
REV2_TIMING_RUN ?= $(BUILD)/signoff/corby_ra-rev2
REV2_NETS := u_capture.end_lost u_capture.close_meta_dropped u_reg_file.end_lost_seen u_reg_file.status_read_5 \
    u_reg_file.rdata_13_delayed
REV2_ENDPOINTS := u_bank_ctrl.meta[*][18]$$_DFFE_PP_/D u_reg_file.rdata[5]$$_DFFE_PP_/D u_reg_file.rdata[13]$$_DFFE_PP_/D sol_data[2]
REV2_SLACK_SCENES := func:slow bist:slow capture:slow func:fast bist:fast capture:fast shift:fast

.PHONY: rev2-slack
rev2-slack: $(REV2_LAYOUT_DIR)/final.def
	@test -d $(REV2_TIMING_RUN)/parasitics || { echo "no parasitics in $(REV2_TIMING_RUN)"; exit 1; }
	@for scene in $(REV2_SLACK_SCENES); do \
	  env FLOW_DIR=$(REV2_FLOW_DIR) LAYOUT_DIR=$(REV2_LAYOUT_DIR) NETLIST=$(REV2_LAYOUT_DIR)/final.v ANALYZERS=$(ANALYZERS) \
	      FLOW_OVERRIDES=$(SPARES_SETTINGS) LAYOUT_DB=$(REV2_LAYOUT_DIR)/final.odb SIGNOFF_DIR=$(REV2_TIMING_RUN) \
	      MODE=$${scene%:*} CORNER=$${scene#*:} THROUGH='$(REV2_NETS)' ENDPOINTS='$(REV2_ENDPOINTS)' \
	      $(PNR_RUN) checks/endpoint_slack.tcl > $(REV2_FLOW_DIR)/slack_$${scene%:*}_$${scene#*:}.log 2>&1 \
	      || { tail -5 $(REV2_FLOW_DIR)/slack_$${scene%:*}_$${scene#*:}.log; exit 1; }; \
	  grep '^SLACK' $(REV2_FLOW_DIR)/slack_$${scene%:*}_$${scene#*:}.log; \
	done | tee $(REV2_FLOW_DIR)/slack.txt

# PAIRED EQUIVALENCE INPUT
# The pairs file that the stage writes renames the used spare flop in the proof's copy of the
# netlist. The test must see the renaming fail on a pairs file whose register synthesis does not
# have and on one whose spare the netlist does not have.
.PHONY: rev2-pairs-test
rev2-pairs-test: $(REV2_LAYOUT_DIR)/final.def
	@mkdir -p $(REV2_DIR)/pairs_test
	python3 checks/pair_spares.py $(REV2_LAYOUT_DIR)/spare_registers.txt $(REV2_DIR)/synth/words.v \
	    < $(REV2_LAYOUT_DIR)/final.v > $(REV2_DIR)/pairs_test/good.v
	sed 's/ u_reg_file\.end_lost_seen$$/ u_reg_file.end_lost_kept/' $(REV2_LAYOUT_DIR)/spare_registers.txt \
	    > $(REV2_DIR)/pairs_test/bad_register.txt
	! python3 checks/pair_spares.py $(REV2_DIR)/pairs_test/bad_register.txt $(REV2_DIR)/synth/words.v \
	    < $(REV2_LAYOUT_DIR)/final.v > /dev/null
	sed 's/^spare_g\([0-9]*\)_SDFHx1_0 /spare_g\1_SDFHx1_9 /' $(REV2_LAYOUT_DIR)/spare_registers.txt \
	    > $(REV2_DIR)/pairs_test/bad_spare.txt
	! python3 checks/pair_spares.py $(REV2_DIR)/pairs_test/bad_spare.txt $(REV2_DIR)/synth/words.v \
	    < $(REV2_LAYOUT_DIR)/final.v > /dev/null
	@echo "3 passed, 0 failed"
# CASE FILES
# The locked generator and seeds run on 1.3's model with this folder's model patch, in a folder of
# their own, and rev2/gen_end_lost.tcl adds the directed cases of the end-lost flag. Only the files
# whose solutions change are committed in rev2/cases, where rev2-src copies them over the locked ones.
REV2_CASE_DIR := $(REV2_DIR)/cases
REV2_CASE_MODEL := $(REV2_CASE_DIR)/model/corby_model.tcl
REV2_CASE_OUT := $(REV2_CASE_DIR)/tests/cases
REV2_LOCKED_CASES := $(filter $(addprefix $(REV2_PATCH_DIR)/cases/,$(notdir $(wildcard tests/cases/*.txt))),$(REV2_CASES))
REV2_CASE_TEST_DIR := $(REV2_DIR)/case_diff_test

.PHONY: rev2-model rev2-cases rev2-cases-check rev2-case-diff rev2-case-diff-test
rev2-cases: $(SPARES_DESIGN)
	rm -rf $(REV2_CASE_DIR) && mkdir -p $(REV2_CASE_DIR)/model $(REV2_CASE_OUT)
	cp $(SPARES_SRC)/model/corby_model.tcl model/gen_cases.tcl $(REV2_CASE_DIR)/model/
	patch -d $(REV2_CASE_DIR) -p1 --no-backup-if-mismatch -s < $(REV2_PATCH_DIR)/model.patch
	tclsh $(REV2_CASE_DIR)/model/gen_cases.tcl
	sed -i '1s|.*|# Generated by model/gen_cases.tcl on the model with rev2/model.patch; do not edit, rerun make rev2-cases.|' \
	    $(REV2_CASE_OUT)/*.txt
	tclsh $(REV2_PATCH_DIR)/gen_end_lost.tcl $(REV2_CASE_MODEL) $(REV2_CASE_OUT)/end_lost.txt

# Every committed file must equal its fresh copy, and every fresh file that is not committed must equal
# the locked one below its first line.
rev2-cases-check: rev2-cases
	@failed=0; \
	for file in $(REV2_CASES); do \
	  cmp $$file $(REV2_CASE_OUT)/$$(basename $$file) || failed=$$((failed + 1)); \
	done; \
	for file in $(REV2_CASE_OUT)/*.txt; do \
	  name=$$(basename $$file); \
	  [ -f $(REV2_PATCH_DIR)/cases/$$name ] && continue; \
	  tail -n +2 $$file > $$file.body; \
	  tail -n +2 tests/cases/$$name | cmp - $$file.body || { echo "$$name: not committed and differs from the locked file"; \
	    failed=$$((failed + 1)); }; \
	done; \
	echo "case files: $$failed differ"; \
	[ $$failed -eq 0 ]

# Solution changes against the locked files, and the comparison's failure on two spoiled copies.
rev2-case-diff:
	python3 $(REV2_PATCH_DIR)/case_diff.py tests/cases $(REV2_LOCKED_CASES)

rev2-case-diff-test:
	rm -rf $(REV2_CASE_TEST_DIR) && mkdir -p $(REV2_CASE_TEST_DIR)/status $(REV2_CASE_TEST_DIR)/ended
	sed '0,/^sol /s/^\(sol .*\)8$$/\19/' $(REV2_PATCH_DIR)/cases/directed.txt > $(REV2_CASE_TEST_DIR)/status/directed.txt
	sed '0,/^sol /s/^\(sol .*\)8$$/\1c/' $(REV2_PATCH_DIR)/cases/directed.txt > $(REV2_CASE_TEST_DIR)/ended/directed.txt
	! python3 $(REV2_PATCH_DIR)/case_diff.py tests/cases $(REV2_CASE_TEST_DIR)/status/directed.txt \
	    > $(REV2_CASE_TEST_DIR)/status.log
	grep "outside bit 2" $(REV2_CASE_TEST_DIR)/status.log
	! python3 $(REV2_PATCH_DIR)/case_diff.py tests/cases $(REV2_CASE_TEST_DIR)/ended/directed.txt \
	    > $(REV2_CASE_TEST_DIR)/ended.log
	grep "closed by its own end" $(REV2_CASE_TEST_DIR)/ended.log
	@echo "2 passed, 0 failed"

# The patched model's self-test and its check of 1.4's case files.
rev2-model: $(REV2_DESIGN)
	tclsh $(REV2_SRC)/model/corby_model.tcl --selftest
	@for file in $(REV2_SRC)/tests/cases/*.txt; do tclsh $(REV2_SRC)/model/check_cases.tcl $$file || exit 1; done
