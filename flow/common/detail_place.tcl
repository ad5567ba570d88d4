# After detailed placement

# Repair setup against the placement estimates
# The placement stage repairs only slew and load, which leaves weak drivers
# on long nets (the top's merge was 1.3 ns short at this point). Hold waits
# for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Connect the supply pins of the repair buffers
global_connect
