# RELEASE 1.1 OWN CHECKS
# Each check reads the ECO's files alone, so that no stage of 1.0 is redone in another folder.
# The runs of checks/*.mk and tools/equiv.mk are reused with the ECO's folders set per target.
# A speed grade runs the same checks on its own folders, with its core period (ps) and its file of
# flow settings. Left empty, both are release 1.0's.
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_CHECK_DESIGN ?= $(ECO_DESIGN)
ECO_CHECK_SYNTH ?= $(ECO_SYNTH_DIR)
ECO_CHECK_LAYOUT ?= $(ECO_LAYOUT_DIR)
ECO_CHECK_PERIOD ?=
ECO_CHECK_OVERRIDES ?=
ECO_NEW_FLOPS ?= u_reg_file.unrepairable*
ECO_CHECK_PAIRS ?=

ECO_CHECK_SIM_PERIOD = $(if $(ECO_CHECK_PERIOD),+period_ns=$(shell awk 'BEGIN { printf "%.3f", $(ECO_CHECK_PERIOD) / 1000 }'))

# The design file may not exist yet when make reads this, so its file list is read at run time.
ECO_RTL = $(shell python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_CHECK_DESIGN))
ECO_MACROS = $(dir $(ECO_CHECK_DESIGN))tb/macros/corby_fault_pkg.sv $(wildcard $(dir $(ECO_CHECK_DESIGN))tb/macros/fake*.v)
ECO_NETLIST_CELLS = $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v

ECO_EQUIV_DIR = $(ECO_CHECKS_DIR)/equiv
ECO_SCAN_DIR = $(ECO_CHECKS_DIR)/scan_shift
ECO_XPROP_DIR = $(ECO_CHECKS_DIR)/xprop
ECO_FLOORPLAN_DIR = $(ECO_CHECKS_DIR)/floorplan
ECO_TARGETS_DIR = $(ECO_CHECKS_DIR)/targets
ECO_CLOCKS_DIR = $(ECO_CHECKS_DIR)/clocks
ECO_BIST_DIR = $(ECO_CHECKS_DIR)/bist

ECO_CHECK_STEPS := eco-equiv eco-scan-shift eco-xprop eco-floorplan-check eco-targets-check eco-clocks eco-bist-record

.PHONY: eco-checks eco-equiv eco-equiv-synth eco-equiv-layout eco-scan-shift eco-xprop eco-xprop-rtl eco-xprop-synth \
    eco-xprop-layout eco-floorplan-check eco-floorplan-check-test eco-targets-check eco-clocks eco-bist-record \
    eco-bist-record-rtl eco-bist-record-netlist

eco-checks:
	$(call run_steps,$(ECO_CHECK_STEPS))

# EQUIVALENCE
# The patched synthesis and the routed ECO netlist, each with the free and the paired proof
# against the patched RTL.
$(eval $(call equiv_reference,$(ECO_EQUIV_DIR)/ref,$(ECO_CHECK_DESIGN)))

eco-equiv-synth eco-equiv-layout: private EQUIV_REF_DIR = $(ECO_EQUIV_DIR)/ref
eco-equiv-synth eco-equiv-layout: private EQUIV_STAGES = $(ECO_CHECK_SYNTH)/stages
eco-equiv-synth eco-equiv-layout: private EQUIV_WORDS = $(ECO_CHECK_SYNTH)/words.v
eco-equiv-layout: private EQUIV_PAIRS = $(ECO_CHECK_PAIRS)

eco-equiv:
	@passed=0; failed=0; \
	for job in synth layout; do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-equiv-$$job; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "eco-equiv-$$job FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

eco-equiv-synth: $(ECO_CHECK_SYNTH)/corby_ra.v $(ECO_CHECK_SYNTH)/words.v $(ECO_EQUIV_DIR)/ref/ref.v
	$(call equiv_run,$(ECO_EQUIV_DIR)/job_synth,$(ECO_CHECK_SYNTH)/corby_ra.v,free)
	$(call equiv_run,$(ECO_EQUIV_DIR)/job_synth_paired,$(ECO_CHECK_SYNTH)/corby_ra.v,paired)
	@[ "$$(cat $(ECO_EQUIV_DIR)/job_synth/exit)$$(cat $(ECO_EQUIV_DIR)/job_synth_paired/exit)" = 00 ]

eco-equiv-layout: $(ECO_CHECK_LAYOUT)/final.def $(ECO_CHECK_LAYOUT)/final.v $(ECO_CHECK_SYNTH)/corby_ra.v $(ECO_CHECK_SYNTH)/words.v \
    $(ECO_EQUIV_DIR)/ref/ref.v
	$(call equiv_run,$(ECO_EQUIV_DIR)/job_layout,$(ECO_CHECK_LAYOUT)/final.v,free)
	$(call equiv_run,$(ECO_EQUIV_DIR)/job_layout_paired,$(ECO_CHECK_LAYOUT)/final.v,paired)
	@[ "$$(cat $(ECO_EQUIV_DIR)/job_layout/exit)$$(cat $(ECO_EQUIV_DIR)/job_layout_paired/exit)" = 00 ]

# SCAN SHIFT
# The chains are traced from the routed netlist, which holds the new flops and the hold buffers.
eco-scan-shift: private SCAN_MACROS = $(ECO_MACROS)
eco-scan-shift: $(ECO_CHECK_LAYOUT)/final.def $(ECO_CHECK_LAYOUT)/final.v $(ECO_NETLIST_CELLS)
	@rm -rf $(ECO_SCAN_DIR) && mkdir -p $(ECO_SCAN_DIR)
	@python3 checks/scan_shift.py $(ECO_CHECK_LAYOUT)/final.v $(ECO_SCAN_DIR)/chains.svh > $(ECO_SCAN_DIR)/chains.txt; \
	  trace=$$?; cat $(ECO_SCAN_DIR)/chains.txt; [ $$trace -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }
	$(call scan_shift_run,$(ECO_SCAN_DIR),$(ECO_CHECK_LAYOUT)/final.v,$(ECO_SCAN_DIR)/chains.svh)
	@passed=$$(grep -c '^SHIFT .*, ok$$' $(ECO_SCAN_DIR)/shift.log); \
	  failed=$$((12 - passed)); \
	  [ "$$(cat $(ECO_SCAN_DIR)/shift.exit)" = 0 ] || [ $$failed -gt 0 ] || failed=1; \
	  echo "$$((passed + 1)) passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# X AFTER RESET
# The patched RTL, its synthesized netlist and the routed ECO netlist.
eco-xprop-rtl eco-xprop-synth eco-xprop-layout: private XPROP_MACROS = $(ECO_MACROS)

eco-xprop:
	@passed=0; failed=0; \
	for run in rtl synth layout; do \
	  rm -f $(ECO_XPROP_DIR)/$$run/xprop.log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-xprop-$$run; \
	  log=$(ECO_XPROP_DIR)/$$run/xprop.log; \
	  counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null | tail -1); \
	  if [ -z "$$counts" ]; then \
	    echo "eco-xprop-$$run did not run to its summary"; failed=$$((failed + 1)); continue; fi; \
	  run_failed=$$(echo "$$counts" | sed 's/.*passed, \([0-9]*\) failed/\1/'); \
	  if [ "$$(cat $(ECO_XPROP_DIR)/$$run/xprop.exit)" != 0 ] && [ $$run_failed -eq 0 ]; then \
	    echo "eco-xprop-$$run ended with an error"; run_failed=1; fi; \
	  passed=$$((passed + $${counts%% passed*})); \
	  failed=$$((failed + run_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

eco-xprop-rtl: $(ECO_CHECK_DESIGN)
	$(call xprop_run,$(ECO_XPROP_DIR)/rtl,$(XPROP_RTL_CELLS) $(ECO_RTL),$(ECO_CHECK_SIM_PERIOD))

eco-xprop-synth: $(ECO_CHECK_SYNTH)/corby_ra.v $(ECO_NETLIST_CELLS)
	$(call xprop_run,$(ECO_XPROP_DIR)/synth,$(XPROP_CELLS) $(ECO_NETLIST_CELLS) $(ECO_CHECK_SYNTH)/corby_ra.v,$(ECO_CHECK_SIM_PERIOD))

eco-xprop-layout: $(ECO_CHECK_LAYOUT)/final.def $(ECO_CHECK_LAYOUT)/final.v $(ECO_NETLIST_CELLS)
	$(call xprop_run,$(ECO_XPROP_DIR)/layout,$(XPROP_CELLS) $(ECO_NETLIST_CELLS) $(ECO_CHECK_LAYOUT)/final.v,+stitched $(ECO_CHECK_SIM_PERIOD))

# FLOORPLAN
# The routed DEF holds the fill and the cells of the clock tree and the repairs, so its
# utilization is reported and not held to the start target. The check reads the set lines of one
# file, the last of a name winning, so a grade's overrides are appended to a copy of the settings.
ECO_CHECK_SETTINGS = $(if $(ECO_CHECK_OVERRIDES),$(ECO_FLOORPLAN_DIR)/settings.tcl,flow/settings.tcl)

eco-floorplan-check: $(ECO_CHECK_LAYOUT)/final.def $(ECO_CHECK_OVERRIDES)
	@mkdir -p $(ECO_FLOORPLAN_DIR)
	$(if $(ECO_CHECK_OVERRIDES),cat flow/settings.tcl $(ECO_CHECK_OVERRIDES) > $(ECO_CHECK_SETTINGS))
	python3 checks/floorplan_check.py --routed $(ECO_CHECK_LAYOUT)/final.def $(ECO_CHECK_SETTINGS) > $(ECO_FLOORPLAN_DIR)/floorplan.txt; \
	  status=$$?; cat $(ECO_FLOORPLAN_DIR)/floorplan.txt; exit $$status

eco-floorplan-check-test: $(ECO_CHECK_LAYOUT)/final.def
	python3 checks/test_floorplan_check.py $(ECO_CHECK_LAYOUT)/final.def flow/settings.tcl $(ECO_FLOORPLAN_DIR)/cases --routed

# PLACED CELLS AND SLVT
eco-targets-check: $(ECO_CHECK_LAYOUT)/final.def
	@mkdir -p $(ECO_TARGETS_DIR)
	python3 checks/targets_check.py $(ECO_CHECK_LAYOUT)/final.def > $(ECO_TARGETS_DIR)/targets.txt; \
	  status=$$?; cat $(ECO_TARGETS_DIR)/targets.txt; exit $$status

# CLOCKS
# Skew and insertion delay on the routed ECO database at both corners, with the new flops listed
# against the rest of their clock. The layout folder stands in for the flow folder, and the
# extracted parasitics go to the check's own folder and are removed after the session.
ECO_CLOCK_ENV = FLOW_DIR=$(ECO_CHECK_LAYOUT) NETLIST=$(ECO_CHECK_LAYOUT)/final.v ANALYZERS=$(ANALYZERS) \
    FLOW_THREADS=$(THREADS) STAGE=final EXTRACTED=1 $(if $(ECO_NEW_FLOPS),NEW_FLOPS='$(ECO_NEW_FLOPS)') \
    $(if $(ECO_CHECK_PERIOD),CORE_PERIOD=$(ECO_CHECK_PERIOD)) $(if $(ECO_CHECK_OVERRIDES),FLOW_OVERRIDES=$(ECO_CHECK_OVERRIDES))

eco-clocks: $(ECO_CHECK_LAYOUT)/final.def $(ECO_CHECK_LAYOUT)/final.odb
	@rm -rf $(ECO_CLOCKS_DIR) && mkdir -p $(ECO_CLOCKS_DIR)
	@passed=0; failed=0; \
	for corner in slow fast; do \
	  report=$(ECO_CLOCKS_DIR)/clocks_$$corner; \
	  echo "env $(ECO_CLOCK_ENV) CORNER=$$corner REPORT=$$report.rpt SPEF=$$report.spef $(PNR_RUN) checks/clock_report.tcl"; \
	  if env $(ECO_CLOCK_ENV) CORNER=$$corner REPORT=$$report.rpt SPEF=$$report.spef \
	      $(PNR_RUN) checks/clock_report.tcl > $$report.log 2>&1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	  rm -f $$report.spef; \
	  grep -E '^(stage|registers|new_flops|FAIL|CLOCKS)' $$report.rpt 2>/dev/null || tail -5 $$report.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BIST RECORD
# March C- on the patched RTL and on the routed ECO netlist.
eco-bist-record-rtl eco-bist-record-netlist: private BIST_MACROS = $(ECO_MACROS)

eco-bist-record:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-bist-record-rtl
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory eco-bist-record-netlist
	@echo "netlist $(ECO_CHECK_LAYOUT)/final.v"
	python3 checks/bist_table.py rtl=$(ECO_BIST_DIR)/rtl/bist.log netlist=$(ECO_BIST_DIR)/netlist/bist.log \
	    --out $(ECO_BIST_DIR)/bist_table.rst
	@for view in rtl netlist; do \
	  [ "$$(cat $(ECO_BIST_DIR)/$$view/bist.exit)" = 0 ] || { echo "$$view simulation exit $$(cat $(ECO_BIST_DIR)/$$view/bist.exit)"; exit 1; }; \
	done

eco-bist-record-rtl: $(ECO_CHECK_DESIGN)
	$(call bist_record_run,$(ECO_BIST_DIR)/rtl,$(BIST_RTL_CELLS) $(ECO_RTL),+view=rtl $(ECO_CHECK_SIM_PERIOD))

eco-bist-record-netlist: $(ECO_CHECK_LAYOUT)/final.def $(ECO_CHECK_LAYOUT)/final.v $(ECO_NETLIST_CELLS)
	$(call bist_record_run,$(ECO_BIST_DIR)/netlist,$(BIST_NETLIST_CELLS) $(ECO_CHECK_LAYOUT)/final.v,+view=netlist $(ECO_CHECK_SIM_PERIOD))

# MUTANT PROOFS
# The proofs of checks/mutant_proofs.mk on the patched RTL, in the checks folder.
.PHONY: eco-mutant-proofs eco-mutant-proofs-test

eco-mutant-proofs eco-mutant-proofs-test: eco-%: $(ECO_CHECK_DESIGN)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $* \
	    MUTANT_PROOF_RTL=$(dir $(ECO_CHECK_DESIGN))rtl MUTANT_PROOF_DIR=$(ECO_CHECKS_DIR)/mutant_proofs
