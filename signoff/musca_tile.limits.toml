# Musca-CQI compute tile, one hardened partition instanced 16 times under musca_top.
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
ir_drop_pct = 0.8                  # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"
