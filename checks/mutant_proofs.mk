# MUTANT PROOFS
# Each proof joins the original unit and a copy with one mutant in a miter and proves that no compared output
# ever differs, from a start of zeros. A sed script gives the mutant and renames the modules it touches. A proof
# that times out or ends without a verdict fails. The RTL is read from MUTANT_PROOF_RTL, 1.0's folder by default.
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_RTL ?= rtl
MUTANT_PROOF_SECONDS ?= 1200
MUTANT_PROOF_ENGINE := dprove
MUTANT_PROOFS := analyzer_rows rf_read

analyzer_rows_RTL = $(MUTANT_PROOF_RTL)/corby_clock_gate.v $(MUTANT_PROOF_RTL)/corby_analyzer.v \
    $(MUTANT_PROOF_RTL)/corby_selector.v
analyzer_rows_MUTATED = $(MUTANT_PROOF_RTL)/corby_analyzer.v

rf_read_RTL = $(MUTANT_PROOF_RTL)/corby_clock_gate.v $(MUTANT_PROOF_RTL)/corby_mbist.v \
    $(MUTANT_PROOF_RTL)/corby_rf_64x64.v $(MUTANT_PROOF_RTL)/corby_mem_collar.v checks/mutant_proofs/regfile_model.v
rf_read_MUTATED = $(MUTANT_PROOF_RTL)/corby_rf_64x64.v $(MUTANT_PROOF_RTL)/corby_mem_collar.v

# The unit of analyzer_rows for the analyzer clock gate, on analyzer 2, which is active in both rounds, with
# no row slot masked. dprove stops undecided when its inner PDR run reaches 60 s, so PDR runs alone here
# (about 220 s).
MUTANT_PROOFS += analyzer_gate
analyzer_gate_ENGINE := pdr
analyzer_gate_RTL = $(analyzer_rows_RTL) checks/mutant_proofs/analyzer_rows.sv
analyzer_gate_MUTATED = $(MUTANT_PROOF_RTL)/corby_analyzer.v

# The unit of rf_read on the map collar. The merged map memory leaves too many registers for dprove, so PDR
# with abstraction of unused registers proves this one.
MUTANT_PROOFS += map_read
map_read_ENGINE := pdr -t
map_read_RTL = $(MUTANT_PROOF_RTL)/corby_clock_gate.v $(MUTANT_PROOF_RTL)/corby_mbist.v \
    $(MUTANT_PROOF_RTL)/corby_sram_256x64.v $(MUTANT_PROOF_RTL)/corby_mem_collar.v checks/mutant_proofs/sram_model.v \
    checks/mutant_proofs/rf_read.sv
map_read_MUTATED = $(MUTANT_PROOF_RTL)/corby_sram_256x64.v $(MUTANT_PROOF_RTL)/corby_mem_collar.v

# One capture drives both bank controls here, and its probed copy is the mutated file. The proof takes about
# 16 minutes on one free core, so it gets twice the common time-out.
MUTANT_PROOFS += bank_select
bank_select_SECONDS := 2400
bank_select_RTL = $(MUTANT_PROOF_RTL)/corby_clock_gate.v $(MUTANT_PROOF_RTL)/corby_merge_cam.v \
    $(MUTANT_PROOF_RTL)/corby_bank_ctrl.v
bank_select_MUTATED = $(MUTANT_PROOF_RTL)/corby_capture.v $(MUTANT_PROOF_RTL)/corby_bank_ctrl.v

# The analysis side is cut off here. Its two inputs to the bank control are held to what the sequencer and
# the selector can do, which the proof notes give.
MUTANT_PROOFS += capture_idle
capture_idle_RTL = $(MUTANT_PROOF_RTL)/corby_clock_gate.v $(MUTANT_PROOF_RTL)/corby_merge_cam.v \
    $(MUTANT_PROOF_RTL)/corby_capture.v $(MUTANT_PROOF_RTL)/corby_bank_ctrl.v
capture_idle_MUTATED = $(MUTANT_PROOF_RTL)/corby_capture.v

# $(1) proof, $(2) sed script, $(3) folder. Leaves equal, differ or undecided in $(3)/verdict.
define mutant_proof
	@mkdir -p $(3)
	@rm -f $(3)/verdict
	@for file in $($(1)_MUTATED); do \
	  sed -f $(2) $$file > $(3)/mutant_$$(basename $$file); \
	  if cmp -s $$file $(3)/mutant_$$(basename $$file); then echo "$(1): $(2) changes nothing in $$file"; exit 1; fi; \
	done
	yosys -q -l $(3)/miter.log -p "read_slang --ignore-assertions --top $(1)_original,$(1)_mutant \
	    $($(1)_RTL) $(addprefix $(3)/mutant_,$(notdir $($(1)_MUTATED))) \
	    checks/mutant_proofs/clock_gate_model.v checks/mutant_proofs/$(1).sv; \
	    proc; setundef -zero -init; \
	    miter -equiv -flatten -make_assert $(1)_original $(1)_mutant miter; \
	    hierarchy -top miter; opt_clean; write_rtlil $(3)/miter.il" > /dev/null 2>&1 || { tail -5 $(3)/miter.log; exit 1; }
	cd $(3) && yosys -q -l aiger.log $(CURDIR)/checks/mutant_proofs/aiger.ys > /dev/null 2>&1 || { tail -5 aiger.log; exit 1; }
	cd $(3) && timeout $(or $($(1)_SECONDS),$(MUTANT_PROOF_SECONDS)) yosys-abc -c "read_aiger miter.aig; fold; strash; scleanup; \
	    &get; &lcorr; &scl; &scorr; &put; $(or $($(1)_ENGINE),$(MUTANT_PROOF_ENGINE))" > abc.log 2>&1; echo $$? > abc.exit
	@if grep -q -E "^(Networks are equivalent|Property proved)" $(3)/abc.log; then echo equal > $(3)/verdict; \
	elif grep -q -E "NOT EQUIVALENT|was asserted in frame" $(3)/abc.log; then echo differ > $(3)/verdict; \
	else echo undecided > $(3)/verdict; fi
	@echo "$(1) with $(notdir $(2)): $$(cat $(3)/verdict), $$(grep -h -E '^Networks are|^Property proved|asserted in frame' $(3)/abc.log | head -1)"
endef

.PHONY: mutant-proofs mutant-proofs-test $(addprefix mutant-proof-,$(MUTANT_PROOFS)) \
    $(addprefix mutant-proof-bad-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	$(call mutant_proof,$*,checks/mutant_proofs/$*.sed,$(MUTANT_PROOF_DIR)/$*)

$(addprefix mutant-proof-bad-,$(MUTANT_PROOFS)): mutant-proof-bad-%:
	$(call mutant_proof,$*,checks/mutant_proofs/$*_bad.sed,$(MUTANT_PROOF_DIR)/bad_$*)

# Every proof must end equal. The proofs run side by side, one core each, and a proof that stops
# leaves no verdict, which counts as failed.
mutant-proofs:
	@$(MAKE) --no-print-directory -j $(words $(MUTANT_PROOFS)) $(addprefix mutant-proof-,$(MUTANT_PROOFS)) || true
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  if [ "$$(cat $(MUTANT_PROOF_DIR)/$$proof/verdict 2>/dev/null)" = equal ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same miters with an observable mutant instead must end differ.
mutant-proofs-test:
	@$(MAKE) --no-print-directory -j $(words $(MUTANT_PROOFS)) $(addprefix mutant-proof-bad-,$(MUTANT_PROOFS)) || true
	@passed=0; failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  if [ "$$(cat $(MUTANT_PROOF_DIR)/bad_$$proof/verdict 2>/dev/null)" = differ ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
