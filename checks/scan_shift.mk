# SCAN SHIFT
# The chains are traced from the scan-inserted netlist, then shifted in the simulator with
# test_mode and scan_en high. SIM_RUN comes from tools/.
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(FLOW_DIR)/9_detail_place.v
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_MACROS = tb/macros/corby_fault_pkg.sv $(wildcard tb/macros/fake*.v)

# The kit models the RVT cells only. The LVT and SLVT cells are copies under their own names,
# without the primitives, which the RVT files already define.
$(SCAN_DIR)/cells_%.v: $(SCAN_CELLS)
	@mkdir -p $(@D)
	awk '/^primitive/,/^endprimitive/ { next } { print }' $(SCAN_CELLS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	@grep -q '^module SDFHx1_ASAP7_75t_$* ' $@

# $(1) folder, $(2) netlist, $(3) chain header. Leaves the exit code in $(1)/shift.exit.
define scan_shift_run
	printf '%s\n' $(SCAN_CELLS) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v $(SCAN_MACROS) \
	    $(2) +incdir+$(dir $(3)) checks/scan_shift.sv > $(1)/files.f
	/usr/bin/time -f "%e s %M kB" -o $(1)/shift.time $(SIM_RUN) scan_shift_tb -f $(1)/files.f \
	    > $(1)/shift.log 2>&1; echo $$? > $(1)/shift.exit
	@grep -E '^(MISMATCH|SHIFT)' $(1)/shift.log | head -20
	@echo "simulation exit $$(cat $(1)/shift.exit), $$(cat $(1)/shift.time)"
endef

.PHONY: scan-shift scan-shift-test
scan-shift: $(FLOW_DIR)/9_detail_place.odb $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	@rm -rf $(SCAN_DIR)/run && mkdir -p $(SCAN_DIR)/run
	@python3 checks/scan_shift.py $(SCAN_NETLIST) $(SCAN_DIR)/run/chains.svh > $(SCAN_DIR)/run/chains.txt; \
	  trace=$$?; cat $(SCAN_DIR)/run/chains.txt; [ $$trace -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }
	$(call scan_shift_run,$(SCAN_DIR)/run,$(SCAN_NETLIST),$(SCAN_DIR)/run/chains.svh)
	@passed=$$(grep -c '^SHIFT .*, ok$$' $(SCAN_DIR)/run/shift.log); \
	  failed=$$((12 - passed)); \
	  [ "$$(cat $(SCAN_DIR)/run/shift.exit)" = 0 ] || [ $$failed -gt 0 ] || failed=1; \
	  echo "$$((passed + 1)) passed, $$failed failed"; \
	  [ $$failed -eq 0 ]

# BROKEN CHAINS
# Each case edits a copy of the placed netlist. The trace of the copy must fail, and so must the
# shift of the copy against the chains traced from the good netlist.
SCAN_CASES := tests/cases/scan_shift_bad_netlists.list

scan-shift-test: $(FLOW_DIR)/9_detail_place.odb $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v $(SCAN_CASES)
	@mkdir -p $(SCAN_DIR)/test
	python3 checks/scan_shift.py $(SCAN_NETLIST) $(SCAN_DIR)/test/chains.svh > $(SCAN_DIR)/test/chains.txt
	@passed=0; failed=0; \
	while read -r name program; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  mkdir -p $(SCAN_DIR)/test/$$name; \
	  awk "$$program" $(SCAN_NETLIST) > $(SCAN_DIR)/test/$$name/netlist.v; \
	  if cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/test/$$name/netlist.v; then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 2)); continue; fi; \
	  if python3 checks/scan_shift.py $(SCAN_DIR)/test/$$name/netlist.v $(SCAN_DIR)/test/$$name/chains.svh \
	      > $(SCAN_DIR)/test/$$name/chains.txt; then \
	    echo "$$name: trace passed the broken netlist"; failed=$$((failed + 1)); \
	  else \
	    echo "$$name: trace failed as expected: $$(grep -m1 ERROR $(SCAN_DIR)/test/$$name/chains.txt)"; passed=$$((passed + 1)); \
	  fi; \
	  rm -f $(SCAN_DIR)/test/$$name/shift.log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-case CASE=$$name < /dev/null; \
	  if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed' $(SCAN_DIR)/test/$$name/shift.log; then \
	    echo "$$name: shift failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: shift passed the broken netlist"; failed=$$((failed + 1)); \
	  fi; \
	done < $(SCAN_CASES); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: scan-shift-case
scan-shift-case:
	$(call scan_shift_run,$(SCAN_DIR)/test/$(CASE),$(SCAN_DIR)/test/$(CASE)/netlist.v,$(SCAN_DIR)/test/chains.svh)
