include = "signoff/musca_tile_lp.limits.toml"
design = "designs/musca_tile_lp.json"
patience = 2

# The low-power build of the tile (release 1.3): release 1.1's RTL, clock, ports and port order,
# implemented again at 904.2 ps for less power, with clock gates inferred by synthesis. The recovered
# area took utilization under the band in release 1.1's outline, so the tile has an outline of its
# own at 58% and 1.5:1 (59.562 x 88.29 um), with its link pins on matched tracks.
[files]
synth = "build/lp/synth/musca_tile/musca_tile.v"
def = "build/lp/musca_tile/6_final.def"
gds = "build/lp/musca_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/musca_tile.sdc"]
vars = { sdc_mode = "func", grade = "lp" }

[[mode]]
name = "shift"
sdc = ["constraints/musca_tile.sdc"]
vars = { sdc_mode = "shift", grade = "lp" }

# link hop and reset budgets of the low-power build, derived at 904.2 ps from the flat hop and reset
# path in the constraints document (section The low-power build)
[[timing.port]]
name = "link_in*"
input_ns = [-0.030, 0.420]

[[timing.port]]
name = "link_out*"
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_in*"
input_ns = [-0.100, 0.200]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Release 1.1's tile (release 1.0's, rebuilt by make) is the start. The levers took the routed
# utilization to 54.0% in its outline, under the band of 55% to 61%, so the low-power tile takes a new
# outline at 58% and 1.5:1 and keeps its ports and their order; its link pins stay on matched tracks.
[frozen]
start = "build/musca_tile/6_final.def"
keep = ["ports", "pin_order"]
reason = "a low-power build of release 1.1's tile in a smaller outline: the same ports in the same order, everything else built again"

# Committed views of the low-power tile, held equal to the ones the flow builds
[[rebuilt]]
committed = "views/musca_tile_lp/*.lib"
built = "build/lp/musca_tile/views/*.lib"

[[rebuilt]]
committed = "views/musca_tile_lp/musca_tile.lef"
built = "build/lp/musca_tile/views/musca_tile.lef"

# The proof of the placed netlist against the RTL, with synthesis's hints for the clock gates that it
# inferred, fails once one of these gates is held shut
[[fault]]
name = "inferred_gate_shut"
build = "python3 tests/faults/shut_inferred_gate.py build/lp/musca_tile/3_place.v"
command = "make GRADE=lp -o build/lp/musca_tile/3_place.odb equiv-tile"
says = "equivalence: FAIL, not equivalent"
needs = ["build/lp/musca_tile/3_place.v", "build/lp/synth/musca_tile/hints/*"]
release = true

# Reset through the clock gates: the routed tile in reset sets every register that release 1.1's
# tile sets, and fails once the root gate is held shut
[[fault]]
name = "root_gate_shut_in_reset"
build = "python3 tests/faults/shut_inferred_gate.py build/lp/musca_tile/6_final.v u_root_gate.u_icg"
command = "make GRADE=lp reset-gates"
says = "RESET GATES FAIL"
needs = ["build/lp/musca_tile/6_final.v", "build/lp/synth/musca_tile/registers.tsv", "build/musca_tile/6_final.v"]
release = true

# The project's own checks of the tile, aimed at the low-power build, each seen to fail on a planted bad input
[[fault]]
name = "utilization_over"
build = "sed -i -e 's/ FILLER_ASAP7_75t_R / BUFx2_ASAP7_75t_R /' -e 's/ DECAPx10_ASAP7_75t_R / BUFx2_ASAP7_75t_R /' build/lp/musca_tile/6_final.def"
command = "make check-utilization GRADE=lp"
says = "FAIL utilization"
needs = ["build/lp/musca_tile/6_final.def", "build/lp/musca_top/6_final.def"]
release = true

[[fault]]
name = "link_pin_off_track"
build = "python3 tests/faults/move_lef_pin.py build/lp/musca_tile/views/musca_tile.lef 'link_in[0]' 0.144"
command = "make check-link-tracks GRADE=lp"
says = "link_tracks: 1 faults"
release = true

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' build/lp/musca_tile/6_final.v"
command = "make check-vt-share CHECK_FROM_FLOW=1 GRADE=lp"
says = "SLVT share"
needs = ["build/lp/musca_tile/6_final.v", "build/lp/musca_top/6_final.v"]
release = true

[[fault]]
name = "scan_chain_cut"
build = '''sed -i '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' build/lp/musca_tile/6_final.v'''
command = "make scan-shift-tile GRADE=lp"
says = "SCAN SHIFT FAIL"
needs = ["build/lp/musca_tile/6_final.v"]
release = true
