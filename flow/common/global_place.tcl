# After global placement

# Stitch the scan chains
source $::env(PCE_FLOW)/common/scan_stitch.tcl

# Connect the supply pins of the port buffers
global_connect
