# Extraction of the routed database by corner

# The extraction runs in a session of its own, because extract_parasitics
# drops the router's patches, and a later route in the same session stopped
# on the non-orthogonal wires that this left (DRT-1010).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# Extract once, then scale the wires to each corner
# adjust_rc scales the extracted values, not the last adjustment, so each
# corner takes its own factor from parasitics.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/5_4_route_repair_$corner.spef
    puts "extract: $corner wires scaled by $scale"
}
