# Musca-CQI build: synthesis, layout stages, checks

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*

BUILD := build
STAMPS := $(BUILD)/stamps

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
TILE_FLOW := $(FLOW_LIB) flow/$(TILE)/settings.tcl flow/$(TILE)/setup.tcl $(TILE_SDC)

.PHONY: all synth-tile floorplan-tile place-tile check-tile equiv-tile early-tile ci-tile picture-tile clean
all: place-tile

# synthesis
$(TILE_SYNTH)/$(TILE).v: $(call stamp,$(TILE)_synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl Makefile)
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

floorplan-tile: $(TILE_DIR)/2_4_scan.odb
place-tile: $(TILE_DIR)/3_place.odb

# floorplan and scan targets on the placed tile
check-tile: $(TILE_DIR)/3_place.odb
	CHECK_DEF=$(TILE_DIR)/3_place.def CHECK_SETTINGS=flow/$(TILE)/settings.tcl $(PNR) flow/checks/check_tile.tcl

# equivalence of the placed netlist with the RTL
equiv-tile: $(TILE_DIR)/3_place.odb
	$(MAKE) -f tools/equiv.mk DESIGN=$(TILE) RTL="$(TILE_RTL)" NETLIST=$(TILE_DIR)/3_place.v \
		STAGES=$(TILE_SYNTH)/stages OUT=$(BUILD)/equiv/$(TILE)

# sign-off's early checks on the placed DEF
early-tile: $(TILE_DIR)/3_place.odb
	signoff run signoff/$(TILE).toml --early $(TILE_DIR)/3_place.def

ci-tile: check-tile equiv-tile early-tile

# layout picture
picture-tile: $(TILE_DIR)/3_place.odb
	PICTURE_DEF=$(TILE_DIR)/3_place.def PICTURE_PNG=$(TILE_DIR)/$(TILE)_placed.png $(VIEW) flow/lib/picture.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/$(TILE) $(BUILD)/equiv $(STAMPS)
