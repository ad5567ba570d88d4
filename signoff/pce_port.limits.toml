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

# Outline at RTL freeze: the synthesized cells with scan at 54% starting
# utilization beside the three memories, in a partition shaped for the
# block's 1.5:1 outline (1,338.72 x 706.86 um, 946,288 um2)
[[goal]]
figure = "die_area_um2"
max = 946500
