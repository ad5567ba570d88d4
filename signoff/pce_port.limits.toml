# Matamata-PCE port partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 16,000 cells; this is a ceiling of twice that.
cells = 32000

[limits]
# The 3% static drop per rail is shared between the partition and the top.
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]
