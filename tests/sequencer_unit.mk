# Sequencer unit testbench

.PHONY: sequencer-unit

SEQUENCER_UNIT_WORK := build/sequencer_unit
SEQUENCER_UNIT_MUTANT := $(SEQUENCER_UNIT_WORK)/mutant/rtl
SEQUENCER_UNIT_FILE := tile/tile_sequencer.sv
SEQUENCER_UNIT_PATTERN := assign r_next = (command_valid | slice_valid) & ~next_control.z;
SEQUENCER_UNIT_STUCK := assign r_next = 1'b1;

# With r_next stuck at 1 the lane address registers load in every cycle. No
# tile output changes, because every slice that reads a lane port has its
# address loaded before it, so the bench in tb/ cannot see it. The sequencer's
# own lane_address output does change, and the unit bench must fail on it.
sequencer-unit:
	tests/run_sequencer_unit --rtl rtl --work $(SEQUENCER_UNIT_WORK)/rtl
	rm -rf $(SEQUENCER_UNIT_MUTANT)
	mkdir -p $(dir $(SEQUENCER_UNIT_MUTANT))
	cp -r rtl $(SEQUENCER_UNIT_MUTANT)
	sed -i "s/$(SEQUENCER_UNIT_PATTERN)/$(SEQUENCER_UNIT_STUCK)/" $(SEQUENCER_UNIT_MUTANT)/$(SEQUENCER_UNIT_FILE)
	@if [ "$$(grep -c -F "$(SEQUENCER_UNIT_STUCK)" $(SEQUENCER_UNIT_MUTANT)/$(SEQUENCER_UNIT_FILE))" != 1 ] \
	  || [ "$$(diff rtl/$(SEQUENCER_UNIT_FILE) $(SEQUENCER_UNIT_MUTANT)/$(SEQUENCER_UNIT_FILE) | grep -c '^>')" != 1 ]; then \
	  echo "FAIL  sequencer unit: r_next stuck at 1 was not put into $(SEQUENCER_UNIT_MUTANT)/$(SEQUENCER_UNIT_FILE)"; \
	  exit 1; \
	fi
	@if tests/run_sequencer_unit --rtl $(SEQUENCER_UNIT_MUTANT) --work $(SEQUENCER_UNIT_WORK)/mutant/run; then \
	  echo "FAIL  sequencer unit: the bench passes with r_next stuck at 1"; \
	  exit 1; \
	fi
	@echo "PASS  sequencer unit: rtl passes and the copy with r_next stuck at 1 fails"
