# Final timing of one mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires around the constraints
# A load that the constraints set after the wires is timed wrongly until
# they are read again.
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(PCE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Report the worst slack and its endpoints
set label "$::env(SIGNOFF_MODE) $::env(CORNERS)"
foreach side {max min} name {setup hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "timing: %s %s wns_ns %.3f tns_ns %.3f failing %d" $label $name $worst $total $failing]
}
report_checks -path_delay max -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/final_$::env(SIGNOFF_MODE)_$::env(CORNERS)_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $::env(REPORTS_DIR)/final_$::env(SIGNOFF_MODE)_$::env(CORNERS)_hold.txt
