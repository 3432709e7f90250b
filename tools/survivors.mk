# Equivalence from reset of one module's RTL with its mutant, synthesized, for the top's mutant survivors
# whose own proofs sign-off leaves undecided. Called from the Makefile with DESIGN, RTL, PATCH and OUT.

include tools/tools.mk

SHELL := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBS := $(foreach vt,RVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
comma := ,

.PHONY: prove
prove:
	rm -rf $(OUT) && mkdir -p $(OUT)/in $(OUT)/mutant
	cp --parents $(RTL) $(OUT)/mutant/
	patch -s -p1 -d $(OUT)/mutant < $(PATCH)
	$(SYNTH_REF) --top $(DESIGN) $(foreach lib,$(LIBS),--lib $(lib)) -o $(OUT)/in/golden.v $(RTL) \
		> $(OUT)/golden.log 2>&1 || { tail -20 $(OUT)/golden.log; exit 1; }
	$(SYNTH_TOOL) --top $(DESIGN) $(foreach lib,$(LIBS),--lib $(lib)) --threads $(THREADS) --same-polarity \
		-o $(OUT)/in/mutant.v $(addprefix $(OUT)/mutant/,$(RTL)) > $(OUT)/mutant.log 2>&1 \
		|| { tail -20 $(OUT)/mutant.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS),'$(lib)'))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 1"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(OUT)/job.yaml
	# The checker refuses links and inputs in its own folder: it runs in the real folder, inputs one below.
	@cd "$$(realpath $(OUT))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
		case $$status in 0) echo "equivalence: proved";; 1) echo "equivalence: FAIL, not equivalent";; \
		*) echo "equivalence: FAIL, no answer (exit $$status)";; esac; exit $$status
