# Partition views for the top

# The views are written one corner a session, because with several corners
# loaded every view gets the slow clock-to-output. The constraints are read
# without drivers, which the timing model would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set ::env(PCE_ABSTRACT) 1
read_sdc $::env(PCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
