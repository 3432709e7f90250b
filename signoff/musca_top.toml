include = "signoff/musca_top.limits.toml"
design = "designs/musca_top.json"
patience = 4

[files]
synth = "build/synth/musca_top/musca_top.v"
def = "build/musca_top/6_final.def"
gds = "build/musca_top/6_final.gds"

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

# Committed views, held equal to the ones the flow builds
[[rebuilt]]
committed = "views/musca_top/*.lib"
built = "build/musca_top/views/*.lib"

[[rebuilt]]
committed = "views/musca_top/musca_top.lef"
built = "build/musca_top/views/musca_top.lef"

