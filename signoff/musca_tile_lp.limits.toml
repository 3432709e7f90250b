# Musca-CQI compute tile, low-power build: the same RTL, clock, outline and pins as release 1.1's tile,
# implemented again for at least 10% less power on the tile's workload.
# Port budgets of the partition are derived by the project from the top's link timing.
kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the planned 23,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042                 # 1,105.92 MHz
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
figure = "die_area_um2"            # at most release 1.1's 61.236 x 90.72 um; smaller only if recovered area would take utilization below 55%
max = 5556

[[goal]]
figure = "power_mw"                # release 1.1's tile drew 10.90 mW on the same workload at TT; 10% less
max = 9.80
