# Register file write testbench

.PHONY: regfile-write

REGFILE_WRITE_WORK := build/regfile_write
REGFILE_WRITE_MUTANT := $(REGFILE_WRITE_WORK)/mutant/rtl
REGFILE_WRITE_FILE := tile/tile_register_file.sv
REGFILE_WRITE_LINE := assign pair_hit = pair_write && pair_address == 4'(e / 2);
REGFILE_WRITE_STUCK := assign pair_hit = (pair_write || e == 2) && pair_address == 4'(e / 2);

# Entry 2 alone takes pair_write as 1, so its gate opens whenever
# pair_address is 1. In the tile that address rests at 1 only after a reset
# or power-up, and entry 2 is written again before anything reads it, so the
# bench in tb/ sees no output change. The unit bench drives random addresses
# on idle write ports and must fail.
regfile-write:
	tests/run_regfile_write --rtl rtl --work $(REGFILE_WRITE_WORK)/rtl
	rm -rf $(REGFILE_WRITE_MUTANT)
	mkdir -p $(dir $(REGFILE_WRITE_MUTANT))
	cp -r rtl $(REGFILE_WRITE_MUTANT)
	sed -i "s#$(REGFILE_WRITE_LINE)#$(subst &,\&,$(REGFILE_WRITE_STUCK))#" $(REGFILE_WRITE_MUTANT)/$(REGFILE_WRITE_FILE)
	@if [ "$$(grep -c -F "$(REGFILE_WRITE_STUCK)" $(REGFILE_WRITE_MUTANT)/$(REGFILE_WRITE_FILE))" != 1 ] \
	  || [ "$$(diff rtl/$(REGFILE_WRITE_FILE) $(REGFILE_WRITE_MUTANT)/$(REGFILE_WRITE_FILE) | grep -c '^>')" != 1 ]; then \
	  echo "FAIL  register file writes: pair_write stuck at 1 for entry 2 was not put into $(REGFILE_WRITE_MUTANT)/$(REGFILE_WRITE_FILE)"; \
	  exit 1; \
	fi
	@if tests/run_regfile_write --rtl $(REGFILE_WRITE_MUTANT) --work $(REGFILE_WRITE_WORK)/mutant/run; then \
	  echo "FAIL  register file writes: the bench passes with pair_write stuck at 1 for entry 2"; \
	  exit 1; \
	fi
	@echo "PASS  register file writes: rtl passes and the copy with pair_write stuck at 1 for entry 2 fails"
