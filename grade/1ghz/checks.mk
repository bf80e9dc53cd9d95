# RELEASE 1.2 OWN CHECKS
# Release 1.1's checks (checks/eco_checks.mk), run by a second make on the grade's synthesis and
# routed layout with the grade's core period and settings. Nothing here builds those files, so each
# check reads the layout that stands in the folder, and fails when a file is missing.
GRADE_CHECKS_DIR := $(GRADE_DIR)/checks

# Every flop of the grade is placed with the rest, so none is listed apart in the clock report.
GRADE_CHECK_FOLDERS = ECO_CHECKS_DIR=$(GRADE_CHECKS_DIR) ECO_CHECK_DESIGN=$(GRADE_DESIGN) \
    ECO_CHECK_SYNTH=$(GRADE_DIR)/synth ECO_CHECK_LAYOUT=$(GRADE_DIR)/layout ECO_CHECK_PERIOD=$(GRADE_PERIOD) \
    ECO_CHECK_OVERRIDES=$(GRADE_SETTINGS) ECO_NEW_FLOPS=

GRADE_CHECK_STEPS := $(patsubst eco-%,grade-%,$(ECO_CHECK_STEPS))

.PHONY: grade-checks $(GRADE_CHECK_STEPS)
grade-checks:
	$(call run_steps,$(GRADE_CHECK_STEPS))

$(GRADE_CHECK_STEPS): grade-%:
	@$(MAKE) --no-print-directory $(GRADE_CHECK_FOLDERS) eco-$*
