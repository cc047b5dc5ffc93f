# vaasa_det_eco, the τ floor as an ECO on the routed top of the same build,
# included by the Makefile after the top's own rules

ECO := build/vaasa_det_eco
ECO_FLOW_DIR := flow/vaasa_det_eco
ECO_PNR := ECO_DIR=$(ECO) $(TOP_PNR)


# Synthesis of the patched RTL, which equivalence and sign-off compare the
# ECO's netlist with. The layout is not built from it.
$(ECO)/synth.v: LEVEL_DIR := $(ECO)
$(ECO)/synth.v: $(call stamps,$(ECO)/sources.f $(TOP_RTL) $(wildcard eco/*.patch) $(TOP_SDC) tools/synth.tcl \
		$(TOP_TILE_VIEWS)/det_tile_slow.lib)
	$(call timed,synth,$(SYNTH) vaasa_det $(TOP_SDC) $(ECO) $(ECO)/sources.f "$(TOP_MACRO_LIBS)")

# The ECO on the routed database, then its views
$(ECO)/eco.odb: LEVEL_DIR := $(ECO)
$(ECO)/eco.odb: $(call stamps,$(TOP)/final.odb $(TOP_FLOW) $(ECO_FLOW_DIR)/eco.tcl)
	@mkdir -p $(ECO)
	$(call timed,eco,$(ECO_PNR) $(ECO_FLOW_DIR)/eco.tcl)
	@grep '^eco: ' $(ECO)/eco.log | tail -4
	@cat $(ECO)/eco.rpt

$(ECO)/final.odb: LEVEL_DIR := $(ECO)
$(ECO)/final.odb: $(call stamps,$(ECO)/eco.odb $(TOP_FLOW) $(ECO_FLOW_DIR)/final.tcl)
	$(call timed,final,$(ECO_PNR) $(ECO_FLOW_DIR)/final.tcl)
	@cat $(ECO)/final.rpt

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb

# Cells and nets that differ from the start
$(ECO)/changes.txt: $(call stamps,$(TOP)/final.def $(ECO)/final.def scripts/def_diff)
	scripts/def_diff $(TOP)/final.def $(ECO)/final.def --list > $@
	@grep -v '^ ' $@

$(ECO)/klayout.lyt: $(call stamps,$(TOP_TILE_VIEWS)/det_tile.lef)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $@ --reference-dir $(ECO) --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach master,fakeram7_256x32 fakeram_256x64 fakeregfile_128x64,$(ASAP7)/lef/$(master).lef) \
		$(abspath $(TOP_TILE_VIEWS)/det_tile.lef)

$(ECO)/final.gds: LEVEL_DIR := $(ECO)
$(ECO)/final.gds: $(call stamps,$(ECO)/final.def $(ECO)/klayout.lyt $(TOP_TILE_GDS))
	@$(if $(TOP_TILE_GDS),,echo "WARNING: build/det_tile/final.gds is missing, so the tiles are empty cells")
	$(call timed,gds,GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=vaasa_det \
		-rd in_def=$(ECO)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_TILE_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@! grep -q '^\[ERROR\]' $(ECO)/gds.log

# The abstract must equal the top's, since no pin or blockage moved.
$(ECO)/vaasa_det.lef: $(ECO)/final.odb $(ECO_FLOW_DIR)/abstract.tcl
	$(ECO_PNR) $(ECO_FLOW_DIR)/abstract.tcl > $(ECO)/abstract.log 2>&1 || { tail -20 $(ECO)/abstract.log; exit 1; }

eco-lef-vaasa_det_eco: $(ECO)/vaasa_det.lef $(TOP)/vaasa_det.lef
	@diff -q $(TOP)/vaasa_det.lef $(ECO)/vaasa_det.lef > /dev/null \
		&& echo "PASS  the ECO's abstract equals the top's, $$(md5sum < $(ECO)/vaasa_det.lef | cut -c1-8)" \
		|| { echo "FAIL  the ECO's abstract differs from the top's"; diff $(TOP)/vaasa_det.lef $(ECO)/vaasa_det.lef | head -20; exit 1; }

# Picture of the changed corner of the collector's output registers
runs/vaasa_det_eco_region.png: LEVEL_DIR := $(ECO)
runs/vaasa_det_eco_region.png: $(call stamps,$(ECO)/final.def $(ECO_FLOW_DIR)/picture.tcl)
	$(call timed,picture,DEF=$(ECO)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) $(ECO_FLOW_DIR)/picture.tcl)

# Equivalence of the ECO's netlist with the patched RTL
.PHONY: balance-check-eco synth-vaasa_det_eco eco-vaasa_det_eco gds-vaasa_det_eco equiv-vaasa_det_eco pins-vaasa_det_eco eco-lef-vaasa_det_eco \
	flat-timing-eco scan-shift-eco floorplan-vaasa_det_eco slvt-vaasa_det_eco picture-vaasa_det_eco
synth-vaasa_det_eco: $(ECO)/synth.v
eco-vaasa_det_eco: $(ECO)/final.odb $(ECO)/changes.txt
gds-vaasa_det_eco: $(ECO)/final.gds
picture-vaasa_det_eco: runs/vaasa_det_eco_region.png

equiv-vaasa_det_eco: $(ECO)/final.v $(ECO)/synth.v
	$(EQUIV_LAYOUT) vaasa_det $(ECO)/final.v $(ECO)/equiv $(ECO)/sources.f $(ECO)/stages \
		"det_tile fakeram7_256x32 fakeram_256x64 fakeregfile_128x64" "$(TOP_EQUIV_LIBS)" \
		> $(ECO)/equiv.log 2>&1 || { tail -20 $(ECO)/equiv.log; exit 1; }
	@tail -3 $(ECO)/equiv.log

# The own checks of the routed top, on the ECO's layout
pins-vaasa_det_eco: $(ECO)/final.odb
	scripts/pin_table --def $(ECO)/final.def --pins --name vaasa_det --update doc/integration.rst --check
	tests/run_pin_check $(ECO)/final.def $(ECO)/pin_check
	scripts/port_distance $(ECO)/final.def --ports '^(obs_|chan_|soft_|rst_n$$)' \
		--limit $(PORT_REGISTER_REACH) > $(ECO)/port_distance.txt; status=$$?; \
		grep -E '^(FAIL|PASS|[a-z_]+: )' $(ECO)/port_distance.txt; exit $$status

floorplan-vaasa_det_eco: $(ECO)/final.odb
	DEF=$(ECO)/final.def $(TOP_OPENROAD) scripts/check_floorplan_top.tcl > $(ECO)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(FAIL|channel|utilization|chains|check_floorplan_top)' $(ECO)/check_floorplan.log; exit $$status
	$(MAKE) --no-print-directory pins-vaasa_det_eco
	$(MAKE) --no-print-directory eco-lef-vaasa_det_eco

slvt-vaasa_det_eco: $(ECO)/final.odb
	scripts/slvt_share $(ECO)/final.def

flat-timing-eco: $(ECO)/final.odb
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO)/flat_timing \
		FLAT_TOP_NETLIST=$(ECO)/final.v FLAT_TOP_SPEF=$(ECO)/final.spef

balance-check-eco: $(ECO)/final.odb
	$(MAKE) --no-print-directory balance-check BALANCE=$(ECO)/balance BALANCE_TOP=$(ECO)

scan-shift-eco: $(ECO)/final.odb
	tests/run_scan_shift --top-def $(ECO)/final.def
