# Repair on the routed database

# Read the routed database with its extraction at each corner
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
# A power recovery round (PCE_RECOVER_POWER, percent of paths) always runs.
set recover [expr {[info exists ::env(PCE_RECOVER_POWER)] ? $::env(PCE_RECOVER_POWER) : 0}]
if {![repair_state before] && $recover == 0} {
    puts "repair: nothing to repair"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
    # Note each net's pins and places
    proc net_shapes {} {
        set shapes [dict create]
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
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

    # Leave out the level's own cells for this repair
    if {[info exists ::env(PCE_ROUTE_DONT_USE)]} {
        set_dont_use $::env(PCE_ROUTE_DONT_USE)
    }

    # Repair with twice the flow's margins
    # repair_design finds the misses on the extracted wires but rebuffers on
    # its own wire estimate, which read short. With the flow's 15% it left 3
    # slew and 2 load misses of up to 9% in the routed partition, and an
    # antenna diode added later pushed one further (port_route_4).
    set route_slew_margin [expr {2 * $::env(SLEW_MARGIN)}]
    set route_cap_margin [expr {2 * $::env(CAP_MARGIN)}]
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    set sequence {}
    if {[info exists ::env(SETUP_MOVE_SEQUENCE)]} {
        set sequence [list -sequence $::env(SETUP_MOVE_SEQUENCE)]
    }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$sequence
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

    # Downsize cells on paths with slack to spare, after the repairs
    # Run before repair_design, the downsized drivers left global-route trees
    # that repair_design could not follow (RSZ-0074, port_gate_4). Setup and
    # hold are repaired again for what the downsizing took.
    if {$recover > 0} {
        repair_timing -recover_power $recover
        if {[repair_state "after power recovery, estimated"]} {
            repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$sequence
            repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
        }
    }

    # Buffer the nets that still miss on their extracted wires
    # A detoured route can stay over the limit after repair_design, which sizes
    # by its own wire estimate: _15551_ drove 198 fF over 330 um at 2.56 ns of
    # slew in the routed partition (port_route_5). Each such signal net gets a
    # buffer beside its driver that takes every load.
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set violations [sta::redirect_string_end]
    set missed_nets [dict create]
    foreach line [split $violations "\n"] {
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "SIGNAL"} {
            dict set missed_nets [get_full_name $net] 1
        }
    }
    foreach name [dict keys $missed_nets] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $driver] != 1 || $loads eq ""} {
            puts "repair: $name has no single driver pin, left as it is"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name route_buffer -net_name route_net
        puts "repair: $name buffered beside its driver"
    }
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
    source $::env(PCE_FLOW)/common/partition_nets.tcl
    puts "repair: [pce_free_partition_nets] nets on partition pins to route again whole"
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
}
