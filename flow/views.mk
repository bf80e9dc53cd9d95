# HAND-OFF VIEWS
# view NAME, FLAGS, OUTPUT: one session of flow/views.tcl on the routed database.
VIEW_DIR ?= build/views
define view
$(eval $(call content_stamp,$(STAMP_DIR)/view_$(1).stamp,flow/views.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/final.def,$(FLOW_SETTINGS) $(2)))
$(3): $(STAMP_DIR)/view_$(1).stamp
	@mkdir -p $(VIEW_DIR)
	env $(FLOW_ENV) VIEW_DIR=$(VIEW_DIR) CORNER=slow $(2) taskset -c $(PIN_CPUS) $(PNR_RUN) flow/views.tcl \
	    > $(VIEW_DIR)/$(1).log 2>&1 || { tail -20 $(VIEW_DIR)/$(1).log; exit 1; }
endef

$(foreach corner,slow fast,$(eval $(call view,model_$(corner),VIEW=model CORNER=$(corner),$(VIEW_DIR)/corby_ra_$(corner).lib)))
$(foreach mode,func bist shift capture,$(eval $(call view,sdc_$(mode),VIEW=constraints MODE=$(mode),$(VIEW_DIR)/corby_ra_$(mode).sdc)))
$(eval $(call view,abstract,VIEW=abstract,$(VIEW_DIR)/corby_ra.lef))

$(VIEW_DIR)/corby_ra.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

.PHONY: views gds
gds: $(LAYOUT_DIR)/final.gds
views: $(VIEW_DIR)/corby_ra.gds $(VIEW_DIR)/corby_ra.lef $(VIEW_DIR)/corby_ra_slow.lib $(VIEW_DIR)/corby_ra_fast.lib \
    $(foreach mode,func bist shift capture,$(VIEW_DIR)/corby_ra_$(mode).sdc)
