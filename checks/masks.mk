# MASK COMPARISON
# Two streams of the block compared layer by layer, for a change that must keep the base layers
# of the layout it started from. MASK_OLD and MASK_NEW name the streams. Nothing here builds them, so a
# missing stream fails the comparison.
MASK_OLD ?= $(SPARES_DIR)/layout/final.gds
MASK_NEW ?= $(REV2_LAYOUT_DIR)/final.gds
MASK_LOWEST ?= M1
MASK_THREADS ?= 3
MASK_CASES ?= $(BUILD)/masks/cases
PYTHON_EXE ?= python3

.PHONY: mask-compare mask-compare-test
mask-compare:
	$(PYTHON_EXE) checks/mask_compare.py --lowest $(MASK_LOWEST) --threads $(MASK_THREADS) $(MASK_OLD) $(MASK_NEW)

# The good pair must pass. Copies of MASK_NEW with one box on Active, and one on M1 below the pair's
# lowest changed layer, must fail.
mask-compare-test:
	$(PYTHON_EXE) checks/test_mask_compare.py $(MASK_OLD) $(MASK_NEW) $(MASK_CASES) --threads $(MASK_THREADS)
