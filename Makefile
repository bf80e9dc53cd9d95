# The analyzer count is the RTL's default, fixed at RTL freeze.
ANALYZERS := $(shell sed -n 's/.*parameter int ANALYZERS *= *\([0-9]*\).*/\1/p' rtl/corby_ra.v)
BUILD := build
SIGNOFF := signoff run -j 8 signoff/corby_ra.toml
export ANALYZERS

include tools/tools.mk
include tools/equiv.mk
include flow/flow.mk
include flow/views.mk
include checks/scan_shift.mk
include checks/bist_record.mk
include checks/xprop.mk
include checks/mutant_proofs.mk
include eco/unrepairable/eco.mk
include checks/eco_checks.mk
include flow/release.mk
include grade/1ghz/grade.mk
include grade/1ghz/release.mk
include spares/spares.mk
include spares/release.mk
include spares/rehearsal/rehearsal.mk
include rev2/rev2.mk
include rev2/release.mk
include checks/masks.mk
include compact/compact.mk
include compact/release.mk

.PHONY: all help model cases check-cases bench mutants ci placements early-runs signoff signoff-run clean ir-sources targets-check \
    targets-check-test

all: views

help:
	@echo "make model        reference model self-test and case check"
	@echo "make bench        sign-off bench runs on the RTL (design, bench)"
	@echo "make synth        synthesis at the slow corner"
	@echo "make place        floorplan, power grid, scan swap, placement, stitching, timing at placement"
	@echo "make ci           what CI runs"
	@echo "make eco-route    release 1.1: the ECO on the routed 1.0 database"
	@echo "make grade-route  release 1.2: the 1 GHz grade's layout"
	@echo "make spares-route release 1.3: the layout with spare cells and revision cells"
	@echo "make spares-rehearsal  release 1.3: the metal-only ECO rehearsal on the spare cells"
	@echo "make rev2         release 1.4: the metal-only change of function on 1.3's routed database"
	@echo "make signoff      1.0, the 1.1 ECO, the 1 GHz grade, 1.3 and 1.4 from a clean checkout to GDS, sign-off of each"

# REFERENCE MODEL AND CASES
# MODEL_DIR names another copy of the model, such as the ECO's patched one.
MODEL_DIR ?= model

model: check-cases
	tclsh $(MODEL_DIR)/corby_model.tcl --selftest

check-cases:
	@for file in tests/cases/*.txt; do tclsh $(MODEL_DIR)/check_cases.tcl $$file || exit 1; done

cases:
	tclsh model/gen_cases.tcl

# BENCH
# The sign-off command builds and runs the testbench; each --only run gets its own folder.
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

# STEP RUNNER
# Each step runs even when one before it fails, and the last line counts them.
define run_steps
	@passed=0; failed=0; failures=""; \
	for step in $(1); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# CONTINUOUS INTEGRATION
CI_STEPS := model mutants eco-model release-benches synth release-synths placements equiv early-runs floorplan-check \
    floorplan-check-test compact-floorplan-placed

ci:
	$(call run_steps,$(CI_STEPS))

# side_by_side TARGET, TARGET[, TARGET]: all at once, each with a log of its own in BUILD, printed
# once all have ended. Flags may follow a target's name.
define side_by_side
	@$(MAKE) --no-print-directory $(1) > $(BUILD)/$(firstword $(1)).log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory $(2) > $(BUILD)/$(firstword $(2)).log 2>&1 & second=$$!; \
	third_status=0; $(if $(3),$(MAKE) --no-print-directory $(3) > $(BUILD)/$(firstword $(3)).log 2>&1 & third=$$!;) \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; $(if $(3),wait $$third; third_status=$$?;) \
	cat $(BUILD)/$(firstword $(1)).log $(BUILD)/$(firstword $(2)).log $(if $(3),$(BUILD)/$(firstword $(3)).log); \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ] && [ $$third_status -eq 0 ]
endef

# Release 1.0's, the grade's and 1.5's placements, each on cores of its own, and their early
# sign-off runs. The benches of releases 1.1, 1.3 and 1.4 run side by side, once one make has
# copied and patched their sources, which 1.3's, 1.4's and 1.5's share, and the grade's, 1.3's and
# 1.5's syntheses run side by side.
GRADE_PIN_CPUS ?= 0-6
COMPACT_PIN_CPUS ?= 0-6

.PHONY: release-benches release-synths
release-benches: rev2-src
	$(call side_by_side,eco-bench,spares-bench,rev2-bench)

release-synths: compact-src
	$(call side_by_side,grade-synth,spares-synth,compact-synth)

placements:
	$(call side_by_side,place,grade-place PIN_CPUS=$(GRADE_PIN_CPUS))
	@$(MAKE) --no-print-directory compact-place PIN_CPUS=$(COMPACT_PIN_CPUS)

early-runs:
	$(call side_by_side,early,grade-early,compact-early)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/signoff

# IR FEED POINTS
# The sign-off IR analysis feeds each rail where the top's M8 straps would cross the M7 straps.
ir-sources: $(LAYOUT_DIR)/final.def
	python3 flow/ir_sources.py $(LAYOUT_DIR)/final.def signoff/corby_ra.sources.toml

# OWN TARGET CHECKS
# Placed cells and the SLVT share of the routed layout; the test input must fail both.
targets-check: $(LAYOUT_DIR)/final.def
	python3 checks/targets_check.py $(LAYOUT_DIR)/final.def

targets-check-test:
	! python3 checks/targets_check.py tests/cases/targets_bad.def
	@echo "1 passed, 0 failed"

# HAND-OFF VIEWS AND OWN CHECKS
# Every release's hand-off set: 1.0's in build/views, 1.1's in build/eco/views, the grade's in
# build/grade/views, 1.3's in build/spares/views and 1.4's in build/rev2/views. The grade's and
# 1.3's layouts are built by their own makes first, and 1.4's by its metal ECO stage on 1.3's.
BASE_CHECK_STEPS := equiv scan-shift xprop floorplan-check targets-check mutant-proofs bist-record

.PHONY: views checks
views: base-views eco-views
	@$(MAKE) --no-print-directory grade-gds
	@$(MAKE) --no-print-directory grade-views
	@$(MAKE) --no-print-directory spares-gds
	@$(MAKE) --no-print-directory spares-views
	@$(MAKE) --no-print-directory rev2-gds
	@$(MAKE) --no-print-directory rev2-views
	@$(MAKE) --no-print-directory compact-gds
	@$(MAKE) --no-print-directory compact-views

checks:
	$(call run_steps,$(BASE_CHECK_STEPS))

# SIGN-OFF
# Release 1.0, the 1.1 ECO on 1.0's routed database, the 1 GHz grade, release 1.3 and the 1.4
# metal change on 1.3's routed database, from a clean checkout to GDS, views, whole sign-off runs
# and own checks, the proofs' own tests included. The
# whole runs go one at a time in a lane of their own, each once its layout and feed points are
# built. The layouts, views and own checks run in a second lane beside them, and the mutant proofs
# with their tests in a third, the ones on 1.1's RTL once the second lane has built its sources.
SIGNOFF_RUN_STEPS := signoff-run:ir-sources eco-signoff-run:eco-gds grade-signoff-run:grade-ir-sources \
    spares-signoff-run:spares-ir-sources rev2-signoff-run:rev2-gds compact-signoff-run:compact-ir-sources
SIGNOFF_BUILD_STEPS := route gds ir-sources eco-route eco-gds grade-route grade-gds grade-ir-sources \
    spares-route spares-gds spares-ir-sources \
    base-views views-check views-check-test $(filter-out mutant-proofs,$(BASE_CHECK_STEPS)) \
    eco-views eco-views-check eco-views-check-test eco-checks \
    grade-views grade-views-check grade-views-check-test grade-checks \
    spares-views spares-views-check spares-views-check-test spares-checks \
    rev2-synth rev2-route rev2-gds rev2-views rev2-views-check rev2-views-check-test rev2-checks \
    compact-synth compact-route compact-gds compact-ir-sources compact-views compact-views-check \
    compact-views-check-test compact-checks
SIGNOFF_PROOF_STEPS := mutant-proofs mutant-proofs-test eco-mutant-proofs:eco-route eco-mutant-proofs-test
SIGNOFF_RUN_CPUS ?= 0-6
SIGNOFF_PROOF_CPUS ?= 11-14

signoff:
	MAKE="$(MAKE)" bash flow/lanes.sh $(BUILD)/steps "$(SIGNOFF_RUN_CPUS) $(SIGNOFF_RUN_STEPS)" \
	    "$(PIN_CPUS) $(SIGNOFF_BUILD_STEPS)" "$(SIGNOFF_PROOF_CPUS) $(SIGNOFF_PROOF_STEPS)"

# SIGNOFF_FLAGS=--release makes every whole run a release run.
SIGNOFF_FLAGS ?=

signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS)

# README PICTURES
# The placed picture (before fill, so that the density shows) heads the README; both go to runs/.
readme-picture: pictures
	cp $(LAYOUT_DIR)/corby_ra_placed.png $(LAYOUT_DIR)/corby_ra_routed.png runs/
