# Hand-off views for chip integration, gathered in build/handoff

HANDOFF := build/handoff

$(TOP)/vaasa_det.lef: $(TOP)/final.odb flow/vaasa_det/abstract.tcl
	DESIGN=vaasa_det $(PNR) flow/vaasa_det/abstract.tcl > $(TOP)/abstract.log 2>&1 || { tail -20 $(TOP)/abstract.log; exit 1; }

HANDOFF_FILES := \
	$(TILE)/final.gds $(TILE)/det_tile.lef $(TILE)/pin_order.txt \
	$(TILE)/det_tile_slow.lib $(TILE)/det_tile_fast.lib $(TILE)/det_tile_typical.lib \
	$(TILE)/det_tile_slow.spef $(TILE)/det_tile_fast.spef $(TILE)/det_tile_typical.spef \
	$(TOP)/final.gds $(TOP)/vaasa_det.lef $(TOP)/final.v $(TOP)/final.spef \
	constraints/vaasa_det.sdc constraints/det_tile.sdc

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF)/det_tile $(HANDOFF)/vaasa_det
	cp $(filter $(TILE)/%,$^) constraints/det_tile.sdc $(HANDOFF)/det_tile/
	cp $(TOP)/final.gds $(HANDOFF)/vaasa_det/vaasa_det.gds
	cp $(TOP)/final.v $(HANDOFF)/vaasa_det/vaasa_det.v
	cp $(TOP)/final.spef $(HANDOFF)/vaasa_det/vaasa_det.spef
	cp $(TOP)/vaasa_det.lef constraints/vaasa_det.sdc $(HANDOFF)/vaasa_det/
	mv $(HANDOFF)/det_tile/final.gds $(HANDOFF)/det_tile/det_tile.gds
	@ls -l $(HANDOFF)/det_tile $(HANDOFF)/vaasa_det
