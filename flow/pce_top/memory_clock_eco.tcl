# Memory clock repair on the routed database

# The clock tree step can move a lagging memory onto a balance net behind a
# clock gate, so that the memory is clocked only when that gate is open. The
# release run put both bank 1 memories there, and sign-off's equivalence
# and netlist simulations failed on them. This stage finds every memory
# whose clock passes a clock gate, moves it to the ungated clock net near
# its clock pin whose arrival comes nearest to its read data registers, and
# routes the changed nets again. It changes nothing when no memory clock is
# gated.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PCE_FLOW)/common/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Tell whether a clock net lies behind a clock gate
proc gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

proc slow_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} {
        return ""
    }
    return [dict get $times core_clk slow]
}

# Find the registers that take a memory's read data
proc readers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 4 && $nets ne {}} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    if {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
                        set out [[$load_inst findITerm X] getNet]
                        if {$out ne "NULL"} {
                            lappend next $out
                        }
                    } elseif {[$load_inst findITerm CLK] ne "NULL"} {
                        lappend found [$load_inst findITerm CLK]
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

# Find the memories on gated clocks
set moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PCE_CLOCK_MACROS)} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    if {[$clock_pin getNet] ne "NULL" && [gated [$clock_pin getNet]]} {
        lappend moves $inst
    }
}
puts "eco: [llength $moves] memories on a gated clock"
if {$moves eq {}} {
    return
}

# Take the fill out and open the routing
remove_fillers
global_route -start_incremental

# Move each memory to the nearest fitting ungated net
set changed {}
foreach inst $moves {
    set clock_pin [$inst findITerm A_CLK]
    set old [$clock_pin getNet]
    set registers [readers $inst]
    set sum 0.0
    set count 0
    foreach register $registers {
        set time [slow_arrival $register]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 950 "[$inst getName] has no clocked read data register"
    }
    set wanted [expr {$sum / $count}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set candidates {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {([$net getSigType] ne "CLOCK" && ![string match clock_* $name])
            || [llength [$net getITerms]] - 1 >= 8 || $name eq [$old getName]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || [gated $net]} {
            continue
        }
        set arrival [slow_arrival $driver]
        if {$arrival eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    set best ""
    set best_error 1e30
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 19] {
        set net [lindex $candidate 1]
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set error [expr {abs([slow_arrival $clock_pin] - $wanted)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        utl::error FLW 951 "[$inst getName] has no ungated clock net in reach"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    estimate_parasitics -placement
    lappend changed $old $best
    puts [format "eco: %s moved from %s to %s, off its read data registers by %.3f ns" [$inst getName] \
        [$old getName] [$best getName] [sta::time_sta_ui [expr {[slow_arrival $clock_pin] - $wanted}]]]
}

# Route the changed nets again
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_memory_clock_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Repair the antennas of the routed nets again
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_memory_clock_eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
}

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
