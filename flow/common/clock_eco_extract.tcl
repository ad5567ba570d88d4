# Extraction of the filled database at the slow corner, for the clock sink balance

# In a session of its own, as route_extract.tcl explains; the wires are
# scaled as sign-off extracts the slow corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(PCE_CLOCK_ECO_SPEF)
puts "clock eco: extracted, wires scaled by 1.12"
