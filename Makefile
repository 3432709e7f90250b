# Musca-CQI build: synthesis, layout stages, checks

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# GRADE is empty for releases 1.0 and 1.1 (1,105.92 MHz). GRADE=g1229 builds the 1,228.8 MHz grade,
# release 1.1's design implemented again at 813.8 ps, in a build folder of its own. The constraints
# and the flow's settings read the grade from MUSCA_GRADE.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ROOT_BUILD := build
BUILD := $(ROOT_BUILD)$(if $(GRADE),/$(GRADE))
STAMPS := $(BUILD)/stamps
export MUSCA_GRADE := $(GRADE)

# The low-power build (GRADE=lp) gates register banks of clock_gate_min_bits to clock_gate_max_bits
# bits with clock gates that synthesis infers; the values stand in the grade's tile settings.
TILE_GRADE_SETTINGS := $(if $(GRADE),flow/musca_tile/settings_$(GRADE).tcl)
export CLOCK_GATE_MIN_BITS := $(if $(GRADE),$(shell sed -n 's/^set clock_gate_min_bits //p' $(TILE_GRADE_SETTINGS)))
export CLOCK_GATE_MAX_BITS := $(if $(GRADE),$(shell sed -n 's/^set clock_gate_max_bits //p' $(TILE_GRADE_SETTINGS)))

# Stamps hold a hash of their files and are rewritten only when it changes, so stages follow content, not dates.
stamp = $(shell mkdir -p $(STAMPS); sum=$$(sha256sum $(sort $(2)) | sha256sum | cut -c1-64); \
	[ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$sum" ] || echo $$sum > $(STAMPS)/$(1))$(STAMPS)/$(1)

# sources
COMMON_RTL := rtl/common/musca_pkg.sv $(filter-out rtl/common/musca_pkg.sv,$(wildcard rtl/common/*.sv))
TILE_RTL := $(COMMON_RTL) $(wildcard rtl/tile/*.sv)
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# musca_tile
TILE := musca_tile
TILE_SYNTH := $(BUILD)/synth/$(TILE)
TILE_DIR := $(BUILD)/$(TILE)
TILE_SDC := constraints/$(TILE).sdc
TILE_FLOW := $(FLOW_LIB) flow/$(TILE)/settings.tcl $(if $(GRADE),flow/$(TILE)/settings_$(GRADE).tcl) flow/$(TILE)/setup.tcl $(TILE_SDC)
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: all tile synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile final-tile views-tile abstract-tile check-tile check-routed-tile equiv-tile early-tile ci-tile picture-tile clean
all: place-tile

# synthesis
$(TILE_SYNTH)/$(TILE).v: $(call stamp,$(TILE)_synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(if $(CLOCK_GATE_MIN_BITS),$(TILE_GRADE_SETTINGS)))
	rm -rf $(TILE_SYNTH) && mkdir -p $(TILE_SYNTH)
	SDC_MODE=layout $(SYNTH) $(TILE) $(TILE_SYNTH) $(TILE_SDC) $(TILE_RTL) > $(TILE_SYNTH)/synth.log 2>&1 \
		|| { tail -30 $(TILE_SYNTH)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative)' $(TILE_SYNTH)/synth.log

synth-tile: $(TILE_SYNTH)/$(TILE).v

# One layout stage: stage name, input, output base. The log must hold no constraint that matched nothing.
define layout_stage
	mkdir -p $(TILE_DIR)/logs
	FLOW_DIR=flow/$(TILE) FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) SDC_FILE=$(TILE_SDC) \
		$(PNR) flow/lib/stage.tcl > $(TILE_DIR)/logs/$(notdir $(3)).log 2>&1 \
		|| { tail -30 $(TILE_DIR)/logs/$(notdir $(3)).log; exit 1; }
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(TILE_DIR)/logs/$(notdir $(3)).log
endef

$(TILE_DIR)/2_1_floorplan.odb: $(TILE_SYNTH)/$(TILE).v $(call stamp,$(TILE)_floorplan,$(TILE_FLOW) flow/$(TILE)/floorplan.tcl)
	$(call layout_stage,floorplan,$<,$(basename $@))

$(TILE_DIR)/2_2_pins.odb: $(TILE_DIR)/2_1_floorplan.odb $(call stamp,$(TILE)_pins,$(TILE_FLOW) flow/$(TILE)/pins.tcl)
	$(call layout_stage,pins,$<,$(basename $@))

$(TILE_DIR)/2_3_pdn.odb: $(TILE_DIR)/2_2_pins.odb $(call stamp,$(TILE)_pdn,$(TILE_FLOW) flow/$(TILE)/pdn.tcl)
	$(call layout_stage,pdn,$<,$(basename $@))

$(TILE_DIR)/2_4_scan.odb: $(TILE_DIR)/2_3_pdn.odb $(call stamp,$(TILE)_scan,$(TILE_FLOW) flow/$(TILE)/scan.tcl)
	$(call layout_stage,scan,$<,$(basename $@))

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/2_4_scan.odb $(call stamp,$(TILE)_place,$(TILE_FLOW) flow/$(TILE)/place.tcl)
	$(call layout_stage,place,$<,$(basename $@))
	cat $(TILE_DIR)/reports/3_place_units.rpt
	head -4 $(TILE_DIR)/reports/3_place_timing.rpt

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.odb $(call stamp,$(TILE)_cts,$(TILE_FLOW) flow/$(TILE)/cts.tcl)
	$(call layout_stage,cts,$<,$(basename $@))
	head -2 $(TILE_DIR)/reports/4_cts_clock.rpt
	head -4 $(TILE_DIR)/reports/4_cts_timing.rpt

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/4_cts.odb $(call stamp,$(TILE)_route,$(TILE_FLOW) flow/$(TILE)/route.tcl)
	$(call layout_stage,route,$<,$(basename $@))
	grep -E 'GRT-9010' $(TILE_DIR)/logs/5_route.log || echo "global route: no overflow"
	grep -E 'DRT-0199' $(TILE_DIR)/logs/5_route.log | tail -1
	head -4 $(TILE_DIR)/reports/5_1_grt_repaired_timing.rpt

$(TILE_DIR)/5_2_eco.odb: $(TILE_DIR)/5_route.odb $(call stamp,$(TILE)_eco,$(TILE_FLOW) flow/$(TILE)/eco.tcl)
	$(call layout_stage,eco,$<,$(basename $@))
	head -4 $(TILE_DIR)/reports/5_2_eco_before_timing.rpt $(TILE_DIR)/reports/5_2_eco_timing.rpt

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/5_2_eco.odb $(call stamp,$(TILE)_final,$(TILE_FLOW) flow/$(TILE)/final.tcl)
	$(call layout_stage,final,$<,$(basename $@))
	head -2 $(TILE_DIR)/reports/6_final_clock.rpt
	head -4 $(TILE_DIR)/reports/6_final_timing.rpt

# GDS: the routed DEF with the kit's cell layouts merged in
$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb $(call stamp,$(TILE)_gds,flow/lib/merge_gds.py)
	$(GDS_MERGE) -rd def_file=$(TILE_DIR)/6_final.def -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TILE_LEFS)" -rd cell_gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
		-r flow/lib/merge_gds.py > $(TILE_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(TILE_DIR)/logs/6_gds.log; exit 1; }
	tail -1 $(TILE_DIR)/logs/6_gds.log

$(TILE_DIR)/6_final.spef: $(TILE_DIR)/6_final.odb $(call stamp,$(TILE)_spef,flow/lib/extract.tcl)
	EXTRACT_DEF=$(TILE_DIR)/6_final.def EXTRACT_SPEF=$@ $(EXTRACT) flow/lib/extract.tcl > $(TILE_DIR)/logs/6_spef.log 2>&1 \
		|| { tail -20 $(TILE_DIR)/logs/6_spef.log; exit 1; }

$(TILE_DIR)/$(TILE).png: $(TILE_DIR)/6_final.odb $(call stamp,$(TILE)_picture,flow/lib/picture.tcl)
	PICTURE_DEF=$(TILE_DIR)/6_final.def PICTURE_PNG=$@ $(VIEW) flow/lib/picture.tcl > $(TILE_DIR)/logs/6_picture.log 2>&1

# hand-off views, one corner a session, from the SDC without port drivers
define tile_views
	$(foreach corner,ss tt ff,FLOW_DIR=flow/$(TILE) FLOW_STAGE=views FLOW_CORNER=$(corner) FLOW_INPUT=$(1) \
		FLOW_OUTPUT=$(2)/$(TILE)_$(corner) VIEW_DIR=$(2) SDC_FILE=$(TILE_SDC) SDC_NO_PORT_DRIVERS=1 $(3) \
		$(PNR) flow/lib/stage.tcl > $(TILE_DIR)/logs/views_$(corner).log 2>&1 \
		|| { tail -20 $(TILE_DIR)/logs/views_$(corner).log; exit 1; };)
endef

TILE_VIEWS := $(TILE_DIR)/views
$(TILE_VIEWS)/$(TILE).lef: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(call stamp,$(TILE)_views,$(TILE_FLOW) flow/$(TILE)/views.tcl)
	$(call tile_views,$<,$(TILE_VIEWS),VIEW_SPEF=$(TILE_DIR)/6_final.spef)
	head -4 $(TILE_VIEWS)/reports/$(TILE)_ss_timing.rpt $(TILE_VIEWS)/reports/$(TILE)_ff_timing.rpt

# The top can start from the clock tree's database before the tile is routed; the final views replace these.
abstract-tile: $(TILE_DIR)/4_cts.odb
	$(call tile_views,$<,$(TILE_VIEWS))

floorplan-tile: $(TILE_DIR)/2_4_scan.odb
place-tile: $(TILE_DIR)/3_place.odb
cts-tile: $(TILE_DIR)/4_cts.odb
route-tile: $(TILE_DIR)/5_route.odb
eco-tile: $(TILE_DIR)/5_2_eco.odb
final-tile: $(TILE_DIR)/6_final.gds $(TILE_DIR)/6_final.spef $(TILE_DIR)/$(TILE).png
views-tile: $(TILE_VIEWS)/$(TILE).lef
tile: final-tile views-tile

# floorplan and scan targets on the placed tile
check-tile: $(TILE_DIR)/3_place.odb
	CHECK_DEF=$(TILE_DIR)/3_place.def CHECK_SETTINGS=flow/$(TILE)/settings.tcl $(PNR) flow/checks/check_tile.tcl

# utilization, SLVT share, insertion delay and skew on the routed tile
check-routed-tile: $(TILE_DIR)/6_final.spef
	CHECK_DB=$(TILE_DIR)/6_final.odb CHECK_SPEF=$(TILE_DIR)/6_final.spef SDC_FILE=$(TILE_SDC) \
		$(PNR) flow/checks/check_routed_tile.tcl

# equivalence of the placed netlist with the RTL
equiv-tile: $(TILE_DIR)/3_place.odb
	$(MAKE) -f tools/equiv.mk DESIGN=$(TILE) RTL="$(TILE_RTL)" NETLIST=$(TILE_DIR)/3_place.v \
		STAGES=$(TILE_SYNTH)/$(if $(CLOCK_GATE_MIN_BITS),hints,stages) OUT=$(BUILD)/equiv/$(TILE)

# sign-off's early checks on the placed DEF
early-tile: $(TILE_DIR)/3_place.odb
	signoff run signoff/$(TILE).toml --early $(TILE_DIR)/3_place.def

ci-tile: check-tile equiv-tile early-tile

# layout picture
picture-tile: $(TILE_DIR)/3_place.odb
	PICTURE_DEF=$(TILE_DIR)/3_place.def PICTURE_PNG=$(TILE_DIR)/$(TILE)_placed.png $(VIEW) flow/lib/picture.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/$(TILE) $(BUILD)/equiv $(STAMPS)

# Release 1.1's four patches, named one by one: release 1.4's own patch lies in eco/sram_gates and
# goes only into a second copy, so that releases 1.1 to 1.3 build from the same copy as before.
RELEASE_11_PATCHES := eco/cases.patch eco/model.patch eco/rtl.patch eco/tb.patch

include tools/top.mk
include signoff/checks/checks.mk
include eco/eco.mk
include eco/sram_gates/sram_gates.mk
include eco/sram_gates/timing.mk
include flow/musca_top_compact/compact.mk

# simulations of the project's own
.PHONY: reset-xcheck link-latency scan-shift-tile scan-shift-top ci signoff
reset-xcheck:
	BUILD=$(BUILD)/reset_xcheck tests/reset_xcheck/run.sh

link-latency:
	BUILD=$(BUILD)/link_latency tests/link_latency/run.sh

# report timing figures of release 1.5's RTL, with the patched testbench
.PHONY: report-timing
report-timing: eco-source lp-eco-source
	BUILD=$(ROOT_BUILD)/report_timing tests/report_timing/run.sh $(LP_ECO_SRC)/rtl $(ECO_SRC)/tb

# The shift runs read the routed netlists as they stand; make signoff builds them first.
scan-shift-tile:
	BUILD=$(BUILD)/scan_shift/$(TILE) tests/scan_shift/run.sh $(TILE_DIR)/6_final.v $(TILE) 2

scan-shift-top:
	BUILD=$(BUILD)/scan_shift/$(TOP) tests/scan_shift/run.sh "$(TOP_DIR)/6_final.v $(TILE_DIR)/6_final.v" $(TOP) 17

# Reset through the clock gates of a build whose synthesis inferred them: the routed tile in reset
# against the RTL and against release 1.1's routed tile, which make tile builds.
.PHONY: reset-gates
reset-gates:
	BUILD=$(BUILD)/reset_gates tests/reset_gates/run.sh $(TILE_DIR)/6_final.v $(TILE_SYNTH)/registers.tsv $(ROOT_BUILD)/$(TILE)/6_final.v

# Checks of every change: sign-off's function checks on the RTL at both
# levels and on the ECO's patched copy, the tile's flow through placement with
# its layout rules and equivalence, and the early constraint checks of every
# configuration, the top's and the ECO's on their synthesized netlists; for the
# 1,228.8 MHz grade the early checks of the grade tile at placement and of the
# grade top's synthesis against the committed grade tile views; for the
# low-power build the same two, and the proof of the placed tile with
# synthesis's hints for its clock gates; for release 1.4's SRAM clock gates
# the synthesis of the twice-patched RTL, its function checks and the early
# checks of its netlist; for release 1.5's compact top its flow through placement, the
# floorplan and scan targets on it, its lock and design checks, and its early checks on the placed layout.
CI_CORES ?= 12
ci:
	$(MAKE) eco-source
	signoff run signoff/$(ECO).toml --only lock,design,bench,coverage -j $(CI_CORES) --out $(BUILD)/signoff/ci_$(ECO)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/signoff/ci_$(TOP)
	signoff run signoff/$(TILE).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/signoff/ci_$(TILE)
	$(MAKE) ci-tile reset-xcheck link-latency survivors
	$(MAKE) views-tile synth-top
	signoff run signoff/$(TOP).toml --early $(TOP_SYNTH)/$(TOP).v --out $(BUILD)/signoff/ci_$(TOP).early
	$(MAKE) eco-synth
	signoff run signoff/$(ECO).toml --early $(ECO_SYNTH)/$(TOP).v --out $(BUILD)/signoff/ci_$(ECO).early
	$(MAKE) GRADE=g1229 place-tile
	signoff run signoff/$(TILE)_g1229.toml --early $(BUILD)/g1229/$(TILE)/3_place.def --out $(BUILD)/signoff/ci_$(TILE)_g1229.early
	$(MAKE) GRADE=g1229 synth-top TOP_TILE_LEF=views/$(TILE)_g1229/$(TILE).lef TOP_TILE_LIB=views/$(TILE)_g1229/$(TILE)_ss.lib
	signoff run signoff/$(TOP)_g1229.toml --early $(BUILD)/g1229/synth/$(TOP)/$(TOP).v -D tile_views=views/$(TILE)_g1229 \
		--out $(BUILD)/signoff/ci_$(TOP)_g1229.early
	$(MAKE) GRADE=lp place-tile equiv-tile
	signoff run signoff/$(TILE)_lp.toml --early $(BUILD)/lp/$(TILE)/3_place.def --out $(BUILD)/signoff/ci_$(TILE)_lp.early
	$(MAKE) GRADE=lp synth-top TOP_TILE_LEF=views/$(TILE)_lp/$(TILE).lef TOP_TILE_LIB=views/$(TILE)_lp/$(TILE)_ss.lib
	signoff run signoff/$(TOP)_lp.toml --early $(BUILD)/lp/synth/$(TOP)/$(TOP).v -D tile_views=views/$(TILE)_lp \
		--out $(BUILD)/signoff/ci_$(TOP)_lp.early
	$(MAKE) lp-eco-synth TOP_TILE_LEF=views/$(TILE)_lp/$(TILE).lef TOP_TILE_LIB=views/$(TILE)_lp/$(TILE)_ss.lib
	signoff run signoff/$(LP_ECO).toml --only lock,design,bench -j $(CI_CORES) --out $(BUILD)/signoff/ci_$(LP_ECO)
	signoff run signoff/$(LP_ECO).toml --early $(LP_ECO_SYNTH)/$(TOP).v --out $(BUILD)/signoff/ci_$(LP_ECO).early
	$(MAKE) compact-place TOP_TILE_LEF=views/$(TILE)_lp/$(TILE).lef TOP_TILE_LIB=views/$(TILE)_lp/$(TILE)_ss.lib
	$(MAKE) GRADE=lp check-compact-placed CHECK_TILE_LEF=views/$(TILE)_lp/$(TILE).lef
	signoff run signoff/$(COMPACT).toml --only lock,design -j $(CI_CORES) --out $(BUILD)/signoff/ci_$(COMPACT)
	signoff run signoff/$(COMPACT).toml --early $(COMPACT_DIR)/3_place.def --out $(BUILD)/signoff/ci_$(COMPACT).early

# Every level rebuilt from the sources and signed off, tile first, then the
# project's own checks; then release 1.1's ECO on the rebuilt top, its
# sign-off and the same checks on it.
# Each step runs whatever the one before it gave, and the target fails at the
# end if any of them failed.
signoff: tile top
	status=0; \
	signoff run signoff/$(TILE).toml || status=1; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) -k own-checks scan-shift-tile scan-shift-top reset-xcheck link-latency survivors || status=1; \
	$(MAKE) eco || exit 1; \
	signoff run signoff/$(ECO).toml || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# Stand-ins for two of the top's mutant survivors that sign-off's own analysis leaves undecided.
# SURVIVOR_PATCH=tests/survivors/collector_owner_word.patch shows the proof failing on a mutant that
# changes an output.
SURVIVOR_PATCH ?= tests/survivors/collector_owner_label.patch
COLLECTOR_RTL := rtl/common/musca_pkg.sv rtl/common/musca_clock_gate.sv rtl/top/musca_collector.sv

.PHONY: survivor-collector survivor-root-gate survivors
survivor-collector:
	$(MAKE) -f tools/survivors.mk DESIGN=musca_collector RTL="$(COLLECTOR_RTL)" PATCH=$(SURVIVOR_PATCH) \
		OUT=$(BUILD)/survivors/collector

# ROOT_GATE_PATCH=tests/survivors/root_gate_logic.patch shows this check failing.
survivor-root-gate:
	rm -rf $(BUILD)/survivors/root_gate && mkdir -p $(BUILD)/survivors/root_gate/src
	cp --parents $(sort $(TILE_RTL) $(TOP_RTL)) $(BUILD)/survivors/root_gate/src/
	$(if $(ROOT_GATE_PATCH),patch -s -p1 -d $(BUILD)/survivors/root_gate/src < $(ROOT_GATE_PATCH))
	tests/survivors/root_gate_test_pin.sh $(BUILD)/survivors/root_gate/src $(BUILD)/survivors/root_gate

survivors: survivor-collector survivor-root-gate

# Hand-off of both levels: layouts, views, netlists, the parasitics that sign-off timed and the
# constraints by mode, with a manifest. Sign-off must have run on both levels first.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work

# One level: design, layout folder, sign-off folder, further variables, and the hand-off folder's
# name (the design's, unless a grade names it after its configuration).
define handoff_level
	mkdir -p $(HANDOFF)/$(or $(5),$(1)) $(HANDOFF_WORK)/logs
	$(foreach mode,func shift,FLOW_DIR=flow/$(1) FLOW_STAGE=handoff FLOW_INPUT=$(2)/6_final.odb \
		FLOW_OUTPUT=$(HANDOFF_WORK)/$(1)_$(mode) FLOW_SDC_MODE=$(mode) HANDOFF_MODE=$(mode) \
		HANDOFF_DIR=$(HANDOFF)/$(or $(5),$(1)) HANDOFF_SPEF=$(2)/6_final.spef SDC_FILE=constraints/$(1).sdc $(4) \
		$(PNR) flow/lib/stage.tcl > $(HANDOFF_WORK)/logs/$(1)_$(mode).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/logs/$(1)_$(mode).log; exit 1; };)
	cp $(2)/6_final.gds $(HANDOFF)/$(or $(5),$(1))/$(1).gds
	cp $(2)/views/$(1).lef $(foreach corner,ss tt ff,$(2)/views/$(1)_$(corner).lib) $(HANDOFF)/$(or $(5),$(1))/
	$(foreach corner,SS TT FF,cp $(3)/parasitics/$(corner).spef $(HANDOFF)/$(or $(5),$(1))/$(1)_$(corner).spef &&) true
endef

# Release 1.1 hands off release 1.0's tile and the top as the ECO left it.
.PHONY: handoff update-views
handoff: tile eco
	@for level in $(TILE_SIGNOFF) $(ECO_SIGNOFF); do test -s $$level/parasitics/SS.spef \
		|| { echo "handoff: no sign-off parasitics in $$level; run make signoff first"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_level,$(TILE),$(TILE_DIR),$(TILE_SIGNOFF))
	$(call handoff_level,$(TOP),$(ECO_DIR),$(ECO_SIGNOFF),TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB))
	python3 flow/lib/handoff_manifest.py $(HANDOFF) $(TOP)=eco

# The 1,228.8 MHz grade: release 1.1's layouts, which the grade's frozen tables start from, both grade
# levels from their sources, their sign-off and the project's own checks on them. Each step runs
# whatever the one before it gave, and the target fails at the end if any of them failed.
.PHONY: signoff-g1229 grade-checks handoff-g1229
signoff-g1229:
	$(MAKE) tile eco
	$(MAKE) GRADE=g1229 tile top
	status=0; \
	signoff run signoff/$(TILE)_g1229.toml || status=1; \
	signoff run signoff/$(TOP)_g1229.toml || status=1; \
	$(MAKE) GRADE=g1229 -k grade-checks || status=1; \
	exit $$status

# The project's own checks on a grade (GRADE=...): those of the top across the hierarchy, with the
# activity of the patched RTL's workload at the grade's clock, the top's pins and outline against
# release 1.1's abstract, the grid's drop on the first placement, the scan shift through every chain of both levels, and the simulations of
# the patched RTL.
grade-checks:
	test -n "$(GRADE)" || { echo "grade-checks: give GRADE"; exit 1; }
	$(MAKE) -k own-checks check-top-pins check-grid scan-shift-tile scan-shift-top reset-xcheck-eco link-latency-eco \
		DESIGN_JSON=designs/$(TOP)_$(GRADE).json

# Hand-off of the grade: the same files as release 1.1's, in build/g1229/handoff, with a manifest.
handoff-g1229:
	$(MAKE) GRADE=g1229 handoff-grade

.PHONY: handoff-grade
handoff-grade: tile top
	test -n "$(GRADE)" || { echo "handoff-grade: give GRADE"; exit 1; }
	@for level in $(TILE_SIGNOFF) $(TOP_SIGNOFF); do test -s $$level/parasitics/SS.spef \
		|| { echo "handoff: no sign-off parasitics in $$level; run make signoff-$(GRADE) first"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_level,$(TILE),$(TILE_DIR),$(TILE_SIGNOFF),,$(TILE)$(GRADE_SUFFIX))
	$(call handoff_level,$(TOP),$(TOP_DIR),$(TOP_SIGNOFF),TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB),$(TOP)$(GRADE_SUFFIX))
	python3 flow/lib/handoff_manifest.py --grade $(GRADE) $(HANDOFF)

# The committed views are copies of the built ones, which sign-off holds equal.
update-views: views-tile views-top
	mkdir -p views/$(TILE) views/$(TOP)
	cp $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEWS)/$(TILE)_*.lib views/$(TILE)/
	cp $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_*.lib views/$(TOP)/

# The grade's tile views, committed as the flow writes them; sign-off holds them equal ([[rebuilt]]).
.PHONY: update-views-g1229
update-views-g1229:
	$(MAKE) GRADE=g1229 views-tile
	mkdir -p views/$(TILE)_g1229
	cp $(ROOT_BUILD)/g1229/$(TILE)/views/$(TILE).lef $(ROOT_BUILD)/g1229/$(TILE)/views/$(TILE)_*.lib views/$(TILE)_g1229/

# pictures for the documents, made from the routed layouts
doc-pictures: $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.odb
	convert $(TOP_DIR)/$(TOP).png -resize 900x -strip -colors 64 doc/images/$(TOP).png
	convert $(TILE_DIR)/$(TILE).png -resize 260x -strip -colors 64 doc/images/$(TILE).png

# pictures of the grade's routed levels for the documents
.PHONY: doc-pictures-g1229
doc-pictures-g1229:
	$(MAKE) GRADE=g1229 final-tile final-top
	convert $(ROOT_BUILD)/g1229/$(TOP)/$(TOP).png -resize 900x -strip -colors 64 doc/images/$(TOP)_g1229.png
	convert $(ROOT_BUILD)/g1229/$(TILE)/$(TILE).png -resize 260x -strip -colors 64 doc/images/$(TILE)_g1229.png

# The low-power build of release 1.3 (GRADE=lp): release 1.1's layouts, which its frozen tables start
# from, both levels from their sources, their sign-off, the project's own checks on them, the proof of
# the placed tile with synthesis's hints for its clock gates, reset through those gates, and the power
# tables. Each step runs
# whatever the one before it gave, and the target fails at the end if any of them failed.
.PHONY: signoff-lp handoff-lp update-views-lp doc-pictures-lp power-tables
signoff-lp:
	$(MAKE) tile eco
	$(MAKE) GRADE=lp tile top
	status=0; \
	signoff run signoff/$(TILE)_lp.toml || status=1; \
	signoff run signoff/$(TOP)_lp.toml || status=1; \
	$(MAKE) GRADE=lp -k grade-checks equiv-tile reset-gates || status=1; \
	$(MAKE) GRADE=lp power-tables || status=1; \
	exit $$status

handoff-lp:
	$(MAKE) GRADE=lp handoff-grade

# The low-power tile's views, committed as the flow writes them; sign-off holds them equal ([[rebuilt]]).
update-views-lp:
	$(MAKE) GRADE=lp views-tile
	mkdir -p views/$(TILE)_lp
	cp $(ROOT_BUILD)/lp/$(TILE)/views/$(TILE).lef $(ROOT_BUILD)/lp/$(TILE)/views/$(TILE)_*.lib views/$(TILE)_lp/

doc-pictures-lp:
	$(MAKE) GRADE=lp final-tile final-top
	convert $(ROOT_BUILD)/lp/$(TOP)/$(TOP).png -resize 900x -strip -colors 64 doc/images/$(TOP)_lp.png
	convert $(ROOT_BUILD)/lp/$(TILE)/$(TILE).png -resize 260x -strip -colors 64 doc/images/$(TILE)_lp.png

# Power by sign-off's groups and by unit of both levels, from their last sign-off runs, the tiles'
# load power in the top's workload from the flat idle power check, and, for a build with inferred
# clock gates, the registers that load in fewer than half the cycles of each workload. Release 1.1's
# tables: make power-tables TOP_SIGNOFF=build/signoff/musca_top_eco CHECKS=build/checks_eco.
POWER := $(BUILD)/power
power-tables:
	mkdir -p $(POWER)
	python3 signoff/checks/power_breakdown.py tile $(TILE_SIGNOFF) $(TILE_SIGNOFF)/layout/final.v $(POWER)/tile.rst
	python3 signoff/checks/power_breakdown.py top $(TOP_SIGNOFF) $(TOP_SIGNOFF)/layout/final.v $(POWER)/top.rst
	grep -E '^FIGURE engine_' $(CHECKS)/power_top/power.log > $(POWER)/flat.txt
	test $$(wc -l < $(POWER)/flat.txt) -eq 9 || { echo "power-tables: no figures of the flat idle power check in $(CHECKS)"; exit 1; }
	$(if $(CLOCK_GATE_MIN_BITS),python3 signoff/checks/load_share.py $(TILE_SYNTH)/registers.tsv tile $(TILE_SIGNOFF)/activity/activity.tcl $(POWER)/load_tile.rst)
	$(if $(CLOCK_GATE_MIN_BITS),python3 signoff/checks/load_share.py $(TILE_SYNTH)/registers.tsv top $(CHECKS)/power_top/gate_shares_load.txt $(POWER)/load_top.rst)
