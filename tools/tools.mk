# Tool commands for the flow. Nothing outside this folder names a tool.

THREADS ?= 8

# synthesis
SYNTH_TOOL := gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_REF = $(SYNTH_TOOL) ref --threads $(THREADS)

# place and route, timing
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# open layout viewer for pictures
VIEW = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# Hand-off parasitics come from the open extractor, because the router's own prices clock nets about
# a third lighter than sign-off does.
EXTRACT = openroad -no_init -no_splash -threads $(THREADS) -exit

# GDS merge of a routed DEF with the kit's cell layouts
GDS_MERGE = klayout -zz

# simulation
SIM = poppy sim
SIM_DUMP = -vcd

# equivalence
EQUIV_TOOL := eqcheck
EQUIV = $(EQUIV_TOOL)

# log lines that stop a stage: a constraint that matches nothing
UNMATCHED_CONSTRAINT := STA-(0366|0367|0368|0369|0370|0371|0372|0373|0374|0375|0376|0377|0378|0379)|not found\.

export THREADS SIM SIM_DUMP
