# Partition views for the top

# The views are written one corner a session, because with several corners
# loaded every view gets the slow clock-to-output. The constraints are read
# without drivers, which the timing model would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set source $::env(ABSTRACT_SOURCE)
set out [expr {[info exists ::env(PCE_VIEWS_DIR)] ? $::env(PCE_VIEWS_DIR) : $::env(RESULTS_DIR)}]
read_db $::env(RESULTS_DIR)/$source.odb

# Time the routed partition on its built tree and extracted wires
# The wires are extracted again and scaled to this corner as sign-off
# extracts it, since 6_final.spef holds the nominal wires at every corner.
# Nothing is routed or written back in this session.
set ::env(PCE_ABSTRACT) 1
source $::env(PLATFORM_DIR)/setRC.tcl
if {$source eq "6_final"} {
    set ::clock_tree_built 1
    set spef $out/$::env(DESIGN_NAME)_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $spef
    puts "views: $corner wires scaled by $scale"
    read_spef $spef
} else {
    estimate_parasitics -placement
}
read_sdc $::env(PCE_SDC)

# Leave scan_mode free
# In functional mode scan_mode holds every scan_out low, so the view would
# have no arc to scan_out and the top's scan outputs would go untimed. The
# top holds scan_mode itself.
unset_case_analysis [get_ports scan_mode]

# Read the wires again, since a load set after them is timed wrongly
if {$source eq "6_final"} {
    read_spef $spef
}

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Record the clock insertion that the view carries
if {$source eq "6_final"} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] core_clk] {
        lappend times {*}[dict values $corners]
    }
    puts [format "views: %s insertion %.3f to %.3f ns over %d clock pins" $corner \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] [llength $times]]
}

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib

# Write the LEF with the shapes as they are
# With the occupied layers bloated, a partition blocked every layer up to
# TopMetal1 to the top's routing. Drawn as it is, it leaves the top the
# tracks that its own wires do not use.
if {$corner eq "slow"} {
    write_abstract_lef $out/$::env(DESIGN_NAME).lef
}
