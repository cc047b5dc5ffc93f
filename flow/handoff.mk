# Hand-off views for chip integration, gathered in $(HANDOFF) and read back
#
# The views come from the routed layouts in HANDOFF_TILE and HANDOFF_TOP.
# From release 1.4 the top's views are the ECO's. With the default folders
# make first builds what is stale there. Any other
# folder (a kept copy of a run) is taken as it is: its files are plain
# prerequisites with no rule, so nothing of the flow runs.

HANDOFF ?= build/handoff
HANDOFF_TILE ?= $(TILE)
HANDOFF_TOP ?= $(ECO)
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

$(TOP)/vaasa_det.lef: $(TOP)/final.odb flow/vaasa_det/abstract.tcl
	DESIGN=vaasa_det $(PNR) flow/vaasa_det/abstract.tcl > $(TOP)/abstract.log 2>&1 || { tail -20 $(TOP)/abstract.log; exit 1; }

# The tile's views from its own run. The floorplan writes its pin order.
$(TILE)/pin_order.txt: $(TILE)/floorplan.odb

HANDOFF_TILE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),det_tile_$(corner).lib det_tile_$(corner).spef) det_tile.lef

$(addprefix $(HANDOFF)/det_tile/,$(HANDOFF_TILE_VIEWS)): $(HANDOFF)/det_tile/%: $(HANDOFF_TILE)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_tile/det_tile.gds: $(HANDOFF_TILE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_tile/det_tile.v: $(HANDOFF_TILE)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/det_tile/det_tile_pin_order.txt: $(HANDOFF_TILE)/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# The top: its GDS holds the tiles' layout, its LEF is the routed abstract.
$(HANDOFF)/vaasa_det/vaasa_det.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vaasa_det/vaasa_det.lef: $(HANDOFF_TOP)/vaasa_det.lef
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_TOP_PNR = DESIGN=vaasa_det HANDOFF_TOP=$(HANDOFF_TOP) $(PNR)
HANDOFF_LOG := $(HANDOFF)/log

$(HANDOFF)/vaasa_det/vaasa_det.v: $(HANDOFF_TOP)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOG)
	HANDOFF_NETLIST=$@ $(HANDOFF_TOP_PNR) flow/handoff/netlist.tcl > $(HANDOFF_LOG)/netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOG)/netlist.log; exit 1; }

# One session a corner, each from the final database
$(HANDOFF)/vaasa_det/vaasa_det_%.spef: $(HANDOFF_TOP)/final.odb flow/handoff/spef.tcl
	@mkdir -p $(@D) $(HANDOFF_LOG)
	HANDOFF_SPEF=$@ $(HANDOFF_TOP_PNR) flow/handoff/spef.tcl > $(HANDOFF_LOG)/spef_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOG)/spef_$*.log; exit 1; }

# Constraints of each mode, with the reference register of the port budgets
# resolved on the routed top. The slacks that the source constraints give
# there go beside the readback, which must find the same.
$(HANDOFF)/vaasa_det/vaasa_det_%.sdc: $(HANDOFF_TOP)/final.odb $(TOP_SDC) flow/handoff/sdc.tcl $(HANDOFF)/det_tile/det_tile.lef \
		$(foreach corner,slow fast,$(HANDOFF)/vaasa_det/vaasa_det_$(corner).spef $(HANDOFF)/det_tile/det_tile_$(corner).lib)
	@mkdir -p $(@D) $(HANDOFF_LOG) $(HANDOFF)/readback
	HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_SPEF_DIR=$(@D) HANDOFF_SLACKS=$(HANDOFF)/readback/source_slacks_$*.txt \
		TILE_VIEWS=$(HANDOFF)/det_tile $(HANDOFF_TOP_PNR) flow/handoff/sdc.tcl > $(HANDOFF_LOG)/sdc_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOG)/sdc_$*.log; exit 1; }

HANDOFF_FILES := $(addprefix $(HANDOFF)/det_tile/,$(HANDOFF_TILE_VIEWS) det_tile.gds det_tile.v det_tile_pin_order.txt) \
	$(addprefix $(HANDOFF)/vaasa_det/,vaasa_det.gds vaasa_det.lef vaasa_det.v \
		$(foreach corner,$(HANDOFF_CORNERS),vaasa_det_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),vaasa_det_$(mode).sdc))

# Readback
# Each check runs in a fresh session and writes one PASS or FAIL line. A
# check that stops without its line, or fails to run, counts as FAIL.
READBACK := $(HANDOFF)/readback
readback = { $(2); } > $(READBACK)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -E '^(PASS|FAIL)  ' $(READBACK)/$(1).log | tail -1); \
	if [ $$status -ne 0 ] && [ "$${line%%  *}" != FAIL ]; then line="FAIL  $(1)  stopped with status $$status, see $(READBACK)/$(1).log"; fi; \
	if [ -z "$$line" ]; then line="FAIL  $(1)  gave no result, see $(READBACK)/$(1).log"; fi; \
	echo "$$line" > $@

# KLayout's Python module
PYTHON_EXE ?= python3
READBACK_LAYOUT = $(PYTHON_EXE) scripts/readback_layout
READBACK_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TOP_PIN_SIDES := 'obs_*=west' 'rst_n=west' 'core_clk=west' 'scan_en=west' 'scan_in*=west' \
	'chan_*=north' 'soft_*=east' 'scan_out*=east'

$(READBACK)/det_tile_lef.txt: $(HANDOFF)/det_tile/det_tile.lef $(HANDOFF)/det_tile/det_tile_pin_order.txt \
		$(HANDOFF_TILE)/final.def scripts/readback_layout
	@mkdir -p $(@D)
	@$(call readback,det_tile_lef,$(READBACK_LAYOUT) --label "det_tile LEF" --cell det_tile \
		--def $(HANDOFF_TILE)/final.def --lef $< --pin-order $(HANDOFF)/det_tile/det_tile_pin_order.txt \
		--pin-layers M5 --pin-edges south --obs-layers M1 M2 M3 M4 M5 --supply-layers M5)

$(READBACK)/det_tile_gds.txt: $(HANDOFF)/det_tile/det_tile.gds $(HANDOFF_TILE)/final.def scripts/readback_layout
	@mkdir -p $(@D)
	@$(call readback,det_tile_gds,$(READBACK_LAYOUT) --label "det_tile GDS" --cell det_tile \
		--def $(HANDOFF_TILE)/final.def --gds $< --lyt $(READBACK_LYT) --pin-layers M5 --pin-edges south)

$(READBACK)/vaasa_det_lef.txt: $(HANDOFF)/vaasa_det/vaasa_det.lef $(HANDOFF_TOP)/final.def scripts/readback_layout
	@mkdir -p $(@D)
	@$(call readback,vaasa_det_lef,$(READBACK_LAYOUT) --label "vaasa_det LEF" --cell vaasa_det \
		--def $(HANDOFF_TOP)/final.def --lef $< --pin-layers M4 M5 --sides $(TOP_PIN_SIDES) \
		--obs-layers M1 M2 M3 M4 M5 M6 M7 M8 M9 --supply-layers M8 M9)

$(READBACK)/vaasa_det_gds.txt: $(HANDOFF)/vaasa_det/vaasa_det.gds $(HANDOFF_TOP)/final.def scripts/readback_layout
	@mkdir -p $(@D)
	@$(call readback,vaasa_det_gds,$(READBACK_LAYOUT) --label "vaasa_det GDS" --cell vaasa_det \
		--def $(HANDOFF_TOP)/final.def --gds $< --lyt $(READBACK_LYT) --pin-layers M4 M5 --sides $(TOP_PIN_SIDES) \
		--instances det_tile=8 fakeram7_256x32=6 fakeram_256x64=4 fakeregfile_128x64=8 --merged det_tile)

# The tile's Liberty at each corner against its routed netlist and SPEF
$(READBACK)/det_tile_lib_%.txt: $(HANDOFF)/det_tile/det_tile_%.lib $(HANDOFF)/det_tile/det_tile_%.spef \
		$(HANDOFF)/det_tile/det_tile.v constraints/det_tile.sdc scripts/readback_liberty.tcl
	@mkdir -p $(@D)
	@$(call readback,det_tile_lib_$*,export READBACK_CORNER=$* TILE_NETLIST=$(HANDOFF)/det_tile/det_tile.v \
		READBACK_TABLE=$(READBACK)/det_tile_lib_$*.tcl; \
		READBACK_ROLE=layout TILE_SPEF=$(HANDOFF)/det_tile/det_tile_$*.spef sta -no_splash -exit scripts/readback_liberty.tcl \
		&& READBACK_ROLE=model TILE_LIB=$< sta -no_splash -exit scripts/readback_liberty.tcl)

# The top netlist with each mode's constraints
$(READBACK)/vaasa_det_netlist_%.txt: $(HANDOFF)/vaasa_det/vaasa_det_%.sdc $(HANDOFF)/vaasa_det/vaasa_det.v \
		$(foreach corner,slow fast,$(HANDOFF)/vaasa_det/vaasa_det_$(corner).spef $(HANDOFF)/det_tile/det_tile_$(corner).lib) \
		scripts/readback_netlist.tcl
	@mkdir -p $(@D)
	@$(call readback,vaasa_det_netlist_$*,READBACK_MODE=$* HANDOFF_DIR=$(HANDOFF) \
		SOURCE_SLACKS=$(READBACK)/source_slacks_$*.txt sta -no_splash -exit scripts/readback_netlist.tcl)

# The pin tables of the integration notes against the delivered layout
$(READBACK)/det_tile_pin_table.txt: $(HANDOFF)/det_tile/det_tile.lef $(HANDOFF_TILE)/final.def doc/integration.rst \
		scripts/pin_table
	@mkdir -p $(@D)
	@$(call readback,det_tile_pin_table,scripts/pin_table --def $(HANDOFF_TILE)/final.def --lef $< \
		--name det_tile --update doc/integration.rst --check)

$(READBACK)/vaasa_det_pin_table.txt: $(HANDOFF)/vaasa_det/vaasa_det.lef $(HANDOFF_TOP)/final.def doc/integration.rst \
		scripts/pin_table
	@mkdir -p $(@D)
	@$(call readback,vaasa_det_pin_table,scripts/pin_table --def $(HANDOFF_TOP)/final.def --lef $< --pins \
		--name vaasa_det --update doc/integration.rst --check)

READBACK_CHECKS := det_tile_lef det_tile_gds $(foreach corner,$(HANDOFF_CORNERS),det_tile_lib_$(corner)) \
	det_tile_pin_table vaasa_det_lef vaasa_det_gds $(foreach mode,$(HANDOFF_MODES),vaasa_det_netlist_$(mode)) \
	vaasa_det_pin_table

$(HANDOFF)/readback.txt: $(foreach check,$(READBACK_CHECKS),$(READBACK)/$(check).txt)
	cat $^ > $@

# Sources
# A folder given on the command line must hold the routed run's files before
# anything is copied. The default folders are built by their own rules.
HANDOFF_SOURCES := $(if $(filter-out $(TILE),$(HANDOFF_TILE)),$(addprefix $(HANDOFF_TILE)/,final.gds final.def \
		final.v pin_order.txt $(HANDOFF_TILE_VIEWS))) \
	$(if $(filter-out $(TOP) $(ECO),$(HANDOFF_TOP)),$(addprefix $(HANDOFF_TOP)/,final.gds final.def final.odb vaasa_det.lef))

.PHONY: handoff handoff-sources
handoff-sources:
	@missing=0; for file in $(HANDOFF_SOURCES); do \
		test -f $$file || { echo "handoff: $$file is missing"; missing=1; }; done; exit $$missing

$(HANDOFF_FILES) $(foreach check,$(READBACK_CHECKS),$(READBACK)/$(check).txt): | handoff-sources

handoff: $(HANDOFF_FILES) $(HANDOFF)/readback.txt
	@cat $(HANDOFF)/readback.txt
	@! grep -q '^FAIL' $(HANDOFF)/readback.txt || { echo "handoff: a readback check failed"; exit 1; }
