# Checks run on every landing, each a make target of its own

CI_DIR := build/ci

.PHONY: ci model-check lanes-ci signoff-function-det_tile signoff-function-vaasa_det \
	early-det_tile early-vaasa_det flow-ci

model-check:
	python3 model/test_model.py

lanes-ci:
	tests/run_lanes

signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_DIR)/function-$*

flow-ci: place-det_tile views-det_tile check-det_tile place-vaasa_det check-vaasa_det ir-vaasa_det

early-det_tile: $(TILE)/placed.odb
	signoff run signoff/det_tile.toml --early $(TILE)/placed.def -j $(THREADS) --out $(CI_DIR)/early-det_tile

early-vaasa_det: $(TOP)/place.odb
	signoff run signoff/vaasa_det.toml --early $(TOP)/place.def -j $(THREADS) --out $(CI_DIR)/early-vaasa_det

CI_STEPS := model-check lanes-ci signoff-function-vaasa_det signoff-function-det_tile \
	flow-ci early-det_tile early-vaasa_det

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; tail -30 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "$$result  $$step  $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
