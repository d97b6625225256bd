# Locket-RXEQ tile, 113.4375 GBd speed grade: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8462
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
