# Musca-CQI compute tile, 1,228.8 MHz grade: the same RTL, outline and pins as release 1.1's tile,
# implemented again for a compute clock ten times the 122.88 Msps carrier rate.
# Port budgets of the partition are derived by the project from the top's link timing.
kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the planned 23,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138                 # 1,228.8 MHz
uncertainty_ns = [0.008, 0.027]    # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 2% static drop per rail (the top has 1.5)

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"            # release 1.1's tile outline, 61.236 x 90.72 um, kept so the grade drops into the same top floorplan
min = 5555.0
max = 5556
