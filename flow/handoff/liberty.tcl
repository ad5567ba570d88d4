# Hand-off timing model of one corner

# One corner a session, because with several corners loaded every model
# gets the slow delays. The constraints are read without drivers, because
# write_timing_model counts the clock port's driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set spef $::env(PCE_HANDOFF_DIR)/${design}_$corner.spef
read_db $::env(PCE_HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the wires around the constraints
# A load that the constraints set after the wires is timed wrongly until
# they are read again.
set ::env(PCE_ABSTRACT) 1
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(PCE_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

# Free the scan controls
# The model covers both modes. With scan_mode and scan_en held, the scan
# pins and the scan side of every flop would have no arc.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Record the insertion delay that the arcs carry
report_clock_latency

write_timing_model -scene $corner -library_name ${design}_$corner $::env(PCE_HANDOFF_DIR)/${design}_$corner.lib
puts "handoff: $corner timing model ${design}_$corner.lib written"
