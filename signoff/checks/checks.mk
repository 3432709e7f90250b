# Project checks across the hierarchy, beside sign-off. Included by the Makefile after the top's rules.

CHECKS := $(BUILD)/checks
TILE_SIGNOFF ?= $(ROOT_BUILD)/signoff/$(TILE)$(GRADE_SUFFIX)
TOP_SIGNOFF ?= $(ROOT_BUILD)/signoff/$(TOP)$(GRADE_SUFFIX)
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# CHECK_FROM_FLOW=1 reads the flow's own netlists and extraction, as the planted faults of the
# release run do.
ifdef CHECK_FROM_FLOW
CHECK_TILE_NETLIST := $(TILE_DIR)/6_final.v
CHECK_TOP_NETLIST := $(TOP_DIR)/6_final.v
CHECK_TILE_SPEF := $(TILE_DIR)/6_final.spef
CHECK_TOP_SPEF := $(TOP_DIR)/6_final.spef
endif

# Sign-off's own export and extraction once it has run on a level, else the flow's.
CHECK_TILE_NETLIST ?= $(if $(wildcard $(TILE_SIGNOFF)/layout/final.v),$(TILE_SIGNOFF)/layout/final.v,$(TILE_DIR)/6_final.v)
CHECK_TOP_NETLIST ?= $(if $(wildcard $(TOP_SIGNOFF)/layout/final.v),$(TOP_SIGNOFF)/layout/final.v,$(TOP_DIR)/6_final.v)
# CHECK_TILE_SPEF and CHECK_TOP_SPEF, where given, serve every corner.
check_tile_spef = $(or $(CHECK_TILE_SPEF),$(if $(wildcard $(TILE_SIGNOFF)/layout/final.v),$(TILE_SIGNOFF)/parasitics/$(call upper,$(1)).spef,$(TILE_DIR)/6_final.spef))
check_top_spef = $(or $(CHECK_TOP_SPEF),$(if $(wildcard $(TOP_SIGNOFF)/layout/final.v),$(TOP_SIGNOFF)/parasitics/$(call upper,$(1)).spef,$(TOP_DIR)/6_final.spef))
CHECK_TILE_DEF ?= $(TILE_DIR)/6_final.def
CHECK_TOP_DEF ?= $(TOP_DIR)/6_final.def
CHECK_TILE_LEF ?= $(TILE_VIEWS)/$(TILE).lef
CHECK_IR_DIR ?= $(TOP_SIGNOFF)/ir
# the top's flow settings and its grid check's flow (a derivative names its own)
TOP_SETTINGS ?= flow/$(TOP)/settings.tcl
GRID_FLOW_DIR ?= flow/$(TOP)

# Each check first names what it reads and the die of the layout that it judges.
define check_input
	@printf '%s: reads %s; die %s\n' '$(1)' '$(2)' \
		"$$(awk '/^DIEAREA/ { printf "%.3f x %.3f um of %s", $$7 / 1000, $$8 / 1000, FILENAME }' $(3) 2>/dev/null || echo '(no $(3))')"
endef
SUPPLY_NETS := VDD VSS
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# limits of the specification that sign-off does not hold
VIEWS_LIMIT_PS := 20
UTILIZATION_PCT := 58
UTILIZATION_WINDOW := 3
SLVT_LIMIT_PCT := 32
IDLE_LIMIT_PCT := 15

# the design whose RTL workload gives the activity (the ECO's checks name its own)
DESIGN_JSON ?= designs/$(TOP).json

FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
VIEW_SESSIONS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
session_mode = $(word 1,$(subst _, ,$(1)))
session_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: own-checks check-flat-timing check-views-vs-flat check-link-tracks check-vt-share check-utilization \
	check-idle-power check-tile-current FORCE

# One timing session of the top, flat or with the tiles' views. It leaves a slack table and a log
# that ends in pass or in its faults.
$(CHECKS)/flat/%.txt: FORCE
	mkdir -p $(@D) && rm -f $@
	CHECK_MODE=$(call session_mode,$*) CHECK_CORNER=$(call session_corner,$*) CHECK_SLACKS=$@ \
		TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(call check_top_spef,$(call session_corner,$*)) \
		TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(call check_tile_spef,$(call session_corner,$*)) \
		TOP_SDC=$(TOP_SDC) TOP_SETTINGS=$(TOP_SETTINGS) \
		$(PNR) signoff/checks/flat_timing.tcl > $(@:.txt=.log) 2>&1 || true
	test -s $@ || { tail -20 $(@:.txt=.log); exit 1; }

$(CHECKS)/views/%.txt: FORCE
	mkdir -p $(@D) && rm -f $@
	CHECK_MODE=$(call session_mode,$*) CHECK_CORNER=$(call session_corner,$*) CHECK_SLACKS=$@ \
		TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(call check_top_spef,$(call session_corner,$*)) \
		TILE_LIB=$(TILE_VIEWS)/$(TILE)_$(call session_corner,$*).lib TOP_SDC=$(TOP_SDC) \
		$(PNR) signoff/checks/views_timing.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

check-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session).txt)
	$(call check_input,flat timing,$(CHECK_TOP_NETLIST) $(call check_top_spef,ss) $(CHECK_TILE_NETLIST),$(CHECK_TOP_DEF))
	status=0; for session in $(FLAT_SESSIONS); do \
		grep -h -E '^(FIGURE|FAIL)' $(CHECKS)/flat/$$session.log; \
		grep -q '^flat_timing .*: pass$$' $(CHECKS)/flat/$$session.log || status=1; \
	done; exit $$status

check-views-vs-flat: $(foreach session,$(VIEW_SESSIONS),$(CHECKS)/flat/$(session).txt $(CHECKS)/views/$(session).txt)
	$(call check_input,views against flat,$(CHECK_TOP_NETLIST) $(TILE_VIEWS)/$(TILE)_*.lib,$(CHECK_TOP_DEF))
	python3 signoff/checks/views_vs_flat.py $(VIEWS_LIMIT_PS) $(CHECKS)/views_vs_flat.rst \
		$(CHECKS)/flat $(CHECKS)/views $(VIEW_SESSIONS)

check-link-tracks:
	$(call check_input,link tracks,$(CHECK_TILE_LEF),$(CHECK_TILE_DEF))
	python3 signoff/checks/link_tracks.py $(CHECK_TILE_LEF)

check-vt-share:
	$(call check_input,SLVT share,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_TOP_DEF))
	python3 signoff/checks/vt_share.py $(CHECK_TILE_NETLIST) $(TILE) $(SLVT_LIMIT_PCT)
	python3 signoff/checks/vt_share.py $(CHECK_TOP_NETLIST) $(TOP) $(SLVT_LIMIT_PCT)

# The top's aspect and channels are held by its layout check, run here on the final DEF.
check-utilization:
	$(call check_input,utilization,$(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(TOP_SETTINGS),$(CHECK_TOP_DEF))
	python3 signoff/checks/utilization.py $(CHECK_TILE_DEF) $(UTILIZATION_PCT) $(UTILIZATION_WINDOW) $(CELL_LEFS)
	CHECK_DEF=$(CHECK_TOP_DEF) CHECK_SETTINGS=$(TOP_SETTINGS) TILE_LEF=$(CHECK_TILE_LEF) \
		$(PNR) flow/checks/check_top.tcl

# Activity comes from the RTL workload, mapped onto the routed top's and every tile's registers, and
# power is taken flat at TT as sign-off takes it.
check-idle-power:
	$(call check_input,idle power,$(CHECK_TOP_NETLIST) $(call check_top_spef,tt) $(DESIGN_JSON),$(CHECK_TOP_DEF))
	DESIGN_JSON=$(DESIGN_JSON) SIM="$(SIM)" PNR="$(PNR)" OUT=$(CHECKS)/power_top TOP_NETLIST=$(CHECK_TOP_NETLIST) \
		TOP_SPEF=$(call check_top_spef,tt) TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(call check_tile_spef,tt) \
		TOP_SDC=$(TOP_SDC) CHECK_CORNER=tt IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) signoff/checks/idle_power.sh

check-tile-current:
	$(call check_input,tile current,$(CHECK_IR_DIR) $(CHECK_TOP_DEF),$(CHECK_TOP_DEF))
	$(foreach net,$(SUPPLY_NETS),python3 signoff/checks/tile_current.py $(CHECK_IR_DIR)/$(net).current.csv \
		$(CHECK_TOP_DEF) $(CHECK_TILE_LEF) &&) true

# A grade's top abstract against the released one: the outline and every pin, name, layer and shape.
.PHONY: check-top-pins
check-top-pins:
	$(call check_input,top pins,$(TOP_VIEWS)/$(TOP).lef,$(CHECK_TOP_DEF))
	python3 flow/checks/lef_pins_equal.py views/$(TOP)/$(TOP).lef $(TOP_VIEWS)/$(TOP).lef

# The top's static drop on its placed database, before routing lets sign-off judge it: the tiles at
# their recorded sign-off power, the SRAMs at 3 mW, the top's cells at the timer's default activity.
# An estimate: on routed layouts it read 1.56% where sign-off read 1.20% (release 1.1) and 1.05%
# where sign-off read 1.33% (the grade), so it shows a grid at risk, not the sign-off figure.
GRID_STAGE ?= 3_place
GRID_TILE_POWER_MW ?= $(shell grep '^$(TILE)$(GRADE_SUFFIX),power_mw,' runs/signoff.csv | cut -d, -f3)
.PHONY: check-grid
check-grid:
	$(call check_input,grid,$(TOP_DIR)/$(GRID_STAGE).odb,$(TOP_DIR)/$(GRID_STAGE).def)
	test -n "$(GRID_TILE_POWER_MW)" || { echo "check-grid: no recorded power of $(TILE)$(GRADE_SUFFIX)"; exit 1; }
	mkdir -p $(CHECKS)/grid
	FLOW_DIR=$(GRID_FLOW_DIR) FLOW_STAGE=grid_check FLOW_CORNER=tt FLOW_INPUT=$(TOP_DIR)/$(GRID_STAGE).odb \
		FLOW_OUTPUT=$(CHECKS)/grid/$(GRID_STAGE) SDC_FILE=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
		GRID_TILE_POWER_MW=$(GRID_TILE_POWER_MW) GRID_LIMIT_PCT=1.5 \
		$(PNR) flow/lib/stage.tcl > $(CHECKS)/grid/$(GRID_STAGE).log 2>&1 || { tail -5 $(CHECKS)/grid/$(GRID_STAGE).log; exit 1; }
	grep -E '^(FIGURE|grid_check)' $(CHECKS)/grid/$(GRID_STAGE).log

own-checks: check-flat-timing check-views-vs-flat check-link-tracks check-vt-share check-utilization \
	check-idle-power check-tile-current

# The views comparison's table in the documents, from the last check-views-vs-flat run. BUILD_COMMIT
# names the commit of the build it judged.
BUILD_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
.PHONY: doc-views-table
doc-views-table:
	test -s $(CHECKS)/views_vs_flat.rst || { echo "doc-views-table: run make check-views-vs-flat first"; exit 1; }
	{ echo ".. Generated by make doc-views-table from the table that signoff/checks/views_vs_flat.py wrote"; \
	  echo "   for the build of commit $(BUILD_COMMIT); do not edit."; echo; \
	  cat $(CHECKS)/views_vs_flat.rst; } > doc/views_vs_flat_table.rst

# Every setup endpoint under SHORT_SLACK_PS at SS, func, by class and with what each class's worst path is
# made of, at the tile, at the top with the tiles' views, and flat; from the flow's netlists and
# extraction. Run on release 1.1's build (make short-paths TOP_DIR=build/musca_top_eco), it wrote
# runs/release_1.1_short_paths.rst.
SHORT_SLACK_PS ?= 90.4
SHORT := $(BUILD)/short_paths
SHORT_DOC ?= $(SHORT)/short_paths.rst
.PHONY: short-paths
short-paths:
	mkdir -p $(SHORT)
	$(foreach level,tile top flat,LEVEL=$(level) TILE_NETLIST=$(TILE_DIR)/6_final.v TILE_SPEF=$(TILE_DIR)/6_final.spef \
		TILE_SDC=$(TILE_SDC) TILE_LIB=$(TILE_VIEWS)/$(TILE)_ss.lib TOP_NETLIST=$(TOP_DIR)/6_final.v \
		TOP_SPEF=$(TOP_DIR)/6_final.spef TOP_SDC=$(TOP_SDC) SHORT_SLACK_PS=$(SHORT_SLACK_PS) SHORT_JSON=$(SHORT)/$(level).json \
		$(PNR) flow/checks/short_paths.tcl > $(SHORT)/$(level).log 2>&1 || { tail -20 $(SHORT)/$(level).log; exit 1; };)
	{ echo ".. Generated by make short-paths (flow/checks/short_paths.tcl and short_paths.py) from the build of"; \
	  echo "   commit $(BUILD_COMMIT), $(TILE_DIR) and $(TOP_DIR); do not edit."; echo; \
	  for level in tile top flat; do \
	    echo "$$level" | sed 's/^tile$$/The tile alone/; s/^top$$/The top, with the tiles as timing views/; s/^flat$$/Flat: the top with every tile as its own netlist/' > $(SHORT)/title; \
	    cat $(SHORT)/title; sed 's/./~/g' $(SHORT)/title; echo; \
	    grep -E '^(period|worst)' $(SHORT)/$$level.log | sed 's/^/| /'; echo; \
	    python3 flow/checks/short_paths.py $$level $(SHORT)/$$level.json $(SHORT_SLACK_PS) $(SHORT)/$$level.rst > /dev/null || exit 1; \
	    cat $(SHORT)/$$level.rst; echo; \
	  done; } > $(SHORT_DOC)
	head -20 $(SHORT_DOC)

# Each SRAM macro's clock pulses against its chip-enable-high cycles in the TT workload, simulated on
# the routed top's netlist with the tiles' RTL.
SRAM_CLOCK_NETLIST ?= $(CHECK_TOP_NETLIST)
SRAM_CLOCK_OUT ?= $(CHECKS)/sram_clock
.PHONY: check-sram-clock
check-sram-clock:
	$(call check_input,SRAM clock,$(SRAM_CLOCK_NETLIST) $(DESIGN_JSON),$(CHECK_TOP_DEF))
	SIM="$(SIM)" tests/sram_clock/run.sh $(SRAM_CLOCK_NETLIST) $(DESIGN_JSON) $(SRAM_CLOCK_OUT)
