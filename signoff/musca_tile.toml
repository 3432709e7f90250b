include = "signoff/musca_tile.limits.toml"
design = "designs/musca_tile.json"
patience = 2

[files]
synth = "build/synth/musca_tile/musca_tile.v"
def = "build/musca_tile/6_final.def"
gds = "build/musca_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/musca_tile.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/musca_tile.sdc"]
vars = { sdc_mode = "shift" }

# link hop budgets, derived in the constraints document
[[timing.port]]
name = "link_in*"
input_ns = [-0.100, 0.200]

[[timing.port]]
name = "link_out*"
output_ns = [0.0, 0.300]

[[timing.port]]
name = "rst_n"
input_ns = [-0.060, 0.450]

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

# The outline frozen with the six-lane RTL (61.236 x 90.72 um), held while the design closes.
[[goal]]
figure = "die_area_um2"
min = 5554.8
max = 5555.8

# Committed views, held equal to the ones the flow builds
[[rebuilt]]
committed = "views/musca_tile/*.lib"
built = "build/musca_tile/views/*.lib"

[[rebuilt]]
committed = "views/musca_tile/musca_tile.lef"
built = "build/musca_tile/views/musca_tile.lef"

# The project's own checks of the tile, each seen to fail on a planted bad input
[[fault]]
name = "utilization_over"
build = "sed -i -e 's/ FILLER_ASAP7_75t_R / BUFx2_ASAP7_75t_R /' -e 's/ DECAPx10_ASAP7_75t_R / BUFx2_ASAP7_75t_R /' build/musca_tile/6_final.def"
command = "make check-utilization"
says = "FAIL utilization"
needs = ["build/musca_tile/6_final.def", "build/musca_top/6_final.def"]
release = true

[[fault]]
name = "link_pin_off_track"
build = "python3 tests/faults/move_lef_pin.py build/musca_tile/views/musca_tile.lef 'link_in[0]' 0.144"
command = "make check-link-tracks"
says = "link_tracks: 1 faults"
release = true

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' build/musca_tile/6_final.v"
command = "make check-vt-share CHECK_FROM_FLOW=1"
says = "SLVT share"
needs = ["build/musca_tile/6_final.v", "build/musca_top/6_final.v"]
release = true

[[fault]]
name = "scan_chain_cut"
build = '''sed -i '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' build/musca_tile/6_final.v'''
command = "make scan-shift-tile"
says = "SCAN SHIFT FAIL"
needs = ["build/musca_tile/6_final.v"]
release = true
