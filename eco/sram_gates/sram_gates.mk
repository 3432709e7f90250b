# Release 1.4: a clock gate in front of each SRAM, a power ECO on release 1.3's routed top.
# Included by the Makefile after eco/eco.mk. The layout rules run in the low-power build (GRADE=lp),
# whose folder holds release 1.3's top; the targets below call make with GRADE=lp themselves.

LP_ECO := musca_top_lp_eco
LP_ECO_PATCHES := eco/sram_gates/rtl.patch
LP_ECO_BUILD := $(ROOT_BUILD)/lp
LP_ECO_SRC := $(LP_ECO_BUILD)/sram_gates/src
LP_ECO_SYNTH := $(LP_ECO_BUILD)/sram_gates/synth
LP_ECO_DIR := $(LP_ECO_BUILD)/$(LP_ECO)
LP_ECO_SIGNOFF := $(ROOT_BUILD)/signoff/$(LP_ECO)
LP_ECO_DESIGN := designs/$(LP_ECO).json

.PHONY: lp-eco-source lp-eco-synth lp-eco-stage lp-eco lp-eco-checks signoff-lp-eco handoff-lp-eco doc-pictures-lp-eco

# The twice-patched copy: release 1.3's patched copy, then the gates' patch.
lp-eco-source:
	$(MAKE) GRADE=lp eco-source
	$(MAKE) GRADE=lp $(LP_ECO_SRC)/.patched

lp-eco-synth: lp-eco-source
	$(MAKE) GRADE=lp $(LP_ECO_SYNTH)/$(TOP).v

lp-eco-stage:
	$(MAKE) GRADE=lp $(LP_ECO_DIR)/5_3_gates.odb

# the routed ECO, its extraction, GDS, picture and views
lp-eco: lp-eco-synth
	$(MAKE) GRADE=lp $(LP_ECO_DIR)/6_final.gds $(LP_ECO_DIR)/6_final.spef $(LP_ECO_DIR)/$(TOP).png $(LP_ECO_DIR)/views/$(TOP).lef

ifeq ($(GRADE),lp)

$(LP_ECO_SRC)/.patched: $(BUILD)/eco/src/.patched $(call stamp,$(LP_ECO)_source,$(ECO_INPUTS) $(ECO_PATCHES) $(LP_ECO_PATCHES))
	rm -rf $(LP_ECO_SRC) && mkdir -p $(LP_ECO_SRC)
	cp -r $(BUILD)/eco/src/. $(LP_ECO_SRC)/
	rm -f $(LP_ECO_SRC)/.patched
	$(foreach patch,$(LP_ECO_PATCHES),patch -s -p1 --no-backup-if-mismatch -d $(LP_ECO_SRC) < $(patch) &&) true
	touch $@

# synthesis of the twice-patched RTL, as release 1.3's top was synthesized
$(LP_ECO_SYNTH)/$(TOP).v: $(LP_ECO_SRC)/.patched $(TOP_TILE_LEF) $(call stamp,$(LP_ECO)_synth,$(TOP_SDC) tools/synth_top.tcl)
	rm -rf $(LP_ECO_SYNTH) && mkdir -p $(LP_ECO_SYNTH)
	SDC_MODE=layout $(TOP_SYNTH_CMD) $(TOP) $(LP_ECO_SYNTH) $(TOP_SDC) "$(TOP_MACRO_LIBS)" $(addprefix $(LP_ECO_SRC)/,$(TOP_RTL)) \
		> $(LP_ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(LP_ECO_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative)' $(LP_ECO_SYNTH)/synth.log

LP_ECO_FLOW := $(TOP_FLOW) $(addprefix flow/$(LP_ECO)/,settings.tcl setup.tcl gates.tcl final.tcl)

define lp_eco_stage
	mkdir -p $(LP_ECO_DIR)/logs
	FLOW_DIR=flow/$(LP_ECO) FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) SDC_FILE=$(TOP_SDC) \
		TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
		$(PNR) flow/lib/stage.tcl > $(LP_ECO_DIR)/logs/$(notdir $(3)).log 2>&1 \
		|| { tail -30 $(LP_ECO_DIR)/logs/$(notdir $(3)).log; exit 1; }
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(LP_ECO_DIR)/logs/$(notdir $(3)).log
endef

$(LP_ECO_DIR)/5_3_gates.odb: $(TOP_DIR)/6_final.odb $(call stamp,$(LP_ECO)_gates,$(LP_ECO_FLOW))
	$(call lp_eco_stage,gates,$<,$(basename $@))
	grep -E '^eco: (.* gives way|.* had|size)' $(LP_ECO_DIR)/logs/5_3_gates.log
	head -4 $(LP_ECO_DIR)/reports/5_3_gates_before_timing.rpt $(LP_ECO_DIR)/reports/5_3_gates_timing.rpt

$(LP_ECO_DIR)/6_final.odb: $(LP_ECO_DIR)/5_3_gates.odb $(call stamp,$(LP_ECO)_final,$(LP_ECO_FLOW))
	$(call lp_eco_stage,final,$<,$(basename $@))
	head -4 $(LP_ECO_DIR)/reports/6_final_timing.rpt

$(LP_ECO_DIR)/6_final.spef: $(LP_ECO_DIR)/6_final.odb $(call stamp,$(LP_ECO)_spef,flow/$(TOP)/extract.tcl)
	EXTRACT_DEF=$(LP_ECO_DIR)/6_final.def EXTRACT_SPEF=$@ TILE_LEF=$(TOP_TILE_LEF) $(EXTRACT) flow/$(TOP)/extract.tcl \
		> $(LP_ECO_DIR)/logs/6_spef.log 2>&1 || { tail -20 $(LP_ECO_DIR)/logs/6_spef.log; exit 1; }

$(LP_ECO_DIR)/6_final.gds: $(LP_ECO_DIR)/6_final.odb $(TOP_DIR)/fakeram_outline.gds $(TILE_DIR)/6_final.gds $(call stamp,$(LP_ECO)_gds,flow/lib/merge_gds.py)
	$(GDS_MERGE) -rd def_file=$(LP_ECO_DIR)/6_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TILE_LEFS) $(TOP_SRAM_LEFS) $(abspath $(TOP_TILE_LEF))" \
		-rd cell_gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(abspath $(TOP_DIR)/fakeram_outline.gds $(TILE_DIR)/6_final.gds)" \
		-r flow/lib/merge_gds.py > $(LP_ECO_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LP_ECO_DIR)/logs/6_gds.log; exit 1; }
	tail -1 $(LP_ECO_DIR)/logs/6_gds.log

$(LP_ECO_DIR)/$(TOP).png: $(LP_ECO_DIR)/6_final.odb $(call stamp,$(LP_ECO)_picture,flow/$(TOP)/picture.tcl)
	PICTURE_DEF=$(LP_ECO_DIR)/6_final.def PICTURE_PNG=$@ TILE_LEF=$(TOP_TILE_LEF) \
		$(VIEW) flow/$(TOP)/picture.tcl > $(LP_ECO_DIR)/logs/6_picture.log 2>&1

# the top's hand-off views, one corner a session, as for release 1.3's top
$(LP_ECO_DIR)/views/$(TOP).lef: $(LP_ECO_DIR)/6_final.odb $(LP_ECO_DIR)/6_final.spef $(TILE_VIEWS)/$(TILE)_ff.lib \
		$(call stamp,$(LP_ECO)_views,$(TOP_FLOW) flow/$(TOP)/views.tcl)
	$(foreach corner,ss tt ff,FLOW_DIR=flow/$(TOP) FLOW_STAGE=views FLOW_CORNER=$(corner) FLOW_INPUT=$< \
		FLOW_OUTPUT=$(LP_ECO_DIR)/views/$(TOP)_$(corner) VIEW_DIR=$(LP_ECO_DIR)/views SDC_FILE=$(TOP_SDC) SDC_NO_PORT_DRIVERS=1 \
		VIEW_SPEF=$(LP_ECO_DIR)/6_final.spef TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
		$(PNR) flow/lib/stage.tcl > $(LP_ECO_DIR)/logs/views_$(corner).log 2>&1 \
		|| { tail -20 $(LP_ECO_DIR)/logs/views_$(corner).log; exit 1; };)
	head -4 $(LP_ECO_DIR)/views/reports/$(TOP)_ss_timing.rpt $(LP_ECO_DIR)/views/reports/$(TOP)_ff_timing.rpt

endif

# The project's own checks on the ECO's top, each reading the ECO's build folder and design file:
# those across the hierarchy, the top's pins and outline against release 1.3's, the SRAM clocks
# against their chip enables, the scan shift through every chain, the simulations of the
# twice-patched RTL, and the SRAMs' timing listing.
LP_ECO_CHECK_VARS := GRADE=lp TOP_DIR=$(LP_ECO_DIR) TOP_SIGNOFF=$(LP_ECO_SIGNOFF) CHECKS=$(LP_ECO_BUILD)/checks_lp_eco \
	DESIGN_JSON=$(LP_ECO_DESIGN) TOP_VIEWS=$(LP_ECO_DIR)/views
lp-eco-checks:
	$(MAKE) -k $(LP_ECO_CHECK_VARS) own-checks check-top-pins check-sram-clock scan-shift-top-lp-eco \
		reset-xcheck-lp-eco link-latency-lp-eco sram-timing-lp-eco

.PHONY: scan-shift-top-lp-eco reset-xcheck-lp-eco link-latency-lp-eco sram-timing-lp-eco
scan-shift-top-lp-eco:
	BUILD=$(LP_ECO_BUILD)/scan_shift/$(LP_ECO) tests/scan_shift/run.sh "$(LP_ECO_DIR)/6_final.v $(LP_ECO_BUILD)/$(TILE)/6_final.v" $(TOP) 17

reset-xcheck-lp-eco: lp-eco-source
	BUILD=$(LP_ECO_BUILD)/reset_xcheck_lp_eco tests/reset_xcheck/run.sh $(LP_ECO_SRC)/rtl

link-latency-lp-eco: lp-eco-source
	BUILD=$(LP_ECO_BUILD)/link_latency_lp_eco tests/link_latency/run.sh $(LP_ECO_SRC)/rtl

sram-timing-lp-eco:
	$(MAKE) GRADE=lp sram-timing SRAM_TIMING_ODB=$(LP_ECO_DIR)/6_final.odb SRAM_TIMING_PARASITICS=$(LP_ECO_SIGNOFF)/parasitics \
		SRAM_TIMING_OUT=$(LP_ECO_BUILD)/sram_timing/after

# Release 1.3's build up to its routed top, the ECO on it, its sign-off and the project's own checks.
# Each step runs whatever the one before it gave, and the target fails at the end if any of them failed.
signoff-lp-eco:
	$(MAKE) GRADE=lp tile top
	$(MAKE) lp-eco
	status=0; \
	signoff run signoff/$(LP_ECO).toml || status=1; \
	$(MAKE) lp-eco-checks || status=1; \
	$(MAKE) GRADE=lp power-tables TOP_SIGNOFF=$(LP_ECO_SIGNOFF) CHECKS=$(LP_ECO_BUILD)/checks_lp_eco \
		POWER=$(LP_ECO_BUILD)/power_lp_eco || status=1; \
	exit $$status

# Hand-off of release 1.4: release 1.3's list of top files, from the ECO's database, with a manifest.
handoff-lp-eco:
	test -s $(LP_ECO_SIGNOFF)/parasitics/SS.spef || { echo "handoff: no sign-off parasitics in $(LP_ECO_SIGNOFF); run make signoff-lp-eco first"; exit 1; }
	rm -rf $(LP_ECO_BUILD)/handoff_lp_eco $(LP_ECO_BUILD)/handoff_lp_eco_work
	$(MAKE) GRADE=lp HANDOFF=$(LP_ECO_BUILD)/handoff_lp_eco HANDOFF_WORK=$(LP_ECO_BUILD)/handoff_lp_eco_work handoff-lp-eco-files

.PHONY: handoff-lp-eco-files
handoff-lp-eco-files:
	$(call handoff_level,$(TOP),$(LP_ECO_DIR),$(LP_ECO_SIGNOFF),TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB),$(LP_ECO))
	python3 flow/lib/handoff_manifest.py --grade lp_eco $(HANDOFF)

doc-pictures-lp-eco:
	$(MAKE) GRADE=lp $(LP_ECO_DIR)/$(TOP).png
	convert $(LP_ECO_DIR)/$(TOP).png -resize 900x -strip -colors 64 doc/images/$(LP_ECO).png
