include = "signoff/musca_top_lp.limits.toml"
design = "designs/musca_top_lp.json"
patience = 4

# The low-power build of the top (release 1.3): release 1.1's patched RTL, synthesized and laid out
# again at 904.2 ps with the low-power tiles, in release 1.1's outline and pins
# layout is the flow's stage that is judged: 6_final for sign-off, 3_place for the grid's first
# check (-D layout=3_place with --only ir)
[vars]
layout = "6_final"
# the low-power tile's views; CI gives the committed copies (-D tile_views=views/musca_tile_lp)
tile_views = "build/lp/musca_tile/views"

[files]
synth = "build/lp/synth/musca_top/musca_top.v"
def = "build/lp/musca_top/$layout.def"
gds = "build/lp/musca_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/musca_top.sdc"]
vars = { sdc_mode = "func", grade = "lp" }

[[mode]]
name = "shift"
sdc = ["constraints/musca_top.sdc"]
vars = { sdc_mode = "shift", grade = "lp" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "musca_tile"
lef = "$tile_views/musca_tile.lef"
gds = "build/lp/musca_tile/6_final.gds"
lib = { slow = "$tile_views/musca_tile_ss.lib", typical = "$tile_views/musca_tile_tt.lib", fast = "$tile_views/musca_tile_ff.lib" }
report = "build/signoff/musca_tile_lp/report.json"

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

# The die area is held from both sides in the limits.

# Release 1.1's routed top (the ECO's) is the start: the low-power build keeps its ports, pins, pin
# order and outline, so that the chip floorplan sees no change. Inside, everything is built again.
[frozen]
start = "build/musca_top_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a low-power build of release 1.1's top: placement, tree and routing are built again inside the same outline and pins"

# The low-power build's netlist against the patched RTL and its synthesis, each seen to fail on a wrong patch
[[fault]]
name = "eco_saturation_bit_rtl"
patch = "tests/faults/eco_saturation_bit.patch"
build = "make GRADE=lp -o build/lp/musca_tile/views/musca_tile.lef synth-top"
fails = "rtl"
needs = ["build/lp/musca_tile/views/musca_tile.lef", "build/lp/musca_tile/views/musca_tile_ss.lib"]
release = true

[[fault]]
name = "eco_saturation_bit_equiv"
patch = "tests/faults/eco_saturation_bit.patch"
build = "make GRADE=lp -o build/lp/musca_tile/views/musca_tile.lef synth-top"
fails = "equiv"
needs = ["build/lp/musca_tile/views/musca_tile.lef", "build/lp/musca_tile/views/musca_tile_ss.lib"]
release = true

# The project's own checks across the hierarchy, on the low-power top, each seen to fail on a planted bad input
[[fault]]
name = "die_too_wide"
build = "sed -i 's/^DIEAREA ( 0 0 ) ( 657126 212220 ) ;/DIEAREA ( 0 0 ) ( 757126 212220 ) ;/' build/lp/musca_top/6_final.def"
command = "make check-utilization GRADE=lp"
says = "die: aspect"
needs = ["build/lp/musca_tile/6_final.def", "build/lp/musca_top/6_final.def"]
release = true

[[fault]]
name = "channel_too_wide"
build = '''python3 tests/faults/move_instance.py build/lp/musca_top/6_final.def 'u_tile\[1\].u_tile' 5'''
command = "make check-utilization GRADE=lp"
says = "channels: a channel of"
needs = ["build/lp/musca_tile/6_final.def", "build/lp/musca_top/6_final.def"]
release = true

[[fault]]
name = "top_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/lp/musca_top/views/musca_top.lef 'cfg_ack' 0.048"
command = "make check-top-pins GRADE=lp"
says = "lef_pins: 1 faults"
release = true

[[fault]]
name = "clock_wires_resistive"
build = "python3 tests/faults/scale_spef.py build/lp/musca_top/6_final.spef clknet 30"
command = "make check-flat-timing FLAT_SESSIONS=func_ss CHECK_FROM_FLOW=1 GRADE=lp"
says = "skew across the hierarchy"
needs = ["build/lp/musca_tile/6_final.v", "build/lp/musca_top/6_final.v", "build/lp/musca_tile/6_final.spef", "build/lp/musca_top/6_final.spef"]
release = true

[[fault]]
name = "tile_wires_resistive"
build = "python3 tests/faults/scale_spef.py build/lp/musca_tile/6_final.spef '' 5"
command = "make check-views-vs-flat VIEW_SESSIONS=func_ss CHECK_FROM_FLOW=1 GRADE=lp"
says = "views differ from flat"
needs = ["build/lp/musca_tile/6_final.v", "build/lp/musca_top/6_final.v", "build/lp/musca_tile/6_final.spef", "build/lp/musca_top/6_final.spef", "build/lp/musca_tile/views/musca_tile_ss.lib"]
release = true

# With the inferred gates shut in idle, the root gate open alone kept idle power at 13.3% of full load
# (under the 15% limit), so the fault opens every clock gate of the tile.
[[fault]]
name = "tile_gates_open"
build = "python3 tests/faults/open_tile_gates.py build/lp/musca_tile/6_final.v"
command = "make check-idle-power CHECK_FROM_FLOW=1 GRADE=lp DESIGN_JSON=designs/musca_top_lp.json"
says = "FAIL idle power"
needs = ["build/lp/musca_tile/6_final.v", "build/lp/musca_top/6_final.v", "build/lp/musca_tile/6_final.spef", "build/lp/musca_top/6_final.spef"]
release = true

[[fault]]
name = "turn_two_stages"
patch = "tests/faults/turn_two_stages.patch"
command = "make link-latency-eco GRADE=lp"
says = "is above 18"
release = true

[[fault]]
name = "collector_mutant_changes_output"
build = "cp tests/survivors/collector_owner_word.patch tests/survivors/collector_owner_label.patch"
command = "make survivor-collector"
says = "equivalence: FAIL, not equivalent"
release = true

[[fault]]
name = "root_gate_test_pin_logic"
patch = "tests/survivors/root_gate_logic.patch"
command = "make survivor-root-gate"
says = "is not the scan_en port"
release = true
