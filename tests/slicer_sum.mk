# Slicer sum unit testbench

.PHONY: slicer-sum

SLICER_SUM_WORK := build/slicer_sum
SLICER_SUM_MUTANT := $(SLICER_SUM_WORK)/mutant/rtl
SLICER_SUM_FILE := tile/tile_slicer.sv
SLICER_SUM_PATTERN := sum_a <= g_level\[LEVELS-1\]\.row_out\[0\];
SLICER_SUM_STUCK := sum_a <= g_level[LEVELS-1].row_out[0] | 20'd1;

# The bench in tb/ sees only bits 19:8 of the slicer's total, so it misses
# bit 0 of sum_a stuck at 1. The unit bench must pass on rtl/ and fail on a
# copy with that fault.
slicer-sum:
	tests/run_slicer_sum --rtl rtl --work $(SLICER_SUM_WORK)/rtl
	rm -rf $(SLICER_SUM_MUTANT)
	mkdir -p $(dir $(SLICER_SUM_MUTANT))
	cp -r rtl $(SLICER_SUM_MUTANT)
	sed -i "s/$(SLICER_SUM_PATTERN)/$(SLICER_SUM_STUCK)/" $(SLICER_SUM_MUTANT)/$(SLICER_SUM_FILE)
	@if [ "$$(grep -c -F "$(SLICER_SUM_STUCK)" $(SLICER_SUM_MUTANT)/$(SLICER_SUM_FILE))" != 1 ] \
	  || [ "$$(diff rtl/$(SLICER_SUM_FILE) $(SLICER_SUM_MUTANT)/$(SLICER_SUM_FILE) | grep -c '^>')" != 1 ]; then \
	  echo "FAIL  slicer sum: the stuck bit was not put into $(SLICER_SUM_MUTANT)/$(SLICER_SUM_FILE)"; \
	  exit 1; \
	fi
	@if tests/run_slicer_sum --rtl $(SLICER_SUM_MUTANT) --work $(SLICER_SUM_WORK)/mutant/run; then \
	  echo "FAIL  slicer sum: the bench passes with sum_a[0] stuck at 1"; \
	  exit 1; \
	fi
	@echo "PASS  slicer sum: rtl passes and the copy with sum_a[0] stuck at 1 fails"
