# Block top sign-off of the clock ECO on the release databases
# The ECO (make clock-eco) balances the routed clock tree of both levels on
# the release's final databases and then repairs timing, slew and load, so
# cells and wires change inside both outlines. The top is judged with the ECO
# partition's timing views, abstract and GDS, against which it is also
# placed and routed. The synthesized netlist, logic, pins and outline stay.
include = "signoff/pce_top.common.toml"

[vars]
results = "build/flow/pce_top/results/ihp-sg13g2/pce_top/clock_eco"
partition_views = "build/flow/pce_port/views_clock_eco"
partition_lef = "build/flow/pce_port/views_clock_eco/pce_port.lef"
partition_gds = "build/flow/pce_port/results/ihp-sg13g2/pce_port/clock_eco/6_final.gds"

[frozen]
start = "build/flow/pce_top/results/ihp-sg13g2/pce_top/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the clock ECO rebuilds clock buffers, and its clean-up repairs setup, hold, slew and load, inserts buffers on clock gate enable nets, moves cells by detailed placement and reroutes the nets that changed; logic, ports, pins, pin order and outline stay"
