include = ["signoff/musca_top.limits.toml", "signoff/musca_top_eco_except.toml"]
design = "designs/musca_top_eco.json"
patience = 4

# the patched RTL's synthesis and the ECO's routed top
[files]
synth = "build/eco/synth/musca_top.v"
def = "build/musca_top_eco/6_final.def"
gds = "build/musca_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/musca_top.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/musca_top.sdc"]
vars = { sdc_mode = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "musca_tile"
lef = "build/musca_tile/views/musca_tile.lef"
gds = "build/musca_tile/6_final.gds"
lib = { slow = "build/musca_tile/views/musca_tile_ss.lib", typical = "build/musca_tile/views/musca_tile_tt.lib", fast = "build/musca_tile/views/musca_tile_ff.lib" }
report = "build/signoff/musca_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.ack"]
reason = "the four-phase request and acknowledge of the register port, each through a two-stage synchronizer"

# The ports are asynchronous here, while the request that qualifies them is synchronized from the
# clk_cfg register, so the structural check cannot pair the two; the testbench's register runs
# check every access end to end.
[[crossing]]
scheme = "other"
from = ["cfg_we", "cfg_addr", "cfg_wdata"]
reason = "the master holds write flag, address and data from before cfg_req rises until cfg_ack rises, and clk samples them only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.cfg_rdata"]
reason = "the read data register of the clk side stays unchanged while its acknowledge is up, and clk_cfg captures it when the synchronized acknowledge rises"

# The outline frozen with the six-lane RTL (657.126 x 212.22 um), held while the design closes.
[[goal]]
figure = "die_area_um2"
min = 139454.8
max = 139455.8


# Release 1.0's routed top, rebuilt by make from release 1.0's sources, is the start. Only the
# cells of the replaced cones go, and only the new registers join the clock tree.
[frozen]
start = "build/musca_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO: the changed registers' cones are replaced and new registers join their copies' gated clocks"

# the ECO's own size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 300

# Sign-off counts every net whose wires changed, the neighbours that the router moved included:
# 1,310 against the 843 that the stage routed again.
[[goal]]
figure = "nets_rerouted"
max = 1500

# The ECO's netlist against the patched RTL and its synthesis, each seen to fail on a wrong patch
[[fault]]
name = "eco_saturation_bit_rtl"
patch = "tests/faults/eco_saturation_bit.patch"
build = "make -o build/musca_tile/views/musca_tile.lef eco-source eco-synth"
fails = "rtl"
needs = ["build/musca_tile/views/musca_tile.lef", "build/musca_tile/views/musca_tile_ss.lib"]
release = true

[[fault]]
name = "eco_saturation_bit_equiv"
patch = "tests/faults/eco_saturation_bit.patch"
build = "make -o build/musca_tile/views/musca_tile.lef eco-source eco-synth"
fails = "equiv"
needs = ["build/musca_tile/views/musca_tile.lef", "build/musca_tile/views/musca_tile_ss.lib"]
release = true

# The project's own checks across the hierarchy, on the ECO's top, each seen to fail on a planted bad input
[[fault]]
name = "die_too_wide"
build = "sed -i 's/^DIEAREA ( 0 0 ) ( 657126 212220 ) ;/DIEAREA ( 0 0 ) ( 757126 212220 ) ;/' build/musca_top_eco/6_final.def"
command = "make check-utilization CHECK_TOP_DEF=build/musca_top_eco/6_final.def"
says = "die: aspect"
needs = ["build/musca_tile/6_final.def", "build/musca_top_eco/6_final.def"]
release = true

[[fault]]
name = "channel_too_wide"
build = '''python3 tests/faults/move_instance.py build/musca_top_eco/6_final.def 'u_tile\[1\].u_tile' 5'''
command = "make check-utilization CHECK_TOP_DEF=build/musca_top_eco/6_final.def"
says = "channels: a channel of"
needs = ["build/musca_tile/6_final.def", "build/musca_top_eco/6_final.def"]
release = true

[[fault]]
name = "clock_wires_resistive"
build = "python3 tests/faults/scale_spef.py build/musca_top_eco/6_final.spef clknet 30"
command = "make check-flat-timing FLAT_SESSIONS=func_ss CHECK_FROM_FLOW=1 TOP_DIR=build/musca_top_eco"
says = "skew across the hierarchy"
needs = ["build/musca_tile/6_final.v", "build/musca_top_eco/6_final.v", "build/musca_tile/6_final.spef", "build/musca_top_eco/6_final.spef"]
release = true

[[fault]]
name = "tile_wires_resistive"
build = "python3 tests/faults/scale_spef.py build/musca_tile/6_final.spef '' 5"
command = "make check-views-vs-flat VIEW_SESSIONS=func_ss CHECK_FROM_FLOW=1 TOP_DIR=build/musca_top_eco"
says = "views differ from flat"
needs = ["build/musca_tile/6_final.v", "build/musca_top_eco/6_final.v", "build/musca_tile/6_final.spef", "build/musca_top_eco/6_final.spef", "build/musca_tile/views/musca_tile_ss.lib"]
release = true

[[fault]]
name = "root_gate_open"
build = "python3 tests/faults/open_root_gate.py build/musca_tile/6_final.v"
command = "make check-idle-power CHECK_FROM_FLOW=1 TOP_DIR=build/musca_top_eco DESIGN_JSON=designs/musca_top_eco.json"
says = "FAIL idle power"
needs = ["build/musca_tile/6_final.v", "build/musca_top_eco/6_final.v", "build/musca_tile/6_final.spef", "build/musca_top_eco/6_final.spef"]
release = true

[[fault]]
name = "turn_two_stages"
patch = "tests/faults/turn_two_stages.patch"
command = "make link-latency-eco"
says = "is above 18"
release = true

[[fault]]
name = "collector_mutant_changes_output"
build = "cp tests/survivors/collector_owner_word.patch tests/survivors/collector_owner_label.patch"
command = "make survivor-collector"
says = "NOT-EQUIVALENT"
release = true

[[fault]]
name = "root_gate_test_pin_logic"
patch = "tests/survivors/root_gate_logic.patch"
command = "make survivor-root-gate"
says = "is not the scan_en port"
release = true
