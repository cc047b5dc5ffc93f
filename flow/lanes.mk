# Cell counts of both levels at each accepted lane count, for the sizing
# record in runs/. Each count is a separate synthesis in build/lanes/.

LANE_COUNTS := 2 3 4
LANE_DIR := build/lanes
.PRECIOUS: $(LANE_DIR)/L%/det_tile/sources.f

$(LANE_DIR)/L%/det_tile/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+VAASA_LANES=$* $(TILE_RTL) | cmp -s - $@ || printf '%s\n' +define+VAASA_LANES=$* $(TILE_RTL) > $@

$(LANE_DIR)/L%/det_tile/synth.v: $(LANE_DIR)/L%/det_tile/sources.f $(call stamps,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl)
	$(SYNTH) det_tile $(TILE_SDC) $(@D) $< > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: lane-counts
lane-counts: $(foreach lanes,$(LANE_COUNTS),$(LANE_DIR)/L$(lanes)/det_tile/synth.v)
	@for lanes in $(LANE_COUNTS); do echo "== det_tile at L = $$lanes"; cat $(LANE_DIR)/L$$lanes/det_tile/cell_counts.txt; done
