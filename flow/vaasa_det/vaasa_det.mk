# vaasa_det, included by the Makefile after its stamps and timed helpers

TOP := build/vaasa_det
TOP_FLOW_DIR := flow/vaasa_det
TOP_RTL := rtl/common/vaasa_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv \
	rtl/common/h_sram.sv rtl/common/obs_sram.sv rtl/common/resid_sram.sv \
	$(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/vaasa_det.sdc
TOP_FLOW := flow/scripts/load.tcl $(TOP_FLOW_DIR)/settings.tcl $(TOP_FLOW_DIR)/views.tcl $(TOP_SDC)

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

$(TOP)/place.odb: LEVEL_DIR := $(TOP)
$(TOP)/place.odb: $(call stamps,$(TOP)/pdn.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/place.tcl)
	$(call timed,place,$(TOP_PNR) $(TOP_FLOW_DIR)/place.tcl)

# The IR run fails where a rail is over the specification's share.
$(TOP)/ir_place.rpt: LEVEL_DIR := $(TOP)
$(TOP)/ir_place.rpt: $(call stamps,$(TOP)/place.odb $(TOP_FLOW) $(TOP_FLOW_DIR)/ir.tcl \
		signoff/vaasa_det.limits.toml)
	$(call timed,ir,IR_STAGE=place $(TOP_PNR) $(TOP_FLOW_DIR)/ir.tcl)
	@grep '^IR ' $@

runs/vaasa_det_placed.png: LEVEL_DIR := $(TOP)
runs/vaasa_det_placed.png: $(call stamps,$(TOP)/place.odb $(TOP_FLOW_DIR)/picture.tcl)
	$(call timed,picture,PICTURE=$@ QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) $(TOP_FLOW_DIR)/picture.tcl)

.PHONY: synth-vaasa_det floorplan-vaasa_det place-vaasa_det ir-vaasa_det picture-vaasa_det check-vaasa_det
synth-vaasa_det: $(TOP)/synth.v
floorplan-vaasa_det: $(TOP)/pdn.odb
place-vaasa_det: $(TOP)/place.odb
ir-vaasa_det: $(TOP)/ir_place.rpt
picture-vaasa_det: runs/vaasa_det_placed.png

check-vaasa_det: $(TOP)/place.odb
	DEF=$(TOP)/place.def $(TOP_OPENROAD) scripts/check_floorplan_top.tcl > $(TOP)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(FAIL|channel|utilization|check_floorplan_top)' $(TOP)/check_floorplan.log; exit $$status

$(TOP)/cell_counts.txt: $(TOP)/synth.v
CELL_REPORTS += $(TOP)/cell_counts.txt
