# Hand-off extraction by corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set out $::env(PCE_HANDOFF_DIR)
read_db $::env(PCE_HANDOFF_ODB)

# Leave out the cells that the final netlist leaves out
# The final netlist has no physical-only cells, so the antenna diodes' pins
# in the extraction would name instances that a timer can't find. The
# diodes' wires stay in the extraction.
set masters [find_physical_only_masters]
set removed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
        lappend removed $inst
    }
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
puts "handoff: $design extracted without [llength $removed] physical-only cells"

# Extract once
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Scale and write each corner
# The factors are those of parasitics.tcl. adjust_rc takes each factor
# against the extracted values, not against the last adjustment, so the
# corner's own factor is given every time.
foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $out/${design}_$corner.spef
    puts "handoff: $design $corner wires scaled by $scale into ${design}_$corner.spef"
}
