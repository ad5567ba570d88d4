# Netlist and extraction of a filled database, for flat checks on a trial

# Writes PCE_TRIAL_DIR/final.v without the fill cells, which have no timing
# model, and the wires of the slow and fast corners, scaled as the routed-
# database repair scales them (route_extract.tcl), under the corner names
# that the flat checks read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set out $::env(PCE_TRIAL_DIR)
file mkdir $out
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend fill [$master getName]
        }
    }
}
write_verilog -remove_cells $fill $out/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $out/$corner.spef
    puts "trial: $corner wires scaled by $scale"
}
