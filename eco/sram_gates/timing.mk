# Timing at the SRAM macros of a routed low-power top. Included by the Makefile after the top's and
# the ECO's rules.

SRAM_TIMING_ODB ?= $(ROOT_BUILD)/lp/$(TOP)/6_final.odb
SRAM_TIMING_PARASITICS ?= $(ROOT_BUILD)/signoff/$(TOP)_lp/parasitics
SRAM_TIMING_OUT ?= $(ROOT_BUILD)/lp/sram_timing/before
SRAM_TIMING_TILE_VIEWS ?= views/$(TILE)_lp
SRAM_TIMING_FLOW := flow/$(TOP)_lp_eco

# One session: mode, corner, and the parasitics' corner name.
define sram_timing_session
	FLOW_DIR=$(SRAM_TIMING_FLOW) FLOW_STAGE=sram_timing FLOW_CORNER=$(2) FLOW_SDC_MODE=$(1) \
		FLOW_INPUT=$(SRAM_TIMING_ODB) FLOW_OUTPUT=$(SRAM_TIMING_OUT)/$(1)_$(2) SDC_FILE=$(TOP_SDC) \
		SRAM_TIMING_SPEF=$(SRAM_TIMING_PARASITICS)/$(3).spef MUSCA_GRADE=lp \
		TILE_LEF=$(SRAM_TIMING_TILE_VIEWS)/$(TILE).lef TILE_LIB=$(SRAM_TIMING_TILE_VIEWS)/$(TILE)_ss.lib \
		$(PNR) flow/lib/stage.tcl > $(SRAM_TIMING_OUT)/logs/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(SRAM_TIMING_OUT)/logs/$(1)_$(2).log; echo "FAIL sram-timing: $(1) $(2) session"; exit 1; }
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(SRAM_TIMING_OUT)/logs/$(1)_$(2).log
endef

# The database and parasitics are read as they stand and never made here, so that this listing
# cannot start a layout build.
.PHONY: sram-timing
sram-timing:
	@for file in $(SRAM_TIMING_ODB) $(SRAM_TIMING_PARASITICS)/SS.spef $(SRAM_TIMING_PARASITICS)/FF.spef; do \
		test -s $$file || { echo "FAIL sram-timing: no $$file"; exit 1; }; done
	mkdir -p $(SRAM_TIMING_OUT)/logs
	rm -f $(SRAM_TIMING_OUT)/sram_timing.rst $(foreach session,func_ss func_ff shift_ss shift_ff,$(SRAM_TIMING_OUT)/$(session).tsv)
	$(call sram_timing_session,func,ss,SS)
	$(call sram_timing_session,func,ff,FF)
	$(call sram_timing_session,shift,ss,SS)
	$(call sram_timing_session,shift,ff,FF)
	python3 $(SRAM_TIMING_FLOW)/sram_timing.py $(SRAM_TIMING_OUT) $(SRAM_TIMING_OUT)/sram_timing.rst
