# Repair on the routed partition

# Detailed routes came out longer than the global routes that the last repair
# saw, so this round repairs load, slew and setup against the extraction of
# the routed database and routes again the nets that it changed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCE_REPAIR_SOURCE)
source $::env(PCE_FLOW)/common/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC)
set_propagated_clock [all_clocks]

# Read the extraction of each corner
# Sign-off's own files are taken when they are given, else the routed
# database is extracted here at nominal RC, which the repair margins cover.
if {[info exists ::env(PCE_REPAIR_SPEF)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [lindex [glob $::env(PCE_REPAIR_SPEF)/${corner}_*.spef] 0]
    }
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_route_repair.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route_repair.spef
    }
}
puts [format "repair: before, worst setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note each net's pins and places
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set before [net_shapes]

# Repair and legalize
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect

# Take the wires off every net whose pins changed or moved
set changed 0
set after [net_shapes]
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "repair: $changed nets to route again"
global_route -end_incremental

# Route, fill and save
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
