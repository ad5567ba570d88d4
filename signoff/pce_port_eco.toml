# Port partition sign-off of the clock ECO on the release databases
# The ECO (make clock-eco) balances the routed clock tree on the release's
# final database and then repairs timing, slew and load; the synthesized
# netlist, logic, pins and outline stay.
include = "signoff/pce_port.common.toml"

[vars]
results = "build/flow/pce_port/results/ihp-sg13g2/pce_port/clock_eco"

[frozen]
start = "build/flow/pce_port/results/ihp-sg13g2/pce_port/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the clock ECO rebuilds clock buffers, and its clean-up repairs setup, hold, slew and load, inserts buffers on clock gate enable nets, moves cells by detailed placement and reroutes the nets that changed; logic, ports, pins, pin order and outline stay"
