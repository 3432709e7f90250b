# Musca-CQI control top, release 1.5: release 1.4's design built again from its RTL in an outline
# derived from release 1.3's low-power tile, at the same clock, ports and pin order.
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042                 # 1,105.92 MHz
uncertainty_ns = [0.008, 0.027]    # hold, setup

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.069                  # register port, 245.76 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]            # resets and any other functional port
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]            # scan ports at the shift clock
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% static drop per rail (the tile has 0.5)

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 3.0 }   # 3 mW assumed per SRAM

[[goal]]
figure = "report_lane_cycles"      # the same cycles a report as release 1.1
value = "bench_report_cycles * bench_lanes"   # FIGURE report_cycles and FIGURE lanes from the workload
max = 118000

[[goal]]
figure = "die_area_um2"            # the outline derived from the 59.562 x 88.29 um tile: 643.734 x 207.36 um
max = 133600

[[goal]]
figure = "power_mw"                # release 1.4's top drew 177.7 mW on the TT workload
max = 180.0
