# Before the top's global route

# Set the top's layer reserves
# The floorplan stored the partition's reserves in the database, so the
# top's own are applied again here.
source $::env(PCE_FLOW)/pce_top/fastroute.tcl

# Put antenna cells at the partitions' pins
source $::env(PCE_FLOW)/pce_top/antenna.tcl
