# Pin register and scan pipeline clock gates

.PHONY: pin-gates

PIN_GATES_WORK := build/pin_gates
PIN_GATES_TILE_FILE := tile/det_tile.sv
PIN_GATES_SCAN_FILE := top/vaasa_scan_pipe.sv
PIN_GATES_TILE_BANKS := command slice resid_word config read_address
PIN_GATES_SCAN_STAGES := source sink

# Each copy puts one tile bank, or both scan pipeline stages, on the free
# clock. Every use of a tile bank waits for the valid bit registered beside
# it, and the pipeline carries nothing in functional operation, so the copies
# change no output in normal traffic. The unit benches read the banks
# themselves and must fail on each copy. A copy counts only when its bench
# ran and gave a FAIL verdict, so that a copy that does not build is not
# taken as caught.
pin-gates:
	tests/run_pin_gates --rtl rtl --work $(PIN_GATES_WORK)/rtl
	@for bank in $(PIN_GATES_TILE_BANKS); do \
	  copy=$(PIN_GATES_WORK)/$$bank/rtl; \
	  gated="always_ff @(posedge $${bank}_clk) begin"; \
	  rm -rf $$copy; \
	  mkdir -p $$(dirname $$copy); \
	  cp -r rtl $$copy; \
	  sed -i "s/$$gated/always_ff @(posedge core_clk) begin/" $$copy/$(PIN_GATES_TILE_FILE); \
	  if [ "$$(grep -c -F "$$gated" rtl/$(PIN_GATES_TILE_FILE))" != 1 ] \
	    || [ "$$(grep -c -F "$$gated" $$copy/$(PIN_GATES_TILE_FILE))" != 0 ] \
	    || [ "$$(diff rtl/$(PIN_GATES_TILE_FILE) $$copy/$(PIN_GATES_TILE_FILE) | grep -c '^>')" != 1 ]; then \
	    echo "FAIL  pin gates: the $$bank bank was not put on core_clk in $$copy/$(PIN_GATES_TILE_FILE)"; \
	    exit 1; \
	  fi; \
	  result=$$(tests/run_pin_gates --rtl $$copy --work $(PIN_GATES_WORK)/$$bank/run --bench tile); \
	  echo "$$result" | head -n 1; \
	  if ! echo "$$result" | grep -q '^FAIL .*PIN GATES TILE FAIL: '; then \
	    echo "FAIL  pin gates: the tile bench does not fail with the $$bank bank on core_clk"; \
	    exit 1; \
	  fi; \
	done
	@copy=$(PIN_GATES_WORK)/scan_pipe/rtl; \
	rm -rf $$copy; \
	mkdir -p $$(dirname $$copy); \
	cp -r rtl $$copy; \
	for stage in $(PIN_GATES_SCAN_STAGES); do \
	  gated="always_ff @(posedge $${stage}_clk) begin"; \
	  sed -i "s/$$gated/always_ff @(posedge clk) begin/" $$copy/$(PIN_GATES_SCAN_FILE); \
	  if [ "$$(grep -c -F "$$gated" rtl/$(PIN_GATES_SCAN_FILE))" != 1 ] \
	    || [ "$$(grep -c -F "$$gated" $$copy/$(PIN_GATES_SCAN_FILE))" != 0 ]; then \
	    echo "FAIL  pin gates: the $$stage stage was not put on clk in $$copy/$(PIN_GATES_SCAN_FILE)"; \
	    exit 1; \
	  fi; \
	done; \
	if [ "$$(diff rtl/$(PIN_GATES_SCAN_FILE) $$copy/$(PIN_GATES_SCAN_FILE) | grep -c '^>')" != 2 ]; then \
	  echo "FAIL  pin gates: $$copy/$(PIN_GATES_SCAN_FILE) does not differ in exactly the two stage lines"; \
	  exit 1; \
	fi; \
	result=$$(tests/run_pin_gates --rtl $$copy --work $(PIN_GATES_WORK)/scan_pipe/run --bench scan); \
	echo "$$result" | head -n 1; \
	if ! echo "$$result" | grep -q '^FAIL .*PIN GATES SCAN FAIL: '; then \
	  echo "FAIL  pin gates: the scan bench does not fail with the pipeline stages on clk"; \
	  exit 1; \
	fi
	@echo "PASS  pin gates: rtl passes, and each of the five tile banks and the scan pipeline on the free clock fails"
