# LAYOUT STAGES
# Every stage restarts from the database of the stage before and saves its own, with a DEF beside
# it for pictures and the early sign-off run. PNR_RUN, PNR_VERSION, NETLIST, FLOW_DIR, ANALYZERS
# and THREADS come from tools/tools.mk.
OPENROAD ?= openroad
LAYOUT_DIR ?= build/layout
STAMP_DIR := $(FLOW_DIR)/stamps
PIN_CPUS ?= 7-14
# A speed grade sets CORE_PERIOD (ps, read by constraints/clocks.sdc) and FLOW_OVERRIDES (a file of
# settings that flow/settings.tcl sources last); unset, the stages are release 1.0's.
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl $(FLOW_OVERRIDES)
FLOW_GRADE := $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD)) $(if $(FLOW_OVERRIDES),FLOW_OVERRIDES=$(FLOW_OVERRIDES))
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) ANALYZERS=$(ANALYZERS) FLOW_THREADS=$(THREADS) $(FLOW_GRADE)
FLOW_SETTINGS := ANALYZERS=$(ANALYZERS) NETLIST=$(NETLIST) $(PNR_VERSION)$(if $(strip $(FLOW_GRADE)), $(strip $(FLOW_GRADE)))

# CONTENT STAMPS
# A stamp holds one hash over a line of settings and the contents of its input files. Its rule
# runs on every call but rewrites the stamp only when the hash changes, and make looks at the
# stamp's date again after the rule, so a stage is redone when its inputs' contents change and
# never for a new date alone.
.PHONY: FORCE
FORCE:

define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@hash=$$$$( { echo '$(3)'; sha256sum $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ ! -f $$@ ] || [ "$$$$(cat $$@)" != "$$$$hash" ]; then echo "$$$$hash" > $$@; echo "inputs changed: $$@"; fi
endef

$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))

# flow_stage NAME, SCRIPT, INPUT, FLAGS: the stage's database follows the stamp of its script, the
# shared settings and constraints, the input netlist or database and its own flags. Each run keeps
# to the same cores.
define flow_stage
$(eval $(call content_stamp,$(STAMP_DIR)/$(1).stamp,flow/$(2).tcl $(FLOW_COMMON) $(3),$(FLOW_SETTINGS) $(4)))
$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).stamp
	@mkdir -p $(FLOW_DIR)
	env $(FLOW_ENV) $(4) /usr/bin/time -f "%e s %M kB" -o $(FLOW_DIR)/$(1).time \
	    taskset -c $(PIN_CPUS) $(PNR_RUN) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call flow_stage,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_pins,pins,$(FLOW_DIR)/2_macros.odb))
$(eval $(call flow_stage,4_taps,taps,$(FLOW_DIR)/3_pins.odb))
$(eval $(call flow_stage,5_power,power,$(FLOW_DIR)/4_taps.odb))
$(eval $(call flow_stage,6_scan_swap,scan_swap,$(FLOW_DIR)/5_power.odb))
# SPARES=1 places the spare cell groups (flow/spares.tcl) between the scan swap and global
# placement; unset, global placement reads the scan swap's database, as at release 1.0.
PLACE_INPUT := $(if $(SPARES),6_spares,6_scan_swap)
$(eval $(call flow_stage,6_spares,spares,$(FLOW_DIR)/6_scan_swap.odb))
$(eval $(call flow_stage,7_global_place,global_place,$(FLOW_DIR)/$(PLACE_INPUT).odb,$(if $(SPARES),INPUT=6_spares)))
$(eval $(call flow_stage,8_scan_stitch,scan_stitch,$(FLOW_DIR)/7_global_place.odb))
$(eval $(call flow_stage,9_detail_place,detail_place,$(FLOW_DIR)/8_scan_stitch.odb))

$(eval $(call flow_stage,10_place_repair,place_repair,$(FLOW_DIR)/9_detail_place.odb))
$(eval $(call flow_stage,11_cts,cts,$(FLOW_DIR)/10_place_repair.odb))
$(eval $(call flow_stage,11_capture,test_repair,$(FLOW_DIR)/11_cts.odb,MODE=capture INPUT=11_cts))
$(eval $(call flow_stage,11_shift,test_repair,$(FLOW_DIR)/11_capture.odb,MODE=shift INPUT=11_capture))
$(eval $(call flow_stage,12_global_route,global_route,$(FLOW_DIR)/11_shift.odb))
$(eval $(call flow_stage,13_route,route,$(FLOW_DIR)/12_global_route.odb $(PNR_ROUTE_HOOK),ROUTE_HOOK=$(PNR_ROUTE_HOOK)))

# POST-ROUTE ECO
# eco_extract STAGE: parasitics of a routed database, from a session that saves nothing. Each ECO
# session repairs one mode's misses on the parasitics of the database before it.
define eco_extract
$(eval $(call content_stamp,$(STAMP_DIR)/$(1)_spef.stamp,flow/eco.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(1).odb,$(FLOW_SETTINGS) STEP=extract))
$(FLOW_DIR)/$(1).spef: $(STAMP_DIR)/$(1)_spef.stamp
	env $(FLOW_ENV) STEP=extract MODE=func INPUT=$(1) OUTPUT=$(1) taskset -c $(PIN_CPUS) $(PNR_RUN) flow/eco.tcl \
	    > $(FLOW_DIR)/$(1)_spef.log 2>&1 || { tail -20 $(FLOW_DIR)/$(1)_spef.log; exit 1; }
endef

$(eval $(call eco_extract,13_route))

# ECO_SCENES=1 repairs every mode together in one session (flow/eco_scenes.tcl), as a speed grade
# does; unset, one session a mode repairs shift, then capture, then func and bist, as at release 1.0.
ifeq ($(ECO_SCENES),)
$(eval $(call flow_stage,14_eco_shift,eco,$(FLOW_DIR)/13_route.odb $(FLOW_DIR)/13_route.spef $(PNR_ROUTE_HOOK),STEP=repair MODE=shift ROUTE_HOOK=$(PNR_ROUTE_HOOK) INPUT=13_route OUTPUT=14_eco_shift))
$(eval $(call eco_extract,14_eco_shift))
$(eval $(call flow_stage,14_eco_capture,eco,$(FLOW_DIR)/14_eco_shift.odb $(FLOW_DIR)/14_eco_shift.spef $(PNR_ROUTE_HOOK),STEP=repair MODE=capture ROUTE_HOOK=$(PNR_ROUTE_HOOK) INPUT=14_eco_shift OUTPUT=14_eco_capture))
$(eval $(call eco_extract,14_eco_capture))
$(eval $(call flow_stage,14_eco,eco,$(FLOW_DIR)/14_eco_capture.odb $(FLOW_DIR)/14_eco_capture.spef $(PNR_ROUTE_HOOK),STEP=repair MODE=main ROUTE_HOOK=$(PNR_ROUTE_HOOK) INPUT=14_eco_capture OUTPUT=14_eco FINAL=1))
$(LAYOUT_DIR)/final.def: $(FLOW_DIR)/14_eco.odb
	@test -f $@
	@grep -h "^ECO" $(FLOW_DIR)/14_eco_shift.log $(FLOW_DIR)/14_eco_capture.log $(FLOW_DIR)/14_eco.log
else
$(eval $(call flow_stage,14_eco,eco_scenes,$(FLOW_DIR)/13_route.odb $(FLOW_DIR)/13_route.spef $(PNR_ECO_HOOK_FILES),INPUT=13_route OUTPUT=14_eco FINAL=1 ECO_HOOK=$(PNR_ECO_HOOK)))
$(LAYOUT_DIR)/final.def: $(FLOW_DIR)/14_eco.odb
	@test -f $@
	@grep -h "^ECO" $(FLOW_DIR)/14_eco.log
endif

# STAGE TIMING
# stage_timing REPORT, MODE, STAGE, WIRES, FLAGS: one session a mode, since each mode's constraints
# replace the other's. Placement is timed at SS with ideal clocks, later stages at SS and FF.
define stage_timing
$(eval $(call content_stamp,$(STAMP_DIR)/$(1).stamp,flow/place_timing.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(3).odb,$(FLOW_SETTINGS) $(2) $(4) $(5)))
$(FLOW_DIR)/$(1).rpt: $(STAMP_DIR)/$(1).stamp
	env $(FLOW_ENV) MODE=$(2) STAGE=$(3) WIRES=$(4) REPORT=$(1) $(5) $(PNR_RUN) flow/place_timing.tcl \
	    > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@sed -n 2,3p $$@
endef

$(foreach mode,func bist,$(eval $(call stage_timing,place_timing_$(mode)_before,$(mode),9_detail_place,placement)))
$(foreach mode,func bist,$(eval $(call stage_timing,place_timing_$(mode),$(mode),10_place_repair,placement)))
$(foreach mode,func bist,$(eval $(call stage_timing,cts_timing_$(mode),$(mode),11_shift,placement,CLOCK_TREE=1)))
$(foreach mode,func bist,$(eval $(call stage_timing,grt_timing_$(mode),$(mode),12_global_route,global_routing,CLOCK_TREE=1)))
$(foreach mode,func bist shift capture,$(eval $(call stage_timing,route_timing_$(mode),$(mode),14_eco,extracted,CLOCK_TREE=1)))

# PATH GROUPS
# path_groups REPORT, MODE, STAGE, WIRES, FLAGS: the endpoints that miss, grouped by where their
# worst paths start and end, with each group's worst path in full (flow/path_groups.tcl). make
# path-groups reads the placement before repair, as a new grade's trial does.
define path_groups
$(eval $(call content_stamp,$(STAMP_DIR)/$(1).stamp,flow/path_groups.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(3).odb,$(FLOW_SETTINGS) $(2) $(4) $(5)))
$(FLOW_DIR)/$(1).rpt: $(STAMP_DIR)/$(1).stamp
	env $(FLOW_ENV) MODE=$(2) STAGE=$(3) WIRES=$(4) REPORT=$(1) $(5) $(PNR_RUN) flow/path_groups.tcl \
	    > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@sed '/^Startpoint/,$$$$d' $$@
endef

$(foreach mode,func bist,$(eval $(call path_groups,path_groups_$(mode),$(mode),9_detail_place,placement)))

.PHONY: path-groups
path-groups: $(foreach mode,func bist,$(FLOW_DIR)/path_groups_$(mode).rpt)

# CLOCK REPORT
# clock_report STAGE, CORNER, FLAGS: skew and insertion delay at the flops and SRAM clock pins.
define clock_report
$(eval $(call content_stamp,$(STAMP_DIR)/clocks_$(1)_$(2).stamp,checks/clock_report.tcl $(FLOW_COMMON) $(FLOW_DIR)/$(1).odb,$(FLOW_SETTINGS) $(3)))
$(FLOW_DIR)/clocks_$(1)_$(2).rpt: $(STAMP_DIR)/clocks_$(1)_$(2).stamp
	env $(FLOW_ENV) STAGE=$(1) CORNER=$(2) REPORT=$$@ $(3) $(PNR_RUN) checks/clock_report.tcl \
	    > $(FLOW_DIR)/clocks_$(1)_$(2).log 2>&1 || { cat $$@; rm -f $$@; exit 1; }
	@grep "^registers\|^CLOCKS" $$@
endef

$(foreach corner,slow fast,$(eval $(call clock_report,11_shift,$(corner))))
$(foreach corner,slow fast,$(eval $(call clock_report,14_eco,$(corner),EXTRACTED=1)))

.PHONY: floorplan place place-timing cts global-route route early floorplan-check floorplan-check-test layout-picture
floorplan: $(FLOW_DIR)/5_power.odb
place: $(FLOW_DIR)/10_place_repair.odb place-timing
cts: $(FLOW_DIR)/11_shift.odb $(FLOW_DIR)/cts_timing_func.rpt $(FLOW_DIR)/cts_timing_bist.rpt \
    $(FLOW_DIR)/clocks_11_shift_slow.rpt $(FLOW_DIR)/clocks_11_shift_fast.rpt
global-route: $(FLOW_DIR)/12_global_route.odb $(FLOW_DIR)/grt_timing_func.rpt $(FLOW_DIR)/grt_timing_bist.rpt
route: $(LAYOUT_DIR)/final.def $(foreach mode,func bist shift capture,$(FLOW_DIR)/route_timing_$(mode).rpt) \
    $(FLOW_DIR)/clocks_14_eco_slow.rpt $(FLOW_DIR)/clocks_14_eco_fast.rpt
place-timing: $(foreach mode,func bist,$(FLOW_DIR)/place_timing_$(mode)_before.rpt $(FLOW_DIR)/place_timing_$(mode).rpt)

# CHECKS
early: $(FLOW_DIR)/9_detail_place.odb
	signoff run signoff/corby_ra.toml --early $(FLOW_DIR)/9_detail_place.def --out $(FLOW_DIR)/early

floorplan-check: $(FLOW_DIR)/9_detail_place.odb
	python3 checks/floorplan_check.py $(FLOW_DIR)/9_detail_place.def flow/settings.tcl

floorplan-check-test: $(FLOW_DIR)/9_detail_place.odb
	python3 checks/test_floorplan_check.py $(FLOW_DIR)/9_detail_place.def flow/settings.tcl $(FLOW_DIR)/check_cases

# GDS
# The kit's cell layouts are merged under the routed DEF by KLayout, cells kept as instances.
$(eval $(call content_stamp,$(STAMP_DIR)/gds.stamp,flow/gds_merge.py $(LAYOUT_DIR)/final.def,$(FLOW_HOME)))
$(LAYOUT_DIR)/final.gds: $(STAMP_DIR)/gds.stamp
	klayout -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ -r flow/gds_merge.py \
	    > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/gds.log

# PICTURES
# picture NAME, DEF, KIND: a PNG of a placed or routed DEF, drawn by OpenROAD without a display.
define picture
$(1): $(2) flow/picture.tcl
	@mkdir -p $$(@D)
	env $(FLOW_ENV) PICTURE_DEF=$(2) PICTURE=$(1) PICTURE_KIND=$(3) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	    > $$(basename $(1)).log 2>&1 || { tail -20 $$(basename $(1)).log; exit 1; }
endef

$(eval $(call picture,$(FLOW_DIR)/corby_ra_placed.png,$(FLOW_DIR)/10_place_repair.def,placed))
$(eval $(call picture,$(LAYOUT_DIR)/corby_ra_placed.png,$(FLOW_DIR)/12_global_route.def,placed))
$(eval $(call picture,$(LAYOUT_DIR)/corby_ra_routed.png,$(LAYOUT_DIR)/final.def,routed))

.PHONY: layout-picture pictures
layout-picture: $(FLOW_DIR)/corby_ra_placed.png
pictures: $(LAYOUT_DIR)/corby_ra_placed.png $(LAYOUT_DIR)/corby_ra_routed.png
