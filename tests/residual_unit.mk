# Residual unit testbench

.PHONY: residual-unit

RESIDUAL_UNIT_WORK := build/residual_unit
RESIDUAL_UNIT_MUTANT := $(RESIDUAL_UNIT_WORK)/mutant/rtl
RESIDUAL_UNIT_FILE := tile/tile_residual.sv
RESIDUAL_UNIT_LINE := word_valid <= word_load;
RESIDUAL_UNIT_INVERTED := word_valid <= ~word_load;

# With word_valid inverted the c*r_prev, o and base stages load one cycle
# late. The tile's products reach the unit three cycles behind the residual
# word, one cycle more than the base needs, so no tile output changes and the
# bench in tb/ cannot see it. The unit bench also sends rows with the products
# two cycles behind the word and must fail on those.
residual-unit:
	tests/run_residual_unit --rtl rtl --work $(RESIDUAL_UNIT_WORK)/rtl
	rm -rf $(RESIDUAL_UNIT_MUTANT)
	mkdir -p $(dir $(RESIDUAL_UNIT_MUTANT))
	cp -r rtl $(RESIDUAL_UNIT_MUTANT)
	sed -i "s/$(RESIDUAL_UNIT_LINE)/$(RESIDUAL_UNIT_INVERTED)/" $(RESIDUAL_UNIT_MUTANT)/$(RESIDUAL_UNIT_FILE)
	@if [ "$$(grep -c -F "$(RESIDUAL_UNIT_INVERTED)" $(RESIDUAL_UNIT_MUTANT)/$(RESIDUAL_UNIT_FILE))" != 1 ] \
	  || [ "$$(diff rtl/$(RESIDUAL_UNIT_FILE) $(RESIDUAL_UNIT_MUTANT)/$(RESIDUAL_UNIT_FILE) | grep -c '^>')" != 1 ]; then \
	  echo "FAIL  residual unit: the inverted word_valid was not put into $(RESIDUAL_UNIT_MUTANT)/$(RESIDUAL_UNIT_FILE)"; \
	  exit 1; \
	fi
	@if tests/run_residual_unit --rtl $(RESIDUAL_UNIT_MUTANT) --work $(RESIDUAL_UNIT_WORK)/mutant/run; then \
	  echo "FAIL  residual unit: the bench passes with word_valid inverted"; \
	  exit 1; \
	fi
	@echo "PASS  residual unit: rtl passes and the copy with word_valid inverted fails"
