# Release 1.1: the CQI back-off, a functional ECO on release 1.0's routed top.
# Included by the Makefile after the top's rules.

ECO := musca_top_eco
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(RELEASE_11_PATCHES)
ECO_COPIED := rtl tb model tests/cases
ECO_INPUTS := $(shell find $(ECO_COPIED) -type f | sort)

.PHONY: eco-source eco-synth eco-stage

# The patched copy of the RTL, model, cases and testbench. Release 1.0's files stay as they are.
$(ECO_SRC)/.patched: $(call stamp,$(ECO)_source,$(ECO_INPUTS) $(ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(patch) &&) true
	touch $@

eco-source: $(ECO_SRC)/.patched

# synthesis of the patched RTL, as release 1.0's top was synthesized
ECO_SYNTH := $(BUILD)/eco/synth
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SRC)/.patched $(TOP_TILE_LEF) $(call stamp,$(ECO)_synth,$(TOP_SDC) tools/synth_top.tcl)
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	SDC_MODE=layout $(TOP_SYNTH_CMD) $(TOP) $(ECO_SYNTH) $(TOP_SDC) "$(TOP_MACRO_LIBS)" $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative)' $(ECO_SYNTH)/synth.log

eco-synth: $(ECO_SYNTH)/$(TOP).v

# The ECO stage on release 1.0's routed top, then the final database, extraction, GDS and picture
ECO_DIR := $(BUILD)/$(ECO)
ECO_FLOW := $(TOP_FLOW) $(wildcard flow/$(ECO)/*.tcl)
ECO_LEFS := $(wordlist 2,4,$(TILE_LEFS)) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF)

define eco_stage
	mkdir -p $(ECO_DIR)/logs
	FLOW_DIR=flow/$(ECO) FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) SDC_FILE=$(TOP_SDC) \
		TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) ECO_PLAN=$(ECO_DIR)/plan.tcl \
		$(PNR) flow/lib/stage.tcl > $(ECO_DIR)/logs/$(notdir $(3)).log 2>&1 \
		|| { tail -30 $(ECO_DIR)/logs/$(notdir $(3)).log; exit 1; }
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(ECO_DIR)/logs/$(notdir $(3)).log
endef

$(ECO_DIR)/plan.tcl: $(ECO_SYNTH)/$(TOP).v $(TOP_SYNTH)/$(TOP).v $(TOP_DIR)/6_final.odb $(call stamp,$(ECO)_plan,flow/$(ECO)/cones.py)
	mkdir -p $(ECO_DIR)
	python3 flow/$(ECO)/cones.py $(TOP_SYNTH)/$(TOP).v $(ECO_SYNTH)/$(TOP).v $(TOP_DIR)/6_final.v $@ $(PLATFORM_DIR)/lib/NLDM $(ECO_LEFS) \
		> $(ECO_DIR)/plan.log || { cat $(ECO_DIR)/plan.log; exit 1; }
	head -1 $(ECO_DIR)/plan.log

$(ECO_DIR)/5_3_backoff.odb: $(TOP_DIR)/6_final.odb $(ECO_DIR)/plan.tcl $(call stamp,$(ECO)_backoff,$(ECO_FLOW))
	$(call eco_stage,backoff,$<,$(basename $@))
	grep '^eco:' $(ECO_DIR)/logs/5_3_backoff.log | grep -v 'clocked with'
	head -4 $(ECO_DIR)/reports/5_3_backoff_before_timing.rpt $(ECO_DIR)/reports/5_3_backoff_timing.rpt

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_3_backoff.odb $(call stamp,$(ECO)_final,$(ECO_FLOW))
	$(call eco_stage,final,$<,$(basename $@))
	head -4 $(ECO_DIR)/reports/6_final_timing.rpt

eco-stage: $(ECO_DIR)/5_3_backoff.odb

$(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb $(call stamp,$(ECO)_spef,flow/$(TOP)/extract.tcl)
	EXTRACT_DEF=$(ECO_DIR)/6_final.def EXTRACT_SPEF=$@ TILE_LEF=$(TOP_TILE_LEF) $(EXTRACT) flow/$(TOP)/extract.tcl \
		> $(ECO_DIR)/logs/6_spef.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_spef.log; exit 1; }

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(TOP_DIR)/fakeram_outline.gds $(TILE_DIR)/6_final.gds $(call stamp,$(ECO)_gds,flow/lib/merge_gds.py)
	$(GDS_MERGE) -rd def_file=$(ECO_DIR)/6_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TILE_LEFS) $(TOP_SRAM_LEFS) $(abspath $(TOP_TILE_LEF))" \
		-rd cell_gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(abspath $(TOP_DIR)/fakeram_outline.gds $(TILE_DIR)/6_final.gds)" \
		-r flow/lib/merge_gds.py > $(ECO_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }
	tail -1 $(ECO_DIR)/logs/6_gds.log

$(ECO_DIR)/$(TOP).png: $(ECO_DIR)/6_final.odb $(call stamp,$(ECO)_picture,flow/$(TOP)/picture.tcl)
	PICTURE_DEF=$(ECO_DIR)/6_final.def PICTURE_PNG=$@ TILE_LEF=$(TOP_TILE_LEF) \
		$(VIEW) flow/$(TOP)/picture.tcl > $(ECO_DIR)/logs/6_picture.log 2>&1

# The ECO's area before and after, from the added cells' bounding box
$(ECO_DIR)/area_after.png: $(ECO_DIR)/6_final.odb $(call stamp,$(ECO)_area,flow/$(ECO)/picture_area.tcl)
	$(foreach side,after before,PICTURE_DEF=$(if $(filter before,$(side)),$(TOP_DIR),$(ECO_DIR))/6_final.def \
		PICTURE_PNG=$(ECO_DIR)/area_$(side).png PICTURE_CELLS=$(ECO_DIR)/reports/5_3_backoff_added.rpt TILE_LEF=$(TOP_TILE_LEF) \
		$(VIEW) flow/$(ECO)/picture_area.tcl > $(ECO_DIR)/logs/area_$(side).log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/area_$(side).log; exit 1; };)

# The top's hand-off views, written from the ECO's layout as for release 1.0's top
ECO_VIEWS := $(ECO_DIR)/views
$(ECO_VIEWS)/$(TOP).lef: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(TILE_VIEWS)/$(TILE)_ff.lib \
		$(call stamp,$(ECO)_views,$(TOP_FLOW) flow/$(TOP)/views.tcl)
	$(foreach corner,ss tt ff,FLOW_DIR=flow/$(TOP) FLOW_STAGE=views FLOW_CORNER=$(corner) FLOW_INPUT=$< \
		FLOW_OUTPUT=$(ECO_VIEWS)/$(TOP)_$(corner) VIEW_DIR=$(ECO_VIEWS) SDC_FILE=$(TOP_SDC) SDC_NO_PORT_DRIVERS=1 \
		VIEW_SPEF=$(ECO_DIR)/6_final.spef TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
		$(PNR) flow/lib/stage.tcl > $(ECO_DIR)/logs/views_$(corner).log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/views_$(corner).log; exit 1; };)
	head -4 $(ECO_VIEWS)/reports/$(TOP)_ss_timing.rpt $(ECO_VIEWS)/reports/$(TOP)_ff_timing.rpt

.PHONY: eco eco-final views-eco picture-eco
eco-final: $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.spef $(ECO_DIR)/$(TOP).png
views-eco: $(ECO_VIEWS)/$(TOP).lef
picture-eco: $(ECO_DIR)/area_after.png
eco: eco-final views-eco picture-eco

# The [frozen] except list of the ECO's configuration: the swept cells and the new clock sinks
.PHONY: eco-except
eco-except: $(ECO_DIR)/5_3_backoff.odb
	python3 flow/$(ECO)/except_list.py $(ECO_DIR)/reports/5_3_backoff_removed.rpt $(ECO_DIR)/plan.tcl flow/$(ECO)/settings.tcl signoff/$(ECO)_except.toml

# The project's own checks on the ECO's top: timing across the hierarchy, the views against flat
# timing, link tracks, SLVT share, utilization, idle power from the patched RTL's workload and the
# tiles' current, then the scan shift through every chain and the RTL simulations on the copy.
ECO_SIGNOFF := $(BUILD)/signoff/$(ECO)
.PHONY: eco-own-checks scan-shift-eco reset-xcheck-eco link-latency-eco eco-checks
eco-own-checks:
	$(MAKE) own-checks TOP_DIR=$(ECO_DIR) TOP_SIGNOFF=$(ECO_SIGNOFF) CHECKS=$(BUILD)/checks_eco DESIGN_JSON=designs/$(ECO).json

scan-shift-eco:
	BUILD=$(BUILD)/scan_shift/$(ECO) tests/scan_shift/run.sh "$(ECO_DIR)/6_final.v $(TILE_DIR)/6_final.v" $(TOP) 17

reset-xcheck-eco: eco-source
	BUILD=$(BUILD)/reset_xcheck_eco tests/reset_xcheck/run.sh $(ECO_SRC)/rtl

link-latency-eco: eco-source
	BUILD=$(BUILD)/link_latency_eco tests/link_latency/run.sh $(ECO_SRC)/rtl

eco-checks: eco-own-checks scan-shift-eco reset-xcheck-eco link-latency-eco

# Pictures for the documents: the routed top after the ECO, and cell maps of the ECO's area with the
# removed cells in blue before and the added cells in red after
.PHONY: doc-eco-pictures
doc-eco-pictures: $(ECO_DIR)/area_after.png $(ECO_DIR)/$(TOP).png
	convert $(ECO_DIR)/$(TOP).png -resize 900x -strip -colors 64 doc/images/$(ECO).png
	python3 flow/$(ECO)/area_map.py $(TOP_DIR)/6_final.def $(ECO_DIR)/6_final.def $(ECO_DIR)/reports/5_3_backoff_added.rpt \
		$(ECO_DIR)/reports/5_3_backoff_removed.rpt $(ECO_DIR)/reports/5_3_backoff_added.window \
		doc/images/eco_area_before.png doc/images/eco_area_after.png $(ECO_LEFS)
