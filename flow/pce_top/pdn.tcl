# Block top power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal2 carries the block's power and holds its supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Strap the buffer strip west of the partitions
# The strip's rails end at the partitions and no core TopMetal1 strap
# crosses them, so the strip gets a pair of its own.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 1.8 -pitch 75.6 -offset 2.0 -number_of_straps 1

# Partitions
# Their supply pins are TopMetal1 straps, joined where TopMetal2 crosses them.
define_pdn_grid -name partition_grid -macro -cells pce_port -grid_over_pg_pins
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# Burst buffer memories
# The memories stand on end, so their Metal4 supply pins run east and west,
# and TopMetal1 straps cross them. The straps are 30 um apart to leave
# TopMetal1 tracks over the memories to the buses that run past them.
define_pdn_grid -name sram_grid -macro -cells $::env(PCE_SRAM) -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer TopMetal1 -width 2.2 -pitch 30.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}
