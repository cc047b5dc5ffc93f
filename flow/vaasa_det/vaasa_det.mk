# vaasa_det, included by the Makefile after its stamps and timed helpers

TOP := build/vaasa_det
TOP_FLOW_DIR := flow/vaasa_det
TOP_RTL := rtl/common/vaasa_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv \
	rtl/common/h_sram.sv rtl/common/obs_sram.sv rtl/common/resid_sram.sv \
	$(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/vaasa_det.sdc
TOP_FLOW := flow/scripts/load.tcl $(PNR_HOOKS) $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/views.tcl $(TOP_SDC) \
	flow/clock_budget.tcl $(TOP_FLOW_DIR)/clock_groups.tcl

# The tile's abstract and timing views, from its own build unless given
TOP_TILE_VIEWS ?= build/det_tile
TOP_PNR := DESIGN=vaasa_det TILE_VIEWS=$(TOP_TILE_VIEWS) $(PNR)
TOP_OPENROAD := DESIGN=vaasa_det TILE_VIEWS=$(TOP_TILE_VIEWS) openroad -threads $(THREADS) -no_splash -exit

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_MACRO_LIBS := $(ASAP7_LIBS)/fakeram7_256x32.lib $(ASAP7_LIBS)/fakeram_256x64.lib \
	$(ASAP7_LIBS)/fakeregfile_128x64.lib $(TOP_TILE_VIEWS)/det_tile_slow.lib

$(TOP)/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) | cmp -s - $@ || printf '%s\n' $(TOP_RTL) > $@

$(TOP)/synth.v: LEVEL_DIR := $(TOP)
$(TOP)/synth.v: $(call stamps,$(TOP_RTL) $(TOP)/sources.f $(TOP_SDC) tools/synth.tcl \
		$(TOP_TILE_VIEWS)/det_tile_slow.lib)
	$(call timed,synth,$(SYNTH) vaasa_det $(TOP_SDC) $(TOP) $(TOP)/sources.f "$(TOP_MACRO_LIBS)")

$(TOP)/floorplan.odb: LEVEL_DIR := $(TOP)
$(TOP)/floorplan.odb: $(call stamps,$(TOP)/synth.v $(TOP_FLOW) $(TOP_FLOW_DIR)/floorplan.tcl \
		$(TOP_TILE_VIEWS)/det_tile.lef)
	$(call timed,floorplan,$(TOP_PNR) $(TOP_FLOW_DIR)/floorplan.tcl)

$(TOP)/pdn.odb: LEVEL_DIR := $(TOP)
$(TOP)/pdn.odb: $(call stamps,$(TOP)/floorplan.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/pdn.tcl)
	$(call timed,pdn,$(TOP_PNR) $(TOP_FLOW_DIR)/pdn.tcl)

$(TOP)/scan.odb: LEVEL_DIR := $(TOP)
$(TOP)/scan.odb: $(call stamps,$(TOP)/pdn.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/scan_swap.tcl)
	$(call timed,scan_swap,$(TOP_PNR) $(TOP_FLOW_DIR)/scan_swap.tcl)

$(TOP)/global_place.odb: LEVEL_DIR := $(TOP)
$(TOP)/global_place.odb: $(call stamps,$(TOP)/scan.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/global_place.tcl)
	$(call timed,global_place,$(TOP_PNR) $(TOP_FLOW_DIR)/global_place.tcl)

$(TOP)/stitched.odb: LEVEL_DIR := $(TOP)
$(TOP)/stitched.odb: $(call stamps,$(TOP)/global_place.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/scan_stitch.tcl)
	$(call timed,scan_stitch,$(TOP_PNR) $(TOP_FLOW_DIR)/scan_stitch.tcl)

$(TOP)/place.odb: LEVEL_DIR := $(TOP)
$(TOP)/place.odb: $(call stamps,$(TOP)/stitched.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/place.tcl)
	$(call timed,place,$(TOP_PNR) $(TOP_FLOW_DIR)/place.tcl)
	@cat $(TOP)/place.rpt

$(TOP)/cts.odb: LEVEL_DIR := $(TOP)
$(TOP)/cts.odb: $(call stamps,$(TOP)/place.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/cts.tcl \
		$(TOP_TILE_VIEWS)/det_tile_fast.lib)
	$(call timed,cts,$(TOP_PNR) $(TOP_FLOW_DIR)/cts.tcl)
	@cat $(TOP)/cts.rpt

$(TOP)/groute.odb: LEVEL_DIR := $(TOP)
$(TOP)/groute.odb: $(call stamps,$(TOP)/cts.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/groute.tcl)
	$(call timed,groute,$(TOP_PNR) $(TOP_FLOW_DIR)/groute.tcl)
	@cat $(TOP)/groute.rpt

$(TOP)/route.odb: LEVEL_DIR := $(TOP)
$(TOP)/route.odb: $(call stamps,$(TOP)/groute.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/route.tcl $(TOP_FLOW_DIR)/group_trim.tcl)
	$(call timed,route,$(TOP_PNR) $(TOP_FLOW_DIR)/route.tcl)
	@cat $(TOP)/route.rpt

# final.def, final.v and the SPEF come with final.odb.
$(TOP)/final.odb: LEVEL_DIR := $(TOP)
$(TOP)/final.odb: $(call stamps,$(TOP)/route.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/final.tcl)
	$(call timed,final,$(TOP_PNR) $(TOP_FLOW_DIR)/final.tcl)
	@cat $(TOP)/final.rpt

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# GDS: the kit's cells and the tile's own GDS where it exists. The SRAMs have
# no layout in the kit, so they stay empty cells (fake.*). Without the
# tile's GDS the tile is an empty cell too, and the log says so.
TOP_TILE_GDS := $(wildcard build/det_tile/final.gds)
TOP_GDS_EMPTY := fake.*$(if $(TOP_TILE_GDS),,|det_tile)
ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_CELL_GDS := $(foreach vt,L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/klayout.lyt: $(call stamps,$(TOP_TILE_VIEWS)/det_tile.lef)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $@ --reference-dir $(TOP) --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach master,fakeram7_256x32 fakeram_256x64 fakeregfile_128x64,$(ASAP7)/lef/$(master).lef) \
		$(abspath $(TOP_TILE_VIEWS)/det_tile.lef)

$(TOP)/final.gds: LEVEL_DIR := $(TOP)
$(TOP)/final.gds: $(call stamps,$(TOP)/final.def $(TOP)/klayout.lyt $(TOP_TILE_GDS))
	@$(if $(TOP_TILE_GDS),,echo "WARNING: build/det_tile/final.gds is missing, so the tiles are empty cells")
	$(call timed,gds,GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=vaasa_det \
		-rd in_def=$(TOP)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_TILE_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -q '^\[ERROR\]' $(TOP)/gds.log

# The IR run fails where a rail is over the specification's share.
$(TOP)/ir_place.rpt: LEVEL_DIR := $(TOP)
$(TOP)/ir_place.rpt: $(call stamps,$(TOP)/place.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/ir.tcl \
		signoff/vaasa_det.limits.toml)
	$(call timed,ir,IR_STAGE=place $(TOP_PNR) $(TOP_FLOW_DIR)/ir.tcl)
	@grep '^IR ' $@

$(TOP)/ir_final.rpt: LEVEL_DIR := $(TOP)
$(TOP)/ir_final.rpt: $(call stamps,$(TOP)/final.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/ir.tcl \
		signoff/vaasa_det.limits.toml)
	$(call timed,ir_final,IR_STAGE=final $(TOP_PNR) $(TOP_FLOW_DIR)/ir.tcl)
	@grep '^IR ' $@

# Routed picture, small: cells and signal wires without the supply mesh
runs/vaasa_det_routed.png: LEVEL_DIR := $(TOP)
runs/vaasa_det_routed.png: $(call stamps,$(TOP)/final.def $(TOP_FLOW_DIR)/picture.tcl)
	$(call timed,picture_routed,DEF=$(TOP)/final.def PICTURE=$@ RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) $(TOP_FLOW_DIR)/picture.tcl)

# The IR run also writes the bumps' feed points for sign-off's [power]
# sources into signoff/vaasa_det.power.toml, which is committed.
.PHONY: power-sources-vaasa_det
power-sources-vaasa_det: $(TOP)/ir_place.rpt
	@head -2 signoff/vaasa_det.power.toml | cut -c1-100

runs/vaasa_det_placed.png: LEVEL_DIR := $(TOP)
runs/vaasa_det_placed.png: $(call stamps,$(TOP)/place.odb $(TOP_FLOW_DIR)/picture.tcl)
	$(call timed,picture,PICTURE=$@ QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) $(TOP_FLOW_DIR)/picture.tcl)

.PHONY: synth-vaasa_det floorplan-vaasa_det place-vaasa_det cts-vaasa_det route-vaasa_det \
	gds-vaasa_det ir-vaasa_det ir-final-vaasa_det picture-vaasa_det check-vaasa_det pins-vaasa_det
synth-vaasa_det: $(TOP)/synth.v
floorplan-vaasa_det: $(TOP)/pdn.odb
place-vaasa_det: $(TOP)/place.odb
cts-vaasa_det: $(TOP)/cts.odb
route-vaasa_det: $(TOP)/final.odb
gds-vaasa_det: $(TOP)/final.gds
ir-final-vaasa_det: $(TOP)/ir_final.rpt
ir-vaasa_det: $(TOP)/ir_place.rpt
picture-vaasa_det: runs/vaasa_det_placed.png runs/vaasa_det_routed.png

# The same targets on the placed and on the routed layout
CHECK_DEF ?= $(TOP)/place.def
check-vaasa_det: $(TOP)/place.odb
	DEF=$(CHECK_DEF) $(TOP_OPENROAD) scripts/check_floorplan_top.tcl > $(TOP)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(FAIL|channel|utilization|chains|check_floorplan_top)' $(TOP)/check_floorplan.log; exit $$status

# The routed top's pins against the table in the integration notes, which
# fixes them from release to release, and the check itself against a copy
# with one pin a track away. The stream ports' registers stay at their pins.
PORT_REGISTER_REACH := 15
pins-vaasa_det: $(TOP)/final.odb
	scripts/pin_table --def $(TOP)/final.def --pins --name vaasa_det --update doc/integration.rst --check
	tests/run_pin_check $(TOP)/final.def $(TOP)/pin_check
	scripts/port_distance $(TOP)/final.def --ports '^(obs_|chan_|soft_|rst_n$$)' \
		--limit $(PORT_REGISTER_REACH) > $(TOP)/port_distance.txt; status=$$?; \
		grep -E '^(FAIL|PASS|[a-z_]+: )' $(TOP)/port_distance.txt; exit $$status

$(TOP)/cell_counts.txt: $(TOP)/synth.v
CELL_REPORTS += $(TOP)/cell_counts.txt

# Flat timing of the top with the routed tiles' netlist and parasitics, in
# func and shift at both corners. It fails on negative slack, and on any
# input that is missing, the tile's routed views included.
FLAT := build/flat_timing
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_TILE_NETLIST ?= build/det_tile/final.v
FLAT_TILE_SPEF_DIR ?= build/det_tile

.PHONY: flat-timing
flat-timing:
	@test -f build/det_tile/VIEWS_READY || { echo "flat-timing: build/det_tile/VIEWS_READY is missing, so the tile has no routed views"; exit 1; }
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.txt
	@for mode in func shift; do for corner in slow fast; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_DIR)/det_tile_$$corner.spef FLAT_REPORT=$(FLAT)/$${mode}_$$corner.txt \
		$(PNR) scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 \
		|| { tail -5 $(FLAT)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(FLAT)/func_slow.txt $(FLAT)/func_fast.txt $(FLAT)/shift_slow.txt $(FLAT)/shift_fast.txt | tee $(FLAT)/summary.txt
	@! grep -E '(setup|hold) -[0-9]' $(FLAT)/summary.txt > /dev/null || { echo "flat-timing: negative slack"; exit 1; }

# Clock balance: the tile's insertion on the routed tile, and the block's
# insertion and every register group's offset from the tiles in the routed
# top with its tiles, each at SS, TT and FF, against the published budgets
# and the balance target. Bad copies of the figures must fail the check.
BALANCE := build/balance
BALANCE_TOP ?= $(TOP)

.PHONY: balance-check
balance-check:
	@test -f build/det_tile/VIEWS_READY || { echo "balance-check: build/det_tile/VIEWS_READY is missing"; exit 1; }
	@mkdir -p $(BALANCE)
	@rm -f $(BALANCE)/*.txt $(BALANCE)/*.log
	@for corner in slow typical fast; do \
		ARRIVAL_DRIVER=0 ARRIVAL_CORNER=$$corner DESIGN=det_tile $(PNR) scripts/clock_arrival.tcl \
		> $(BALANCE)/tile_$$corner.log 2>&1 || { tail -5 $(BALANCE)/tile_$$corner.log; exit 1; }; \
		BALANCE_CORNER=$$corner BALANCE_TOP_NETLIST=$(BALANCE_TOP)/final.v BALANCE_TOP_SPEF=$(BALANCE_TOP)/final.spef \
		BALANCE_TILE_NETLIST=build/det_tile/final.v BALANCE_TILE_SPEF=build/det_tile/det_tile_$$corner.spef \
		BALANCE_REPORT=$(BALANCE)/top_$$corner.txt $(PNR) scripts/clock_balance.tcl \
		> $(BALANCE)/top_$$corner.log 2>&1 || { tail -5 $(BALANCE)/top_$$corner.log; exit 1; }; \
	done
	scripts/balance_summary --budget flow/clock_budget.tcl --sdc $(TOP_SDC) --dir $(BALANCE) | tee $(BALANCE)/summary.txt
	tests/run_balance_check $(BALANCE) flow/clock_budget.tcl $(TOP_SDC) $(BALANCE)/bad

# Equivalence of the routed netlist against the RTL, with the tile and the
# SRAMs as black boxes
EQUIV_TOP := $(TOP)/equiv
TOP_EQUIV_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(ASAP7_LIBS)/asap7sc7p5t_$(group))) \
	$(TOP_MACRO_LIBS)

.PHONY: equiv-vaasa_det
equiv-vaasa_det: $(TOP)/final.v $(TOP)/synth.v
	$(EQUIV_LAYOUT) vaasa_det $(TOP)/final.v $(EQUIV_TOP) $(TOP)/sources.f $(TOP)/stages \
		"det_tile fakeram7_256x32 fakeram_256x64 fakeregfile_128x64" "$(TOP_EQUIV_LIBS)" \
		> $(TOP)/equiv.log 2>&1 || { tail -20 $(TOP)/equiv.log; exit 1; }
	@tail -3 $(TOP)/equiv.log

# Measurements on the routed top that the closure record quotes. They are
# not sign-off steps. The extraction gap reads sign-off's parasitics from
# its last whole run of the top, so it runs after signoff-vaasa_det.
$(TOP)/hold_census.txt: $(TOP)/final.odb scripts/hold_census.tcl
	CENSUS_REPORT=$@ $(TOP_PNR) scripts/hold_census.tcl > $(TOP)/hold_census.log 2>&1 \
		|| { tail -20 $(TOP)/hold_census.log; exit 1; }

SIGNOFF_TOP_SPEF_DIR ?= build/signoff/vaasa_det/parasitics

.PHONY: hold-census extraction-gap
hold-census: $(TOP)/hold_census.txt
	@grep '^hold_census' $<

extraction-gap: $(TOP)/final.odb $(TOP)/final.spef
	@for pair in slow:SS fast:FF; do corner=$${pair%:*}; spef=$(SIGNOFF_TOP_SPEF_DIR)/$${pair#*:}.spef; \
		test -f $$spef || { echo "extraction-gap: $$spef is missing"; exit 1; }; \
		GAP_CORNER=$$corner GAP_SPEFS="$(TOP)/final.spef $$spef" \
		GAP_REPORT=$(TOP)/extraction_gap_$$corner.txt $(TOP_PNR) scripts/extraction_gap.tcl \
		> $(TOP)/extraction_gap_$$corner.log 2>&1 || { tail -20 $(TOP)/extraction_gap_$$corner.log; exit 1; }; \
		grep '^extraction_gap' $(TOP)/extraction_gap_$$corner.log; \
	done
