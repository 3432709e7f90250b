include = "signoff/musca_tile_g1229.limits.toml"
design = "designs/musca_tile_g1229.json"
patience = 2

# The 1,228.8 MHz grade of the tile: release 1.1's RTL, outline and pins, implemented again at 813.8 ps
[files]
synth = "build/g1229/synth/musca_tile/musca_tile.v"
def = "build/g1229/musca_tile/6_final.def"
gds = "build/g1229/musca_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/musca_tile.sdc"]
vars = { sdc_mode = "func", grade = "g1229" }

[[mode]]
name = "shift"
sdc = ["constraints/musca_tile.sdc"]
vars = { sdc_mode = "shift", grade = "g1229" }

# link hop and reset budgets of the grade, derived from the flat hop and reset path in the
# constraints document (section The 1,228.8 MHz grade)
[[timing.port]]
name = "link_in*"
input_ns = [-0.030, 0.340]

[[timing.port]]
name = "link_out*"
output_ns = [0.0, 0.490]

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

# Release 1.1's tile (release 1.0's, rebuilt by make) is the start: the grade keeps its ports, pins,
# pin order and outline, so that it drops into the same top floorplan.
[frozen]
start = "build/musca_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade of release 1.1's tile: everything inside the outline is built again, and what the top sees stays"

# Committed views of the grade, held equal to the ones the flow builds
[[rebuilt]]
committed = "views/musca_tile_g1229/*.lib"
built = "build/g1229/musca_tile/views/*.lib"

[[rebuilt]]
committed = "views/musca_tile_g1229/musca_tile.lef"
built = "build/g1229/musca_tile/views/musca_tile.lef"

# The project's own checks of the tile, aimed at the grade's build, each seen to fail on a planted bad input
[[fault]]
name = "utilization_over"
build = "sed -i -e 's/ FILLER_ASAP7_75t_R / BUFx2_ASAP7_75t_R /' -e 's/ DECAPx10_ASAP7_75t_R / BUFx2_ASAP7_75t_R /' build/g1229/musca_tile/6_final.def"
command = "make check-utilization GRADE=g1229"
says = "FAIL utilization"
needs = ["build/g1229/musca_tile/6_final.def", "build/g1229/musca_top/6_final.def"]
release = true

[[fault]]
name = "link_pin_off_track"
build = "python3 tests/faults/move_lef_pin.py build/g1229/musca_tile/views/musca_tile.lef 'link_in[0]' 0.144"
command = "make check-link-tracks GRADE=g1229"
says = "link_tracks: 1 faults"
release = true

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' build/g1229/musca_tile/6_final.v"
command = "make check-vt-share CHECK_FROM_FLOW=1 GRADE=g1229"
says = "SLVT share"
needs = ["build/g1229/musca_tile/6_final.v", "build/g1229/musca_top/6_final.v"]
release = true

[[fault]]
name = "scan_chain_cut"
build = '''sed -i '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' build/g1229/musca_tile/6_final.v'''
command = "make scan-shift-tile GRADE=g1229"
says = "SCAN SHIFT FAIL"
needs = ["build/g1229/musca_tile/6_final.v"]
release = true
