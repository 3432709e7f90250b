# Equivalence of a laid-out netlist with its RTL, scan held off.
# Called from the Makefile with DESIGN, RTL, NETLIST, STAGES and OUT. STAGES is the folder of
# synthesis's stages, or of its hints where it inferred clock gates; the keys that the hints ask of
# the job (clock_gates: as_enables) are added to it.

include tools/tools.mk

SHELL := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))

.PHONY: prove
prove:
	rm -rf $(OUT) && mkdir -p $(OUT)/in
	$(SYNTH_REF) --top $(DESIGN) $(foreach lib,$(LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(OUT)/in/findings.txt -o $(OUT)/in/ref.v $(RTL) > $(OUT)/ref.log 2>&1 \
		|| { tail -20 $(OUT)/ref.log; exit 1; }
	python3 tools/cut_ports.py $(NETLIST) $(OUT)/in/net.v scan_out
	cp -r $(STAGES) $(OUT)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  sed -n 's/^# the job needs //p' $(STAGES)/hints.lec; } > $(OUT)/job.yaml
	# The checker refuses links and inputs in its own folder: it runs in the real folder, inputs one below.
	@cd "$$(realpath $(OUT))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
		case $$status in 0) echo "equivalence: proved";; 1) echo "equivalence: FAIL, not equivalent";; \
		*) echo "equivalence: FAIL, no answer (exit $$status)";; esac; exit $$status

comma := ,
