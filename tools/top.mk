# musca_top: synthesis with the tile as a black box, layout stages, checks.
# Included at the end of the Makefile, after the tile's rules.

TOP := musca_top
TOP_SYNTH := $(BUILD)/synth/$(TOP)
TOP_DIR := $(BUILD)/$(TOP)
TOP_SDC := constraints/$(TOP).sdc
TOP_RTL := $(COMMON_RTL) $(wildcard rtl/top/*.sv) rtl/tile/$(TILE).sv
TOP_FLOW := $(FLOW_LIB) flow/$(TOP)/settings.tcl $(if $(GRADE),flow/$(TOP)/settings_$(GRADE).tcl) flow/$(TOP)/setup.tcl $(TOP_SDC)
TOP_TILE_LEF := $(TILE_VIEWS)/$(TILE).lef
TOP_TILE_LIB := $(TILE_VIEWS)/$(TILE)_ss.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TOP_TILE_LIB)
TOP_SYNTH_CMD = $(SYNTH_TOOL) tools/synth_top.tcl
# The grade's top is release 1.1's: the patched copy that eco-source writes in the grade's build folder.
TOP_SOURCES = $(if $(GRADE),$(addprefix $(ECO_SRC)/,$(TOP_RTL)),$(TOP_RTL))
TOP_SOURCE_STAMP := $(TOP_RTL) $(if $(GRADE),$(RELEASE_11_PATCHES))

.PHONY: top views-top synth-top floorplan-top place-top cts-top route-top eco-top final-top check-top early-top ci-top picture-top scan-in-proof

# synthesis; the tile is a black box timed by its SS view
$(TOP_SYNTH)/$(TOP).v: $(TOP_TILE_LEF) $(if $(GRADE),$(BUILD)/eco/src/.patched) $(call stamp,$(TOP)_synth,$(TOP_SOURCE_STAMP) $(TOP_SDC) tools/synth_top.tcl)
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	SDC_MODE=layout $(TOP_SYNTH_CMD) $(TOP) $(TOP_SYNTH) $(TOP_SDC) "$(TOP_MACRO_LIBS)" $(TOP_SOURCES) > $(TOP_SYNTH)/synth.log 2>&1 \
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

$(TOP_DIR)/2_3_pins.odb: $(TOP_DIR)/2_2_macros.odb $(call stamp,$(TOP)_pins,$(TOP_FLOW) flow/$(TOP)/pins.tcl $(if $(GRADE),views/$(TOP)/$(TOP).lef))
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
	grep -E "^tile clock pins|late |^every|latency$$|skew$$" $(TOP_DIR)/reports/4_cts_insertion.rpt
	head -4 $(TOP_DIR)/reports/4_cts_timing.rpt

floorplan-top: $(TOP_DIR)/2_5_scan.odb
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb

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

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(call stamp,$(TOP)_route,$(TOP_FLOW) flow/$(TOP)/route.tcl)
	$(call top_stage,route,$<,$(basename $@))
	grep -E 'GRT-9010' $(TOP_DIR)/logs/5_route.log || echo "global route: no overflow"
	grep -E 'DRT-0199' $(TOP_DIR)/logs/5_route.log | tail -1
	head -4 $(TOP_DIR)/reports/5_1_grt_repaired_timing.rpt

$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/5_route.odb $(call stamp,$(TOP)_eco,$(TOP_FLOW) flow/$(TOP)/eco.tcl)
	$(call top_stage,eco,$<,$(basename $@))
	head -4 $(TOP_DIR)/reports/5_2_eco_before_timing.rpt $(TOP_DIR)/reports/5_2_eco_timing.rpt

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_2_eco.odb $(call stamp,$(TOP)_final,$(TOP_FLOW) flow/$(TOP)/final.tcl)
	$(call top_stage,final,$<,$(basename $@))
	head -2 $(TOP_DIR)/reports/6_final_clock.rpt
	head -4 $(TOP_DIR)/reports/6_final_timing.rpt

$(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb $(call stamp,$(TOP)_spef,flow/$(TOP)/extract.tcl)
	EXTRACT_DEF=$(TOP_DIR)/6_final.def EXTRACT_SPEF=$@ TILE_LEF=$(TOP_TILE_LEF) $(EXTRACT) flow/$(TOP)/extract.tcl \
		> $(TOP_DIR)/logs/6_spef.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_spef.log; exit 1; }

# The platform has no layout for its fakeram macros, so each gets a cell with only its outline on the
# boundary layer, as the stock flow leaves them empty. Sign-off takes them as black boxes.
TOP_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
$(TOP_DIR)/fakeram_outline.gds: $(TOP_SRAM_LEFS)
	mkdir -p $(TOP_DIR)
	python3 -c 'import re, sys, klayout.db as db; \
		layout = db.Layout(); layout.dbu = 0.001; boundary = layout.layer(100, 0); \
		sizes = [re.search(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M).groups() for lef in sys.argv[2:]]; \
		[layout.create_cell(name).shapes(boundary).insert(db.DBox(0, 0, float(width), float(height))) for name, width, height in sizes]; \
		layout.write(sys.argv[1])' $@ $^

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_DIR)/fakeram_outline.gds $(TILE_DIR)/6_final.gds $(call stamp,$(TOP)_gds,flow/lib/merge_gds.py)
	$(GDS_MERGE) -rd def_file=$(TOP_DIR)/6_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TILE_LEFS) $(TOP_SRAM_LEFS) $(abspath $(TOP_TILE_LEF))" \
		-rd cell_gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(abspath $(TOP_DIR)/fakeram_outline.gds $(TILE_DIR)/6_final.gds)" \
		-r flow/lib/merge_gds.py > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	tail -1 $(TOP_DIR)/logs/6_gds.log

$(TOP_DIR)/$(TOP).png: $(TOP_DIR)/6_final.odb $(call stamp,$(TOP)_picture,flow/$(TOP)/picture.tcl)
	PICTURE_DEF=$(TOP_DIR)/6_final.def PICTURE_PNG=$@ TILE_LEF=$(TOP_TILE_LEF) \
		$(VIEW) flow/$(TOP)/picture.tcl > $(TOP_DIR)/logs/6_picture.log 2>&1

# hand-off views of the top as one macro, one corner a session, from the SDC without port drivers
TOP_VIEWS := $(TOP_DIR)/views
$(TOP_VIEWS)/$(TOP).lef: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TILE_VIEWS)/$(TILE)_ff.lib \
		$(call stamp,$(TOP)_views,$(TOP_FLOW) flow/$(TOP)/views.tcl)
	$(foreach corner,ss tt ff,FLOW_DIR=flow/$(TOP) FLOW_STAGE=views FLOW_CORNER=$(corner) FLOW_INPUT=$< \
		FLOW_OUTPUT=$(TOP_VIEWS)/$(TOP)_$(corner) VIEW_DIR=$(TOP_VIEWS) SDC_FILE=$(TOP_SDC) SDC_NO_PORT_DRIVERS=1 \
		VIEW_SPEF=$(TOP_DIR)/6_final.spef TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
		$(PNR) flow/lib/stage.tcl > $(TOP_DIR)/logs/views_$(corner).log 2>&1 \
		|| { tail -20 $(TOP_DIR)/logs/views_$(corner).log; exit 1; };)
	head -4 $(TOP_VIEWS)/reports/$(TOP)_ss_timing.rpt $(TOP_VIEWS)/reports/$(TOP)_ff_timing.rpt

route-top: $(TOP_DIR)/5_route.odb
eco-top: $(TOP_DIR)/5_2_eco.odb
final-top: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.spef $(TOP_DIR)/$(TOP).png
views-top: $(TOP_VIEWS)/$(TOP).lef
top: final-top views-top

# The top's func false path into the tiles' scan_in rests on this proof on the tile's netlist.
scan-in-proof: $(TILE_DIR)/6_final.odb
	python3 flow/checks/scan_in_proof.py $(TILE_DIR)/6_final.v $(wordlist 2,4,$(TILE_LEFS))
