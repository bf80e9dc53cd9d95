# BIST RECORD
# March C- runs with one fault planted at a time, on the RTL and on the routed netlist with the
# kit's cell models, test_mode and scan_en low. SIM_RUN comes from tools/, the cell model list
# and its LVT and SLVT copies from checks/scan_shift.mk.
BIST_DIR ?= build/bist
BIST_NETLIST ?= $(LAYOUT_DIR)/final.v
BIST_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BIST_MACROS = tb/macros/corby_fault_pkg.sv $(wildcard tb/macros/fake*.v)
# The RTL instantiates the clock gate (SEQ) and the reset bypass (AO) cells of the kit, and in
# release 1.3 the revision's tie cells (SIMPLE).
BIST_RTL_CELLS = $(SCAN_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SCAN_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
    $(SCAN_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
BIST_NETLIST_CELLS = $(SCAN_CELLS) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v

# $(1) folder, $(2) design files, $(3) plusargs. Leaves the exit code in $(1)/bist.exit.
define bist_record_run
	@rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(BIST_MACROS) $(2) checks/bist_record.sv > $(1)/files.f
	/usr/bin/time -f "%e s %M kB" -o $(1)/bist.time $(SIM_RUN) bist_record_tb -f $(1)/files.f $(3) \
	    > $(1)/bist.log 2>&1; echo $$? > $(1)/bist.exit
	@grep -E '^(BENCH|CHECK|ABORT|[0-9]+ passed)' $(1)/bist.log | head -40
	@echo "simulation exit $$(cat $(1)/bist.exit), $$(cat $(1)/bist.time)"
endef

.PHONY: bist-record bist-record-rtl bist-record-netlist bist-record-test
bist-record:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bist-record-rtl
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bist-record-netlist
	@echo "netlist $(BIST_NETLIST)"
	python3 checks/bist_table.py rtl=$(BIST_DIR)/rtl/bist.log netlist=$(BIST_DIR)/netlist/bist.log \
	    --out $(BIST_DIR)/bist_table.rst
	@for view in rtl netlist; do \
	  [ "$$(cat $(BIST_DIR)/$$view/bist.exit)" = 0 ] || { echo "$$view simulation exit $$(cat $(BIST_DIR)/$$view/bist.exit)"; exit 1; }; \
	done

bist-record-rtl:
	$(call bist_record_run,$(BIST_DIR)/rtl,$(BIST_RTL_CELLS) $(BIST_RTL),+view=rtl)

bist-record-netlist: $(BIST_NETLIST) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	$(call bist_record_run,$(BIST_DIR)/netlist,$(BIST_NETLIST_CELLS) $(BIST_NETLIST),+view=netlist)

# BAD INPUTS
# Each case must end in a listed miss (table exit 1) or a refused log (table exit 2):
#   wrong_expect   the RTL, with the adr1_sa0 run expecting the flag of the next macro
#   flag_ignored   a copy of the netlist whose scl RAM 2 fail flag flop loads 0
#   reset_keeps    the RTL with a controller whose fail-flag clear ignores core reset
#   missing_run    the RTL log without its scl2_cf line
#   cut_line       the RTL log with the rf1_write_tf line cut short
#   no_summary     the RTL log without its last line
BIST_FLAG_EDIT := /u_bank2\.u_scl\.bist_fail/ { cut = 1 } \
    cut && /\.D\(/ { if (sub(/\.D\([^)]*\)/, ".D(1\047b0)")) edits++; cut = 0 } \
    { print } END { if (edits != 1) exit 1 }

bist-record-test: $(BIST_NETLIST) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	@rm -rf $(BIST_DIR)/test && mkdir -p $(BIST_DIR)/test
	$(call bist_record_run,$(BIST_DIR)/test/good,$(BIST_RTL_CELLS) $(BIST_RTL),+view=rtl)
	$(call bist_record_run,$(BIST_DIR)/test/wrong_expect,$(BIST_RTL_CELLS) $(BIST_RTL),+view=rtl +wrong_expect=adr1_sa0)
	@mkdir -p $(BIST_DIR)/test/flag_ignored
	awk '$(BIST_FLAG_EDIT)' $(BIST_NETLIST) > $(BIST_DIR)/test/flag_ignored.v
	$(call bist_record_run,$(BIST_DIR)/test/flag_ignored,$(BIST_NETLIST_CELLS) $(BIST_DIR)/test/flag_ignored.v,+view=netlist)
	sed 's/bist_clear <= rst || (start/bist_clear <= (start/' rtl/corby_mbist.v > $(BIST_DIR)/test/corby_mbist.v
	! cmp -s rtl/corby_mbist.v $(BIST_DIR)/test/corby_mbist.v
	$(call bist_record_run,$(BIST_DIR)/test/reset_keeps,$(BIST_RTL_CELLS) $(filter-out rtl/corby_mbist.v,$(BIST_RTL)) \
	    $(BIST_DIR)/test/corby_mbist.v,+view=rtl)
	@good=$(BIST_DIR)/test/good/bist.log; \
	  mkdir -p $(BIST_DIR)/test/missing_run $(BIST_DIR)/test/cut_line $(BIST_DIR)/test/no_summary; \
	  grep -v '^RUN scl2_cf ' $$good > $(BIST_DIR)/test/missing_run/bist.log; \
	  sed -E '/^RUN rf1_write_tf / s/ bist_fail=.*//' $$good > $(BIST_DIR)/test/cut_line/bist.log; \
	  sed '$$d' $$good | grep -v '^[0-9]* passed' > $(BIST_DIR)/test/no_summary/bist.log
	@passed=0; failed=0; \
	check() { \
	  python3 checks/bist_table.py $$2=$(BIST_DIR)/test/$$1/bist.log > $(BIST_DIR)/test/$$1/table.txt 2>&1; \
	  got=$$?; \
	  if [ $$got = $$3 ]; then echo "$$1: table exit $$got as expected: $$(grep -m1 -E '^ERROR|: (MISS|FAIL),|passed' $(BIST_DIR)/test/$$1/table.txt)"; passed=$$((passed + 1)); \
	  else echo "$$1: table exit $$got, expected $$3"; failed=$$((failed + 1)); fi; \
	}; \
	check good rtl 0; \
	check wrong_expect rtl 1; \
	check flag_ignored netlist 1; \
	check reset_keeps rtl 1; \
	check missing_run rtl 2; \
	check cut_line rtl 2; \
	check no_summary rtl 2; \
	for name in wrong_expect flag_ignored reset_keeps; do \
	  if [ "$$(cat $(BIST_DIR)/test/$$name/bist.exit)" = 0 ]; then \
	    echo "$$name: simulation exit 0 on a failing run"; failed=$$((failed + 1)); \
	  else passed=$$((passed + 1)); fi; \
	done; \
	grep -q '^RUN scl2_cf .* result=MISS$$' $(BIST_DIR)/test/flag_ignored/bist.log \
	  && [ $$(grep -c 'result=ok$$' $(BIST_DIR)/test/flag_ignored/bist.log) = 21 ] \
	  && passed=$$((passed + 1)) \
	  || { echo "flag_ignored: expected scl2_cf alone to miss"; failed=$$((failed + 1)); }; \
	grep -q '^RUN reset_restart .* after_reset=0001 result=FAIL$$' $(BIST_DIR)/test/reset_keeps/bist.log \
	  && [ $$(grep -c 'result=ok$$' $(BIST_DIR)/test/reset_keeps/bist.log) = 21 ] \
	  && passed=$$((passed + 1)) \
	  || { echo "reset_keeps: expected reset_restart alone to fail"; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
