# Release 1.5: release 1.4's design built again from its RTL in an outline derived from the
# low-power tile. Included by the Makefile after the SRAM gates' rules. The layout rules run in the
# low-power build (GRADE=lp), whose folder holds the tile; the targets below call make with GRADE=lp.

COMPACT := musca_top_compact
COMPACT_BUILD := $(ROOT_BUILD)/lp
COMPACT_DIR := $(COMPACT_BUILD)/$(COMPACT)
COMPACT_SIGNOFF := $(ROOT_BUILD)/signoff/$(COMPACT)
COMPACT_DESIGN := designs/$(COMPACT).json
COMPACT_FLOW_DIR := flow/$(COMPACT)

.PHONY: compact-synth compact-place compact-cts compact-route compact compact-checks check-compact-pins signoff-compact \
	handoff-compact doc-pictures-compact scan-shift-top-compact sram-timing-compact

# release 1.4's synthesis of the twice-patched RTL
compact-synth: lp-eco-synth

compact-place: compact-synth
	$(MAKE) GRADE=lp $(COMPACT_DIR)/3_place.odb

compact-cts: compact-synth
	$(MAKE) GRADE=lp $(COMPACT_DIR)/4_cts.odb

compact-route: compact-synth
	$(MAKE) GRADE=lp $(COMPACT_DIR)/5_route.odb

# the routed top, its extraction, GDS, picture and views
compact: compact-synth
	$(MAKE) GRADE=lp $(COMPACT_DIR)/6_final.gds $(COMPACT_DIR)/6_final.spef $(COMPACT_DIR)/$(TOP).png \
		$(COMPACT_DIR)/views/$(TOP).lef

ifeq ($(GRADE),lp)

COMPACT_COMMON := $(TOP_FLOW) $(COMPACT_FLOW_DIR)/settings.tcl $(COMPACT_FLOW_DIR)/setup.tcl
compact_flow = $(COMPACT_COMMON) $(COMPACT_FLOW_DIR)/$(1).tcl flow/$(TOP)/$(1).tcl $(2)

define compact_stage
	mkdir -p $(COMPACT_DIR)/logs
	FLOW_DIR=$(COMPACT_FLOW_DIR) FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) SDC_FILE=$(TOP_SDC) \
		TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
		$(PNR) flow/lib/stage.tcl > $(COMPACT_DIR)/logs/$(notdir $(3)).log 2>&1 \
		|| { tail -30 $(COMPACT_DIR)/logs/$(notdir $(3)).log; exit 1; }
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(COMPACT_DIR)/logs/$(notdir $(3)).log
endef

$(COMPACT_DIR)/2_1_floorplan.odb: $(LP_ECO_SYNTH)/$(TOP).v $(TOP_TILE_LEF) $(call stamp,$(COMPACT)_floorplan,$(call compact_flow,floorplan))
	$(call compact_stage,floorplan,$<,$(basename $@))
	grep '^floorplan:' $(COMPACT_DIR)/logs/2_1_floorplan.log

$(COMPACT_DIR)/2_2_macros.odb: $(COMPACT_DIR)/2_1_floorplan.odb $(call stamp,$(COMPACT)_macros,$(call compact_flow,macros))
	$(call compact_stage,macros,$<,$(basename $@))

$(COMPACT_DIR)/2_3_pins.odb: $(COMPACT_DIR)/2_2_macros.odb $(call stamp,$(COMPACT)_pins,$(COMPACT_COMMON) $(COMPACT_FLOW_DIR)/pins.tcl views/$(TOP)/$(TOP).lef)
	$(call compact_stage,pins,$<,$(basename $@))
	grep '^pins:' $(COMPACT_DIR)/logs/2_3_pins.log

$(COMPACT_DIR)/2_4_pdn.odb: $(COMPACT_DIR)/2_3_pins.odb $(call stamp,$(COMPACT)_pdn,$(call compact_flow,pdn))
	$(call compact_stage,pdn,$<,$(basename $@))

$(COMPACT_DIR)/2_5_scan.odb: $(COMPACT_DIR)/2_4_pdn.odb $(call stamp,$(COMPACT)_scan,$(call compact_flow,scan))
	$(call compact_stage,scan,$<,$(basename $@))

$(COMPACT_DIR)/3_place.odb: $(COMPACT_DIR)/2_5_scan.odb $(call stamp,$(COMPACT)_place,$(call compact_flow,place,$(COMPACT_FLOW_DIR)/enables.tcl))
	$(call compact_stage,place,$<,$(basename $@))
	cat $(COMPACT_DIR)/reports/3_place_units.rpt
	head -4 $(COMPACT_DIR)/reports/3_place_timing.rpt
	cat $(COMPACT_DIR)/reports/3_place_enables.rpt

$(COMPACT_DIR)/4_cts.odb: $(COMPACT_DIR)/3_place.odb $(call stamp,$(COMPACT)_cts,$(COMPACT_COMMON) $(COMPACT_FLOW_DIR)/cts.tcl $(COMPACT_FLOW_DIR)/enables.tcl)
	$(call compact_stage,cts,$<,$(basename $@))
	grep -E "^tile clock pins|late |^every|latency$$|skew$$" $(COMPACT_DIR)/reports/4_cts_insertion.rpt
	grep -E '^cts: .*(clocked|beside)' $(COMPACT_DIR)/logs/4_cts.log
	head -4 $(COMPACT_DIR)/reports/4_cts_timing.rpt
	cat $(COMPACT_DIR)/reports/4_cts_enables.rpt

$(COMPACT_DIR)/5_route.odb: $(COMPACT_DIR)/4_cts.odb $(call stamp,$(COMPACT)_route,$(call compact_flow,route,$(COMPACT_FLOW_DIR)/enables.tcl))
	$(call compact_stage,route,$<,$(basename $@))
	grep -E 'GRT-9010' $(COMPACT_DIR)/logs/5_route.log || echo "global route: no overflow"
	grep -E 'DRT-0199' $(COMPACT_DIR)/logs/5_route.log | tail -1
	head -4 $(COMPACT_DIR)/reports/5_1_grt_repaired_timing.rpt
	cat $(COMPACT_DIR)/reports/5_route_enables.rpt

$(COMPACT_DIR)/5_2_eco.odb: $(COMPACT_DIR)/5_route.odb $(call stamp,$(COMPACT)_eco,$(call compact_flow,eco))
	$(call compact_stage,eco,$<,$(basename $@))
	head -4 $(COMPACT_DIR)/reports/5_2_eco_before_timing.rpt $(COMPACT_DIR)/reports/5_2_eco_timing.rpt

$(COMPACT_DIR)/6_final.odb: $(COMPACT_DIR)/5_2_eco.odb $(call stamp,$(COMPACT)_final,$(call compact_flow,final,$(COMPACT_FLOW_DIR)/enables.tcl))
	$(call compact_stage,final,$<,$(basename $@))
	head -2 $(COMPACT_DIR)/reports/6_final_clock.rpt
	head -4 $(COMPACT_DIR)/reports/6_final_timing.rpt
	cat $(COMPACT_DIR)/reports/6_final_enables.rpt

$(COMPACT_DIR)/6_final.spef: $(COMPACT_DIR)/6_final.odb $(call stamp,$(COMPACT)_spef,flow/$(TOP)/extract.tcl)
	EXTRACT_DEF=$(COMPACT_DIR)/6_final.def EXTRACT_SPEF=$@ TILE_LEF=$(TOP_TILE_LEF) $(EXTRACT) flow/$(TOP)/extract.tcl \
		> $(COMPACT_DIR)/logs/6_spef.log 2>&1 || { tail -20 $(COMPACT_DIR)/logs/6_spef.log; exit 1; }

$(COMPACT_DIR)/6_final.gds: $(COMPACT_DIR)/6_final.odb $(TOP_DIR)/fakeram_outline.gds $(TILE_DIR)/6_final.gds $(call stamp,$(COMPACT)_gds,flow/lib/merge_gds.py)
	$(GDS_MERGE) -rd def_file=$(COMPACT_DIR)/6_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TILE_LEFS) $(TOP_SRAM_LEFS) $(abspath $(TOP_TILE_LEF))" \
		-rd cell_gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(abspath $(TOP_DIR)/fakeram_outline.gds $(TILE_DIR)/6_final.gds)" \
		-r flow/lib/merge_gds.py > $(COMPACT_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(COMPACT_DIR)/logs/6_gds.log; exit 1; }
	tail -1 $(COMPACT_DIR)/logs/6_gds.log

$(COMPACT_DIR)/$(TOP).png: $(COMPACT_DIR)/6_final.odb $(call stamp,$(COMPACT)_picture,flow/$(TOP)/picture.tcl)
	PICTURE_DEF=$(COMPACT_DIR)/6_final.def PICTURE_PNG=$@ TILE_LEF=$(TOP_TILE_LEF) \
		$(VIEW) flow/$(TOP)/picture.tcl > $(COMPACT_DIR)/logs/6_picture.log 2>&1

# the top's hand-off views, one corner a session, as for release 1.3's top
$(COMPACT_DIR)/views/$(TOP).lef: $(COMPACT_DIR)/6_final.odb $(COMPACT_DIR)/6_final.spef $(TILE_VIEWS)/$(TILE)_ff.lib \
		$(call stamp,$(COMPACT)_views,$(call compact_flow,views))
	$(foreach corner,ss tt ff,FLOW_DIR=$(COMPACT_FLOW_DIR) FLOW_STAGE=views FLOW_CORNER=$(corner) FLOW_INPUT=$< \
		FLOW_OUTPUT=$(COMPACT_DIR)/views/$(TOP)_$(corner) VIEW_DIR=$(COMPACT_DIR)/views SDC_FILE=$(TOP_SDC) SDC_NO_PORT_DRIVERS=1 \
		VIEW_SPEF=$(COMPACT_DIR)/6_final.spef TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
		$(PNR) flow/lib/stage.tcl > $(COMPACT_DIR)/logs/views_$(corner).log 2>&1 \
		|| { tail -20 $(COMPACT_DIR)/logs/views_$(corner).log; exit 1; };)
	head -4 $(COMPACT_DIR)/views/reports/$(TOP)_ss_timing.rpt $(COMPACT_DIR)/views/reports/$(TOP)_ff_timing.rpt

endif

# floorplan and scan targets on the placed compact top, with its own settings
.PHONY: check-compact-placed
check-compact-placed:
	$(call check_input,placed compact top,$(COMPACT_DIR)/3_place.def $(COMPACT_FLOW_DIR)/settings.tcl,$(COMPACT_DIR)/3_place.def)
	CHECK_DEF=$(COMPACT_DIR)/3_place.def CHECK_SETTINGS=$(COMPACT_FLOW_DIR)/settings.tcl TILE_LEF=$(CHECK_TILE_LEF) \
		$(PNR) flow/checks/check_top.tcl

# The top's abstract against release 1.3's, whose signal pins are release 1.1's (views/musca_top): every
# pin where the derived outline puts it.
COMPACT_HELD_CURVE_BOTTOM := $(shell sed -n 's/^set held_curve_bottom //p' $(COMPACT_FLOW_DIR)/settings.tcl)
check-compact-pins:
	$(call check_input,compact pins,$(COMPACT_DIR)/views/$(TOP).lef,$(COMPACT_DIR)/6_final.def)
	python3 flow/checks/lef_pins_derived.py views/$(TOP)/$(TOP).lef $(COMPACT_DIR)/views/$(TOP).lef \
		$(COMPACT_DIR)/6_final.def views/$(TILE)_lp/$(TILE).lef $(COMPACT_HELD_CURVE_BOTTOM)

# The project's own checks on the compact top, each reading its build folder, sign-off folder, views,
# settings and design file: those across the hierarchy, the pins against release 1.3's, the grid's drop
# on the placed top, the SRAM clocks against their chip enables, the scan shift through every chain,
# the simulations of the twice-patched RTL, and the SRAMs' timing listing.
COMPACT_CHECK_VARS := GRADE=lp TOP_DIR=$(COMPACT_DIR) TOP_SIGNOFF=$(COMPACT_SIGNOFF) CHECKS=$(COMPACT_BUILD)/checks_compact \
	DESIGN_JSON=$(COMPACT_DESIGN) TOP_VIEWS=$(COMPACT_DIR)/views TOP_SETTINGS=$(COMPACT_FLOW_DIR)/settings.tcl \
	GRID_FLOW_DIR=$(COMPACT_FLOW_DIR)
compact-checks:
	$(MAKE) -k $(COMPACT_CHECK_VARS) own-checks check-compact-pins check-grid check-sram-clock scan-shift-top-compact \
		reset-xcheck-lp-eco link-latency-lp-eco sram-timing-compact

scan-shift-top-compact:
	$(call check_input,scan shift,$(COMPACT_DIR)/6_final.v $(COMPACT_BUILD)/$(TILE)/6_final.v,$(COMPACT_DIR)/6_final.def)
	BUILD=$(COMPACT_BUILD)/scan_shift/$(COMPACT) tests/scan_shift/run.sh "$(COMPACT_DIR)/6_final.v $(COMPACT_BUILD)/$(TILE)/6_final.v" $(TOP) 17

sram-timing-compact:
	$(call check_input,SRAM timing,$(COMPACT_DIR)/6_final.odb $(COMPACT_SIGNOFF)/parasitics,$(COMPACT_DIR)/6_final.def)
	$(MAKE) GRADE=lp sram-timing SRAM_TIMING_ODB=$(COMPACT_DIR)/6_final.odb SRAM_TIMING_PARASITICS=$(COMPACT_SIGNOFF)/parasitics \
		SRAM_TIMING_OUT=$(COMPACT_BUILD)/sram_timing/compact

# The low-power tile, the compact top from the twice-patched RTL, its sign-off and the project's own
# checks. Each step runs whatever the one before it gave, and the target fails at the end if any of
# them failed.
signoff-compact:
	$(MAKE) GRADE=lp tile
	$(MAKE) compact
	status=0; \
	signoff run signoff/$(COMPACT).toml || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) GRADE=lp power-tables TOP_SIGNOFF=$(COMPACT_SIGNOFF) CHECKS=$(COMPACT_BUILD)/checks_compact \
		POWER=$(COMPACT_BUILD)/power_compact || status=1; \
	exit $$status

# Hand-off of release 1.5: release 1.3's list of top files, from the compact top's database, with a
# manifest. The tile's hand-off is release 1.3's.
handoff-compact:
	test -s $(COMPACT_SIGNOFF)/parasitics/SS.spef || { echo "handoff: no sign-off parasitics in $(COMPACT_SIGNOFF); run make signoff-compact first"; exit 1; }
	rm -rf $(COMPACT_BUILD)/handoff_compact $(COMPACT_BUILD)/handoff_compact_work
	$(MAKE) GRADE=lp HANDOFF=$(COMPACT_BUILD)/handoff_compact HANDOFF_WORK=$(COMPACT_BUILD)/handoff_compact_work handoff-compact-files

.PHONY: handoff-compact-files
handoff-compact-files:
	$(call handoff_level,$(TOP),$(COMPACT_DIR),$(COMPACT_SIGNOFF),TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB),$(COMPACT))
	python3 flow/lib/handoff_manifest.py --grade compact $(HANDOFF)

doc-pictures-compact:
	$(MAKE) GRADE=lp $(COMPACT_DIR)/$(TOP).png
	convert $(COMPACT_DIR)/$(TOP).png -resize 900x -strip -colors 64 doc/images/$(COMPACT).png
