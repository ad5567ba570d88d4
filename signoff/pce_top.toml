# Block top sign-off
include = "signoff/pce_top.common.toml"

# The views of the partition after its clock ECO, against which the top is
# placed and routed; an early run can take the placed ones with
# -D partition_views=build/flow/pce_port/results/ihp-sg13g2/pce_port/base
[vars]
results = "build/flow/pce_top/results/ihp-sg13g2/pce_top/base"
partition_views = "build/flow/pce_port/views_clock_eco"
partition_lef = "build/flow/pce_port/views_clock_eco/pce_port.lef"
partition_gds = "build/flow/pce_port/results/ihp-sg13g2/pce_port/clock_eco/6_final.gds"
