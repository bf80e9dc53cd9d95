# X AFTER RESET
# The RTL, and the synthesized netlist with the kit's cell models, start from X with both resets
# held and both clocks running. SIM_RUN comes from tools/.
XPROP_DIR ?= build/xcheck
XPROP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_MACROS = tb/macros/corby_fault_pkg.sv $(wildcard tb/macros/fake*.v)
XPROP_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XPROP_CELLS = $(wildcard $(XPROP_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
# The RTL instantiates the clock gate (SEQ) and the reset bypass (AO) cells of the kit, and in
# release 1.3 the revision's tie cells (SIMPLE).
XPROP_RTL_CELLS = $(XPROP_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(XPROP_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
    $(XPROP_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# $(1) folder, $(2) design files, $(3) plusargs. Leaves the exit code in $(1)/xprop.exit.
define xprop_run
	@mkdir -p $(1)
	printf '%s\n' $(XPROP_MACROS) $(2) checks/xprop.sv > $(1)/files.f
	/usr/bin/time -f "%e s %M kB" -o $(1)/xprop.time $(SIM_RUN) xprop_tb -f $(1)/files.f $(3) \
	    > $(1)/xprop.log 2>&1; echo $$? > $(1)/xprop.exit
	@grep -E '^(UNKNOWN|XPROP)' $(1)/xprop.log | head -20
	@echo "simulation exit $$(cat $(1)/xprop.exit), $$(cat $(1)/xprop.time)"
endef

# The kit's SEQ models give the clock gate cell of the RTL. The netlist also needs the LVT and
# SLVT copies that the scan shift check writes.
.PHONY: xprop xprop-rtl xprop-synth xprop-test
xprop:
	@passed=0; failed=0; \
	for run in rtl synth; do \
	  rm -f $(XPROP_DIR)/$$run/xprop.log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xprop-$$run; \
	  log=$(XPROP_DIR)/$$run/xprop.log; \
	  counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null | tail -1); \
	  if [ -z "$$counts" ]; then \
	    echo "xprop-$$run did not run to its summary"; failed=$$((failed + 1)); continue; fi; \
	  run_failed=$$(echo "$$counts" | sed 's/.*passed, \([0-9]*\) failed/\1/'); \
	  if [ "$$(cat $(XPROP_DIR)/$$run/xprop.exit)" != 0 ] && [ $$run_failed -eq 0 ]; then \
	    echo "xprop-$$run ended with an error"; run_failed=1; fi; \
	  passed=$$((passed + $${counts%% passed*})); \
	  failed=$$((failed + run_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

xprop-rtl:
	$(call xprop_run,$(XPROP_DIR)/rtl,$(XPROP_RTL_CELLS) $(XPROP_RTL))

xprop-synth: $(NETLIST) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	$(call xprop_run,$(XPROP_DIR)/synth,$(XPROP_CELLS) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v $(NETLIST))

# UNITS WITHOUT A RESET
# Each case runs the RTL with one file replaced by an edited copy, and must report an unknown output.
XPROP_CASES := tests/cases/xprop_bad_units.list

xprop-test: $(XPROP_CASES)
	@passed=0; failed=0; \
	while read -r name file edit; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  mkdir -p $(XPROP_DIR)/test/$$name; \
	  copy=$(XPROP_DIR)/test/$$name/$$(basename $$file); \
	  sed -e "$$edit" $$file > $$copy; \
	  if cmp -s $$file $$copy; then echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; fi; \
	  files=$$(echo " $(XPROP_RTL) " | sed "s| $$file | $$copy |"); \
	  rm -f $(XPROP_DIR)/test/$$name/xprop.log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xprop-case CASE=$$name CASE_FILES="$$files" < /dev/null; \
	  if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(XPROP_DIR)/test/$$name/xprop.log; then \
	    echo "$$name: unknown output found as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: no unknown output found"; failed=$$((failed + 1)); \
	  fi; \
	done < $(XPROP_CASES); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: xprop-case
xprop-case:
	$(call xprop_run,$(XPROP_DIR)/test/$(CASE),$(XPROP_RTL_CELLS) $(CASE_FILES))
