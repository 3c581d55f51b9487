# Combiner partition sign-off limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[power]
macro_mw.fakeram7_64x256 = 2.0
