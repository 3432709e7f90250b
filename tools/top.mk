# musca_top: synthesis with the tile as a black box, layout stages, checks.
# Included at the end of the Makefile, after the tile's rules.

TOP := musca_top
TOP_SYNTH := $(BUILD)/synth/$(TOP)
TOP_DIR := $(BUILD)/$(TOP)
TOP_SDC := constraints/$(TOP).sdc
TOP_RTL := $(COMMON_RTL) $(wildcard rtl/top/*.sv) rtl/tile/$(TILE).sv
TOP_FLOW := $(FLOW_LIB) flow/$(TOP)/settings.tcl flow/$(TOP)/setup.tcl $(TOP_SDC)
TOP_TILE_LEF := $(TILE_VIEWS)/$(TILE).lef
TOP_TILE_LIB := $(TILE_VIEWS)/$(TILE)_ss.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TOP_TILE_LIB)
TOP_SYNTH_CMD = $(SYNTH_TOOL) tools/synth_top.tcl

.PHONY: top synth-top floorplan-top place-top cts-top check-top early-top ci-top picture-top

# synthesis; the tile is a black box timed by its SS view
$(TOP_SYNTH)/$(TOP).v: $(TOP_TILE_LEF) $(call stamp,$(TOP)_synth,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl tools/top.mk)
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	SDC_MODE=layout $(TOP_SYNTH_CMD) $(TOP) $(TOP_SYNTH) $(TOP_SDC) "$(TOP_MACRO_LIBS)" $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 \
		|| { tail -30 $(TOP_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative)' $(TOP_SYNTH)/synth.log

synth-top: $(TOP_SYNTH)/$(TOP).v

# One stage of the top: stage name, input, output base.
define top_stage
	mkdir -p $(TOP_DIR)/logs
	FLOW_DIR=flow/$(TOP) FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) SDC_FILE=$(TOP_SDC) \
		TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
		$(PNR) flow/lib/stage.tcl > $(TOP_DIR)/logs/$(notdir $(3)).log 2>&1 \
		|| { tail -30 $(TOP_DIR)/logs/$(notdir $(3)).log; exit 1; }
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(TOP_DIR)/logs/$(notdir $(3)).log
endef

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_SYNTH)/$(TOP).v $(call stamp,$(TOP)_floorplan,$(TOP_FLOW) flow/$(TOP)/floorplan.tcl)
	$(call top_stage,floorplan,$<,$(basename $@))
	grep '^floorplan:' $(TOP_DIR)/logs/2_1_floorplan.log

$(TOP_DIR)/2_2_macros.odb: $(TOP_DIR)/2_1_floorplan.odb $(call stamp,$(TOP)_macros,$(TOP_FLOW) flow/$(TOP)/macros.tcl)
	$(call top_stage,macros,$<,$(basename $@))

$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/2_2_macros.odb $(call stamp,$(TOP)_pins,$(TOP_FLOW) flow/$(TOP)/pins.tcl)
	$(call top_stage,pins,$<,$(basename $@))

$(TOP_DIR)/2_4_pdn.odb: $(TOP_DIR)/2_3_pins.odb $(call stamp,$(TOP)_pdn,$(TOP_FLOW) flow/$(TOP)/pdn.tcl)
	$(call top_stage,pdn,$<,$(basename $@))

$(TOP_DIR)/2_5_scan.odb: $(TOP_DIR)/2_4_pdn.odb $(call stamp,$(TOP)_scan,$(TOP_FLOW) flow/$(TOP)/scan.tcl)
	$(call top_stage,scan,$<,$(basename $@))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_5_scan.odb $(call stamp,$(TOP)_place,$(TOP_FLOW) flow/$(TOP)/place.tcl)
	$(call top_stage,place,$<,$(basename $@))
	cat $(TOP_DIR)/reports/3_place_units.rpt
	head -4 $(TOP_DIR)/reports/3_place_timing.rpt

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(call stamp,$(TOP)_cts,$(TOP_FLOW) flow/$(TOP)/cts.tcl)
	$(call top_stage,cts,$<,$(basename $@))
	grep -E '^tile clock pins|latency$$|skew$$' $(TOP_DIR)/reports/4_cts_insertion.rpt
	head -4 $(TOP_DIR)/reports/4_cts_timing.rpt

floorplan-top: $(TOP_DIR)/2_5_scan.odb
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb
top: cts-top

# floorplan and scan targets on the placed top
check-top: $(TOP_DIR)/3_place.odb
	CHECK_DEF=$(TOP_DIR)/3_place.def CHECK_SETTINGS=flow/$(TOP)/settings.tcl TILE_LEF=$(TOP_TILE_LEF) \
		$(PNR) flow/checks/check_top.tcl

# sign-off's early checks on the placed DEF
early-top: $(TOP_DIR)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/3_place.def

ci-top: check-top early-top

picture-top: $(TOP_DIR)/3_place.odb
	PICTURE_DEF=$(TOP_DIR)/3_place.def PICTURE_PNG=$(TOP_DIR)/$(TOP)_placed.png TILE_LEF=$(TOP_TILE_LEF) \
		$(VIEW) flow/$(TOP)/picture.tcl
