# Repair on the routed database

# Detailed routes come out longer than the global routes that the last repair
# saw, and sign-off times the slow corner at maximum RC. This stage reads the
# routed database's extraction at each corner (route_extract.tcl) and repairs
# load, slew and setup against it where anything misses. The nets that
# changed are routed again. It takes the place of the flow's fill step, so it
# writes 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PCE_FLOW)/common/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC)
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route_repair_$corner.spef
}

proc repair_state {when} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    puts [format "repair: %s, worst setup %.3f ns, hold %.3f ns, %d slew and %d load violations" \
        $when $setup $hold $slew $load]
    return [expr {$setup < 0.0 || $hold < 0.0 || $slew > 0 || $load > 0}]
}

# Keep the routed database as it is when nothing misses
if {![repair_state before]} {
    puts "repair: nothing to repair"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    return
}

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
set sequence {}
if {[info exists ::env(SETUP_MOVE_SEQUENCE)]} {
    set sequence [list -sequence $::env(SETUP_MOVE_SEQUENCE)]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$sequence
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
repair_state "after, estimated"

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
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -droute_end_iter 64 -verbose 1

# Repair the antennas of the routed nets again
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
