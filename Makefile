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
# Units that synthesis builds whole behind their own ports: the register
# file's read ports select among all 32 entries, as the architecture fixes
# them, although the lanes' address registers load constant low bits at L = 2
# and 4, which synthesis would otherwise take as fixed.
TILE_SEALED := tile_register_file
TILE_FLOW := flow/scripts/load.tcl $(PNR_HOOKS) flow/det_tile/settings.tcl $(TILE_SDC)
TILE_PNR := DESIGN=det_tile SDC_SCAN_EN_FREE=1 $(PNR)

$(TILE)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TILE_RTL) | cmp -s - $@ || printf '%s\n' $(TILE_RTL) > $@

$(TILE)/synth.v: LEVEL_DIR := $(TILE)
$(TILE)/synth.v: $(call stamps,$(TILE_RTL) $(TILE)/sources.f $(TILE_SDC) tools/synth.tcl)
	$(call timed,synth,SYNTH_SEALED="$(TILE_SEALED)" $(SYNTH) det_tile $(TILE_SDC) $(TILE) $(TILE)/sources.f)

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

$(TILE)/cts.odb: LEVEL_DIR := $(TILE)
$(TILE)/cts.odb: $(call stamps,$(TILE)/placed.odb $(TILE_FLOW) flow/scripts/cts.tcl)
	$(call timed,cts,$(TILE_PNR) flow/scripts/cts.tcl)

$(TILE)/global_route.odb: LEVEL_DIR := $(TILE)
$(TILE)/global_route.odb: $(call stamps,$(TILE)/cts.odb $(TILE_FLOW) flow/scripts/global_route.tcl)
	$(call timed,global_route,$(TILE_PNR) flow/scripts/global_route.tcl)

$(TILE)/routed.odb: LEVEL_DIR := $(TILE)
$(TILE)/routed.odb: $(call stamps,$(TILE)/global_route.odb $(TILE_FLOW) flow/scripts/route.tcl)
	$(call timed,route,$(TILE_PNR) flow/scripts/route.tcl)

$(TILE)/recovered.odb: LEVEL_DIR := $(TILE)
$(TILE)/recovered.odb: $(call stamps,$(TILE)/routed.odb $(TILE_FLOW) flow/scripts/recover.tcl)
	$(call timed,recover,$(TILE_PNR) flow/scripts/recover.tcl)

$(TILE)/final.odb: LEVEL_DIR := $(TILE)
$(TILE)/final.odb: $(call stamps,$(TILE)/recovered.odb $(TILE_FLOW) flow/scripts/finish.tcl)
	$(call timed,finish,$(TILE_PNR) flow/scripts/finish.tcl)

$(TILE)/final.def $(TILE)/final.v: $(TILE)/final.odb

# GDS: the routed DEF merged with the kit's cell layouts by the flow's
# KLayout script. The technology file names its LEFs from the DEF's folder.
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ASAP7_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ASAP7_LEFS) --reference-dir $(TILE)

$(TILE)/final.gds: LEVEL_DIR := $(TILE)
$(TILE)/final.gds: $(call stamps,$(TILE)/final.def) $(TILE)/klayout.lyt
	$(call timed,gds,klayout -zz -rd design_name=det_tile -rd in_def=$(TILE)/final.def \
		-rd in_files="$(ASAP7_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(TILE)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -q '^\[ERROR\]' $(TILE)/gds.log

# Views of the routed tile for the top, one corner a session, with the
# SPEF of each corner
TILE_VIEWS := $(TILE)/det_tile.lef $(foreach corner,slow fast typical,$(TILE)/det_tile_$(corner).lib)

$(TILE)/det_tile_%.lib: LEVEL_DIR := $(TILE)
$(TILE)/det_tile_%.lib: $(call stamps,$(TILE)/final.odb $(TILE_FLOW) flow/scripts/views.tcl)
	$(call timed,views_$*,VIEW_CORNER=$* SDC_NO_DRIVERS=1 $(TILE_PNR) flow/scripts/views.tcl)

$(TILE)/det_tile.lef $(TILE)/det_tile_slow.spef: $(TILE)/det_tile_slow.lib
$(TILE)/det_tile_%.spef: $(TILE)/det_tile_%.lib ;

$(TILE)/VIEWS_READY: $(TILE_VIEWS)
	date -u '+det_tile routed views written %Y-%m-%d %H:%M UTC' > $@

# Equivalence of the final netlist with the RTL, scan_en held low and the
# scan outputs taken off both sides
TILE_EQUIV_LIBS := $(foreach vt,LVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))

$(TILE)/equiv.log: LEVEL_DIR := $(TILE)
$(TILE)/equiv.log: $(call stamps,$(TILE)/final.v $(TILE)/sources.f $(TILE_RTL) tools/equiv.sh)
	$(call timed,equiv,$(EQUIV_LAYOUT) det_tile $(TILE)/final.v $(TILE)/equiv $(TILE)/sources.f \
		$(TILE)/stages "" "$(TILE_EQUIV_LIBS)")

runs/det_tile_routed.png: LEVEL_DIR := $(TILE)
runs/det_tile_routed.png: $(call stamps,$(TILE)/final.def flow/scripts/picture.tcl)
	$(call timed,picture,DEF=$(TILE)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/scripts/picture.tcl)

runs/det_tile_placed.png: LEVEL_DIR := $(TILE)
runs/det_tile_placed.png: $(call stamps,$(TILE)/placed.odb flow/scripts/picture.tcl)
	$(call timed,picture_placed,DEF=$(TILE)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -exit flow/scripts/picture.tcl)

.PHONY: synth-det_tile floorplan-det_tile place-det_tile cts-det_tile route-det_tile recover-det_tile final-det_tile \
	gds-det_tile views-det_tile equiv-det_tile picture-det_tile check-det_tile
synth-det_tile: $(TILE)/synth.v
floorplan-det_tile: $(TILE)/pdn.odb
place-det_tile: $(TILE)/placed.odb
cts-det_tile: $(TILE)/cts.odb
route-det_tile: $(TILE)/routed.odb
recover-det_tile: $(TILE)/recovered.odb
final-det_tile: $(TILE)/final.odb
gds-det_tile: $(TILE)/final.gds
views-det_tile: $(TILE)/VIEWS_READY
equiv-det_tile: $(TILE)/equiv.log
picture-det_tile: runs/det_tile_routed.png runs/det_tile_placed.png

check-det_tile: $(TILE)/placed.odb
	scripts/slvt_share $(TILE)/placed.def
	scripts/check_floorplan --def $(TILE)/placed.def --settings flow/det_tile/settings.tcl \
		--chains $(TILE)/scan_chains.txt

# Route-guide usage at global route, over the die and the register file
$(TILE)/congestion.txt: LEVEL_DIR := $(TILE)
$(TILE)/congestion.txt: $(call stamps,$(TILE)/global_route.odb scripts/congestion_map.tcl scripts/congestion_png)
	DESIGN=det_tile DB=$(TILE)/global_route.odb UNIT=u_register_file. CONGESTION_CSV=$(TILE)/congestion.csv \
		$(PNR) scripts/congestion_map.tcl > $(TILE)/congestion.log 2>&1 || { tail -5 $(TILE)/congestion.log; exit 1; }
	grep '^congestion_map:' $(TILE)/congestion.log > $@
	scripts/congestion_png $(TILE)/congestion.csv runs/det_tile_congestion.png >> $@
	@cat $@

.PHONY: congestion-det_tile
congestion-det_tile: $(TILE)/congestion.txt

$(TILE)/cell_counts.txt: $(TILE)/synth.v

# Cell counts per unit of every level
CELL_REPORTS += $(TILE)/cell_counts.txt

.PHONY: cells
.SECONDEXPANSION:
cells: $$(CELL_REPORTS)
	@for report in $(CELL_REPORTS); do echo "== $$report"; cat $$report; done

include flow/vaasa_det/vaasa_det.mk
include flow/vaasa_det_eco/eco.mk
include flow/lanes.mk
include flow/handoff.mk
include tests/tests.mk
include eco/eco.mk
include ci.mk

# Tile power on the workload: sign-off's power check alone on the routed
# tile, in a folder of its own, and its per-instance table summed by unit
# (scripts/power_breakdown). POWER_LABEL names the layout in the table, and
# POWER_LAYOUT can name a copy of a candidate's layout folder.
POWER_DIR ?= build/power/tile
POWER_LABEL ?= det_tile
POWER_LAYOUT ?= $(TILE)
.PHONY: power-det_tile
power-det_tile: $(POWER_LAYOUT)/final.def
	@mkdir -p $(dir $(POWER_DIR))
	signoff run signoff/det_tile.toml -D layout=$(POWER_LAYOUT) --only power -j $(THREADS) --out $(POWER_DIR) > $(POWER_DIR).log 2>&1 || { tail -5 $(POWER_DIR).log; exit 1; }
	grep -q 'PASS  power' $(POWER_DIR).log
	scripts/power_breakdown $(POWER_DIR) --label "$(POWER_LABEL)" --csv $(POWER_DIR)/breakdown.csv | tee $(POWER_DIR)/breakdown.rst

# Mean clock arrival at the routed tile's registers at each corner
.PHONY: arrival-det_tile
arrival-det_tile: $(TILE)/VIEWS_READY
	@for corner in slow typical fast; do \
		ARRIVAL_CORNER=$$corner DESIGN=det_tile $(PNR) scripts/clock_arrival.tcl > $(TILE)/arrival_$$corner.log 2>&1 \
		|| { tail -5 $(TILE)/arrival_$$corner.log; exit 1; }; \
		grep '^clock_arrival:' $(TILE)/arrival_$$corner.log; \
	done | tee $(TILE)/arrival.txt

# Block power as sign-off counts it and by the specification's method, from
# the release run's folders. A top run of the power check alone counts the
# tiles at zero, because it finds no whole tile run on the same GDS: add
# BLOCK_POWER_FLAGS=--uncounted-tiles for such folders.
BLOCK_POWER_TOP ?= build/signoff/vaasa_det_eco
BLOCK_POWER_TILE ?= build/signoff/det_tile
BLOCK_POWER_FLAGS ?=
BLOCK_POWER_TABLE ?= build/block_power.rst
.PHONY: block-power
block-power:
	@rm -f $(BLOCK_POWER_TABLE)
	scripts/block_power $(BLOCK_POWER_TOP) $(BLOCK_POWER_TILE) $(BLOCK_POWER_FLAGS) --out $(BLOCK_POWER_TABLE)
