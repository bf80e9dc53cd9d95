# RELEASE 1.3 OWN CHECKS
# Release 1.1's checks (checks/eco_checks.mk), run by a second make on 1.3's synthesis and routed
# layout with 1.3's settings. Nothing here builds those files, so each check reads the layout that
# stands in the folder, and fails when a file is missing. The spare check follows.
SPARES_CHECKS_DIR := $(SPARES_DIR)/checks

# Every flop of 1.3 is placed with the rest, so none is listed apart in the clock report.
SPARES_CHECK_FOLDERS = ECO_CHECKS_DIR=$(SPARES_CHECKS_DIR) ECO_CHECK_DESIGN=$(SPARES_DESIGN) \
    ECO_CHECK_SYNTH=$(SPARES_DIR)/synth ECO_CHECK_LAYOUT=$(SPARES_DIR)/layout \
    ECO_CHECK_OVERRIDES=$(SPARES_SETTINGS) ECO_NEW_FLOPS=

SPARES_ECO_CHECK_STEPS := $(patsubst eco-%,spares-%,$(ECO_CHECK_STEPS))
SPARES_CHECK_STEPS := $(SPARES_ECO_CHECK_STEPS) spares-check spares-check-test

.PHONY: spares-checks $(SPARES_ECO_CHECK_STEPS)
spares-checks:
	$(call run_steps,$(SPARES_CHECK_STEPS))

$(SPARES_ECO_CHECK_STEPS): spares-%:
	@$(MAKE) --no-print-directory $(SPARES_CHECK_FOLDERS) eco-$*

# SPARE CHECK
# The routed spare groups against spares/settings.tcl (mix, ties, fixed places, distance bounds),
# and the revision that the tie cells read. The test breaks two copies of the layout: one without
# the west leg's groups, one with a spare input moved to the other tie.
SPARES_CHECK_DEF ?= $(SPARES_DIR)/layout/final.def
SPARES_CHECK_CASES ?= $(SPARES_CHECKS_DIR)/spare_cases
SPARES_REVISION ?= 1

.PHONY: spares-check spares-check-test
spares-check: $(SPARES_CHECK_DEF)
	python3 checks/spare_check.py --revision $(SPARES_REVISION) $< $(SPARES_SETTINGS)

spares-check-test: $(SPARES_CHECK_DEF)
	python3 checks/test_spare_check.py $< $(SPARES_SETTINGS) $(SPARES_CHECK_CASES) --revision $(SPARES_REVISION)
