# Vaasa-DET build. Tool commands are in tools/tools.mk.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

STAMPS := build/stamps
FORCE:

# A stamp's date moves only when its file's content does, so a stage runs
# again when an input changed, not when it was merely written or touched.
stamps = $(patsubst %,$(STAMPS)/%.md5,$(1))
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# Stage runs: $(call timed,NAME,COMMAND) logs to the level's folder and
# keeps the wall time of the run beside the log.
timed = @echo "$(LEVEL_DIR): $(1)"; start=$$(date +%s); \
	$(2) > $(LEVEL_DIR)/$(1).log 2>&1 || { tail -20 $(LEVEL_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LEVEL_DIR)/$(1).time

# det_tile
TILE := build/det_tile
TILE_RTL := rtl/common/vaasa_pkg.sv rtl/tile/tile_pkg.sv rtl/common/clock_gate.sv \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv)))
TILE_SDC := constraints/det_tile.sdc
TILE_FLOW := flow/scripts/load.tcl flow/det_tile/settings.tcl $(TILE_SDC)
TILE_PNR := DESIGN=det_tile SDC_SCAN_EN_FREE=1 $(PNR)

$(TILE)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TILE_RTL) | cmp -s - $@ || printf '%s\n' $(TILE_RTL) > $@

$(TILE)/synth.v: LEVEL_DIR := $(TILE)
$(TILE)/synth.v: $(call stamps,$(TILE_RTL) $(TILE)/sources.f $(TILE_SDC) tools/synth.tcl)
	$(call timed,synth,$(SYNTH) det_tile $(TILE_SDC) $(TILE) $(TILE)/sources.f)

$(TILE)/floorplan.odb: LEVEL_DIR := $(TILE)
$(TILE)/floorplan.odb: $(call stamps,$(TILE)/synth.v $(TILE_FLOW) \
		flow/scripts/floorplan.tcl flow/det_tile/pin_order.tcl)
	$(call timed,floorplan,$(TILE_PNR) flow/scripts/floorplan.tcl)

$(TILE)/pdn.odb: LEVEL_DIR := $(TILE)
$(TILE)/pdn.odb: $(call stamps,$(TILE)/floorplan.odb $(TILE_FLOW) flow/scripts/pdn.tcl)
	$(call timed,pdn,$(TILE_PNR) flow/scripts/pdn.tcl)

$(TILE)/scan.odb: LEVEL_DIR := $(TILE)
$(TILE)/scan.odb: $(call stamps,$(TILE)/pdn.odb $(TILE_FLOW) flow/scripts/scan_swap.tcl)
	$(call timed,scan_swap,$(TILE_PNR) flow/scripts/scan_swap.tcl)

$(TILE)/global_place.odb: LEVEL_DIR := $(TILE)
$(TILE)/global_place.odb: $(call stamps,$(TILE)/scan.odb $(TILE_FLOW) flow/scripts/global_place.tcl)
	$(call timed,global_place,$(TILE_PNR) flow/scripts/global_place.tcl)

$(TILE)/stitched.odb: LEVEL_DIR := $(TILE)
$(TILE)/stitched.odb: $(call stamps,$(TILE)/global_place.odb $(TILE_FLOW) flow/scripts/scan_stitch.tcl)
	$(call timed,scan_stitch,$(TILE_PNR) flow/scripts/scan_stitch.tcl)

$(TILE)/placed.odb: LEVEL_DIR := $(TILE)
$(TILE)/placed.odb: $(call stamps,$(TILE)/stitched.odb $(TILE_FLOW) flow/scripts/place.tcl)
	$(call timed,place,$(TILE_PNR) flow/scripts/place.tcl)

TILE_VIEWS := $(TILE)/det_tile.lef $(foreach corner,slow fast typical,$(TILE)/det_tile_$(corner).lib)

$(TILE)/det_tile_%.lib: LEVEL_DIR := $(TILE)
$(TILE)/det_tile_%.lib: $(call stamps,$(TILE)/placed.odb $(TILE_FLOW) flow/scripts/views.tcl)
	$(call timed,views_$*,VIEW_CORNER=$* SDC_NO_DRIVERS=1 $(TILE_PNR) flow/scripts/views.tcl)

$(TILE)/det_tile.lef: $(TILE)/det_tile_slow.lib

runs/det_tile_placed.png: LEVEL_DIR := $(TILE)
runs/det_tile_placed.png: $(call stamps,$(TILE)/placed.odb flow/scripts/picture.tcl)
	$(call timed,picture,DEF=$(TILE)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/scripts/picture.tcl)

.PHONY: synth-det_tile floorplan-det_tile place-det_tile views-det_tile picture-det_tile check-det_tile
synth-det_tile: $(TILE)/synth.v
floorplan-det_tile: $(TILE)/pdn.odb
place-det_tile: $(TILE)/placed.odb
views-det_tile: $(TILE_VIEWS)
picture-det_tile: runs/det_tile_placed.png

check-det_tile: $(TILE)/placed.odb
	scripts/slvt_share $(TILE)/placed.def
	scripts/check_floorplan --def $(TILE)/placed.def --settings flow/det_tile/settings.tcl \
		--chains $(TILE)/scan_chains.txt

$(TILE)/cell_counts.txt: $(TILE)/synth.v

# Cell counts per unit of every level
CELL_REPORTS += $(TILE)/cell_counts.txt

.PHONY: cells
.SECONDEXPANSION:
cells: $$(CELL_REPORTS)
	@for report in $(CELL_REPORTS); do echo "== $$report"; cat $$report; done

include flow/vaasa_det/vaasa_det.mk
