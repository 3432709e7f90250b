include = "signoff/musca_top_compact.limits.toml"
design = "designs/musca_top_compact.json"
patience = 4

# Release 1.5: release 1.4's design, with its SRAM clock gates, built again from its RTL in an outline
# derived from release 1.3's low-power tile. The tile is release 1.3's with its committed views.

# the twice-patched RTL's synthesis, as release 1.4's, and the compact top
[files]
synth = "build/lp/sram_gates/synth/musca_top.v"
def = "build/lp/musca_top_compact/6_final.def"
gds = "build/lp/musca_top_compact/6_final.gds"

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
lef = "views/musca_tile_lp/musca_tile.lef"
gds = "build/lp/musca_tile/6_final.gds"
lib = { slow = "views/musca_tile_lp/musca_tile_ss.lib", typical = "views/musca_tile_lp/musca_tile_tt.lib", fast = "views/musca_tile_lp/musca_tile_ff.lib" }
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

# The limits bound the die area from above only: the outline follows from the tile by the
# floorplan's rules, which the project's utilization check holds.

# Release 1.3's routed top is the reference for the chip floorplan: the ports and their order stay,
# while the outline shrinks to the tile and the pins move with it (the project's pin comparison
# holds each move).
[frozen]
start = "build/lp/musca_top/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 1.4's design in an outline derived from the low-power tile: the pins move with the outline, and placement, tree and routing are built anew"

# The SRAM clock gates: a gate held shut fails the testbench, a gate held open the project's own
# SRAM clock check. One gate held open adds about 2.9 mW, which the power goal may now catch as well.
[[fault]]
name = "sram_gate_shut"
patch = "tests/faults/sram_gate_shut.patch"
build = "make lp-eco-source"
fails = "bench"
release = true

[[fault]]
name = "sram_gate_open"
build = "python3 tests/faults/open_sram_gate.py build/lp/musca_top_compact/6_final.v"
command = "make check-sram-clock GRADE=lp SRAM_CLOCK_NETLIST=build/lp/musca_top_compact/6_final.v CHECK_TOP_DEF=build/lp/musca_top_compact/6_final.def DESIGN_JSON=designs/musca_top_compact.json"
says = "FAIL sram clock"
needs = ["build/lp/musca_top_compact/6_final.v"]
release = true

# The compact top's netlist against the twice-patched RTL and its synthesis, each seen to fail on a wrong patch
[[fault]]
name = "eco_saturation_bit_rtl"
patch = "tests/faults/eco_saturation_bit.patch"
build = "make GRADE=lp -o build/lp/musca_tile/views/musca_tile.lef eco-source build/lp/sram_gates/src/.patched build/lp/sram_gates/synth/musca_top.v"
fails = "rtl"
needs = ["build/lp/musca_tile/views/musca_tile.lef", "build/lp/musca_tile/views/musca_tile_ss.lib"]
release = true

[[fault]]
name = "eco_saturation_bit_equiv"
patch = "tests/faults/eco_saturation_bit.patch"
build = "make GRADE=lp -o build/lp/musca_tile/views/musca_tile.lef eco-source build/lp/sram_gates/src/.patched build/lp/sram_gates/synth/musca_top.v"
fails = "equiv"
needs = ["build/lp/musca_tile/views/musca_tile.lef", "build/lp/musca_tile/views/musca_tile_ss.lib"]
release = true

# The project's own checks across the hierarchy, on the compact top, each seen to fail on a planted bad input
[[fault]]
name = "die_too_wide"
build = "sed -i 's/^DIEAREA ( 0 0 ) ( 643734 207360 ) ;/DIEAREA ( 0 0 ) ( 743734 207360 ) ;/' build/lp/musca_top_compact/6_final.def"
command = "make check-utilization GRADE=lp CHECK_TOP_DEF=build/lp/musca_top_compact/6_final.def TOP_SETTINGS=flow/musca_top_compact/settings.tcl"
says = "die: aspect"
needs = ["build/lp/musca_tile/6_final.def", "build/lp/musca_top_compact/6_final.def"]
release = true

[[fault]]
name = "channel_too_wide"
build = '''python3 tests/faults/move_instance.py build/lp/musca_top_compact/6_final.def 'u_tile\[1\].u_tile' 5'''
command = "make check-utilization GRADE=lp CHECK_TOP_DEF=build/lp/musca_top_compact/6_final.def TOP_SETTINGS=flow/musca_top_compact/settings.tcl"
says = "channels: a channel of"
needs = ["build/lp/musca_tile/6_final.def", "build/lp/musca_top_compact/6_final.def"]
release = true

[[fault]]
name = "top_pin_moved"
build = "python3 tests/faults/move_lef_pin.py build/lp/musca_top_compact/views/musca_top.lef 'cfg_ack' 0.048"
command = "make check-compact-pins"
says = "lef_pins: 1 faults"
needs = ["build/lp/musca_top_compact/views/musca_top.lef", "build/lp/musca_top_compact/6_final.def"]
release = true

[[fault]]
name = "clock_wires_resistive"
build = "python3 tests/faults/scale_spef.py build/lp/musca_top_compact/6_final.spef clknet 30"
command = "make check-flat-timing FLAT_SESSIONS=func_ss CHECK_FROM_FLOW=1 GRADE=lp TOP_DIR=build/lp/musca_top_compact TOP_SETTINGS=flow/musca_top_compact/settings.tcl"
says = "skew across the hierarchy"
needs = ["build/lp/musca_tile/6_final.v", "build/lp/musca_top_compact/6_final.v", "build/lp/musca_tile/6_final.spef", "build/lp/musca_top_compact/6_final.spef"]
release = true

[[fault]]
name = "tile_wires_resistive"
build = "python3 tests/faults/scale_spef.py build/lp/musca_tile/6_final.spef '' 5"
command = "make check-views-vs-flat VIEW_SESSIONS=func_ss CHECK_FROM_FLOW=1 GRADE=lp TOP_DIR=build/lp/musca_top_compact TOP_SETTINGS=flow/musca_top_compact/settings.tcl"
says = "views differ from flat"
needs = ["build/lp/musca_tile/6_final.v", "build/lp/musca_top_compact/6_final.v", "build/lp/musca_tile/6_final.spef", "build/lp/musca_top_compact/6_final.spef", "build/lp/musca_tile/views/musca_tile_ss.lib"]
release = true

# As in release 1.3, the fault opens every clock gate of the tile, since the root gate open alone
# keeps idle power under the 15% limit.
[[fault]]
name = "tile_gates_open"
build = "python3 tests/faults/open_tile_gates.py build/lp/musca_tile/6_final.v"
command = "make check-idle-power CHECK_FROM_FLOW=1 GRADE=lp TOP_DIR=build/lp/musca_top_compact DESIGN_JSON=designs/musca_top_compact.json"
says = "FAIL idle power"
needs = ["build/lp/musca_tile/6_final.v", "build/lp/musca_top_compact/6_final.v", "build/lp/musca_tile/6_final.spef", "build/lp/musca_top_compact/6_final.spef"]
release = true

[[fault]]
name = "turn_two_stages"
patch = "tests/faults/turn_two_stages.patch"
command = "make link-latency-lp-eco"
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
