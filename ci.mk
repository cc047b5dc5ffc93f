# Checks run on every landing, each a make target of its own

CI_DIR := build/ci

.PHONY: ci signoff-function signoff-function-det_tile signoff-function-vaasa_det signoff-function-vaasa_det_eco \
	early-det_tile early-vaasa_det flow-ci gate-det_tile gate-vaasa_det

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

signoff-function-det_tile:
	signoff run signoff/det_tile.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/function-det_tile

signoff-function-vaasa_det:
	signoff run signoff/vaasa_det.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/function-vaasa_det

# The ECO's function checks run on the patched copy of the RTL and the
# cases regenerated from the patched model.
ECO_FUNCTION_CHECKS := lock,design,bench

signoff-function-vaasa_det_eco: eco-sources
	signoff run signoff/vaasa_det_eco.toml --only $(ECO_FUNCTION_CHECKS) -j $(THREADS) --out $(CI_DIR)/function-vaasa_det_eco

# Both levels side by side, four threads each, to keep CI near half an hour
signoff-function:
	$(MAKE) -j 2 signoff-function-vaasa_det signoff-function-det_tile

# The top's GDS takes the tile's GDS only if it exists when make starts, so
# the tile is built in a make of its own first.
flow-ci:
	$(MAKE) --no-print-directory gds-det_tile views-det_tile
	$(MAKE) --no-print-directory check-det_tile gds-vaasa_det check-vaasa_det pins-vaasa_det ir-vaasa_det

gate-det_tile: $(TILE)/final.odb
	DESIGN=det_tile SDC_SCAN_EN_FREE=1 $(PNR) scripts/flow_gate.tcl > $(TILE)/gate.log 2>&1 || { grep flow_gate $(TILE)/gate.log; tail -5 $(TILE)/gate.log; exit 1; }
	@grep flow_gate $(TILE)/gate.log

gate-vaasa_det: $(TOP)/final.odb
	DESIGN=vaasa_det $(PNR) scripts/flow_gate.tcl > $(TOP)/gate.log 2>&1 || { grep flow_gate $(TOP)/gate.log; tail -5 $(TOP)/gate.log; exit 1; }
	@grep flow_gate $(TOP)/gate.log

early-det_tile: $(TILE)/placed.odb
	signoff run signoff/det_tile.toml --early $(TILE)/placed.def -j $(THREADS) --out $(CI_DIR)/early-det_tile

early-vaasa_det: $(TOP)/place.odb
	signoff run signoff/vaasa_det.toml --early $(TOP)/place.def -j $(THREADS) --out $(CI_DIR)/early-vaasa_det

# Flat timing of each top follows the step that routed it, so that a tile
# whose clock insertion moves away from the top's tree fails at landing.
CI_STEPS := model-check bench lanes regfile xcheck signoff-function signoff-function-vaasa_det_eco \
	eco-midreset eco-floor slicer-sum sequencer-unit regfile-write residual-unit pin-gates flow-ci gate-det_tile \
	gate-vaasa_det flat-timing balance-check equiv-det_tile equiv-vaasa_det early-det_tile early-vaasa_det scan-shift scan-capture \
	eco-vaasa_det_eco flat-timing-eco balance-check-eco pins-vaasa_det_eco equiv-vaasa_det_eco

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

# Release sign-off: the tile and the top rebuilt to GDS, the ECO on that
# top, the sign-off command on all three, then the project's own scripts on
# the routed layouts, and last the hand-off views with their readback.
# Every step runs even when an earlier one failed, each prints one line,
# and the target fails at the end if any step did. Outside CI, about three
# hours.
SIGNOFF_LOG := build/signoff-steps
SIGNOFF_STEPS := build-det_tile signoff-det_tile build-vaasa_det signoff-vaasa_det \
	build-vaasa_det_eco signoff-vaasa_det_eco flat-timing flat-timing-eco balance-check balance-check-eco \
	scan-shift scan-shift-eco scan-capture xcheck eco-xcheck eco-midreset eco-floor slicer-sum \
	sequencer-unit regfile-write residual-unit pin-gates equiv-vaasa_det_eco floorplan-det_tile floorplan-vaasa_det \
	floorplan-vaasa_det_eco slvt-det_tile slvt-vaasa_det slvt-vaasa_det_eco handoff

.PHONY: signoff build-vaasa_det_eco $(SIGNOFF_STEPS)
build-det_tile: gds-det_tile views-det_tile
build-vaasa_det: gds-vaasa_det
build-vaasa_det_eco: eco-sources synth-vaasa_det_eco eco-vaasa_det_eco gds-vaasa_det_eco

signoff-det_tile signoff-vaasa_det signoff-vaasa_det_eco: signoff-%:
	signoff run signoff/$*.toml -j $(THREADS)

# The floorplan checks judge the placed layouts, which their ranges are for.
floorplan-det_tile: check-det_tile
floorplan-vaasa_det: check-vaasa_det pins-vaasa_det

slvt-det_tile:
	scripts/slvt_share $(TILE)/final.def

slvt-vaasa_det:
	scripts/slvt_share $(TOP)/final.def

signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOG)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  verdict=$$(grep -ho 'SIGNOFF [A-Z]*' $(SIGNOFF_LOG)/$$step.log | tail -1); \
	  echo "$$result  $$step  $$(( $$(date +%s) - start )) s  $$verdict"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
