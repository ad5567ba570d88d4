# Matamata-PCE block top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# The top's own logic is planned at about 12,000 cells; this is a ceiling of twice that.
cells = 24000

[limits]
# The 3% static drop per rail is shared between the top and the partitions.
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# MAC receive ports, from the adjacent MAC
[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# AXI4 write master, to the fabric across the die
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Register ring, on ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Merge throughput at four ports of 64-byte frames at line rate
[[goal]]
figure = "bench_merge_load_pct"
max = 70.0

[[goal]]
figure = "bench_lost_frames"
max = 0

# Outline at RTL freeze: four partitions at their starting utilization in a
# column, the 600 um strip east of them, 1.5:1 tall, rounded to rows and
# sites (1,989.12 x 2,993.76 um, 5,954,947 um2)
[[goal]]
figure = "die_area_um2"
max = 5960000
