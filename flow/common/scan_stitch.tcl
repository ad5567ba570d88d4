# Scan chain stitching by location

# OpenROAD's own stitching adds no lockup latches and may end a chain on a
# synchronizer, so the chains are stitched here, inside one clock domain each,
# in a snake over the placed flops.

# Clock port and inversion that reach a clock pin
# The trace passes through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } elseif {[$master findMTerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
            if {[string match *inv* [$master getName]]} {
                set inverted [expr {!$inverted}]
            }
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    }
    return [$bterm getNet]
}

# Second stage of a synchronizer whose first stage this flop is
# The first stage drives only the second, and the chain keeps it so by
# running from the first stage straight into the second.
proc second_stage {inst} {
    if {![string match *sync* [$inst getName]] || ![string match *stage1* [$inst getName]]} {
        return ""
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A chain must not end on a synchronizer's stage or on a flop that already
# drives a port.
proc good_tail {inst} {
    if {[string match *sync* [$inst getName]] && [string match *stage* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return 0
    }
    return 1
}

set block [ord::get_db_block]
set band [expr {[ord::microns_to_dbu 30.0]}]

# Collect the scan flops of each clock domain
set domains [dict create]
foreach {clock chains} $::env(PCE_SCAN_DOMAINS) {
    dict set domains $clock {}
}
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    if {$clock eq "" || ![dict exists $domains $clock]} {
        lappend unclocked [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    # Falling-edge flops go first, so that each chain shifts on one edge.
    dict lappend domains $clock [list [expr {$inverted ? 0 : 1}] $row $along [$inst getName] $inst]
}
if {$unclocked ne {}} {
    utl::error FLW 921 "scan flops with no known clock: [lrange $unclocked 0 9]"
}

# Tie every scan enable to the port
set enable_net [net_of_port scan_en]
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        $sce connect $enable_net
    }
}

set mode_net [net_of_port scan_mode]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock chains} $::env(PCE_SCAN_DOMAINS) {
    set entries [lsort -index 3 [dict get $domains $clock]]
    foreach index {2 1 0} {
        set entries [lsort -integer -index $index $entries]
    }
    set flops {}
    foreach entry $entries {
        lappend flops [lindex $entry 4]
    }

    # Put each synchronizer's second stage right after its first
    set followers [dict create]
    foreach inst $flops {
        set second [second_stage $inst]
        if {$second ne ""} {
            dict set followers $inst $second
        }
    }
    set seconds [dict values $followers]
    set ordered {}
    foreach inst $flops {
        if {$inst in $seconds} {
            continue
        }
        lappend ordered $inst
        if {[dict exists $followers $inst]} {
            lappend ordered [dict get $followers $inst]
        }
    }
    set flops $ordered
    set total [llength $flops]
    set count [llength $chains]
    if {$total < $count} {
        utl::error FLW 922 "$clock has $total scan flops for $count chains"
    }

    # Cut the snake into chains of equal length, never between the stages
    # of a synchronizer
    set first 0
    for {set index 0} {$index < $count} {incr index} {
        set last [expr {($index + 1) * $total / $count - 1}]
        while {$last < $total - 1 && [dict exists $followers [lindex $flops $last]]} {
            incr last
        }
        set chain [lrange $flops $first $last]
        set first [expr {$last + 1}]
        set number [lindex $chains $index]

        # Move a good tail to the end
        for {set back [expr {[llength $chain] - 1}]} {$back >= 0} {incr back -1} {
            if {[good_tail [lindex $chain $back]]} {
                break
            }
        }
        if {$back < 0} {
            utl::error FLW 923 "chain $number has no flop that can end it"
        }
        set tail [lindex $chain $back]
        set chain [concat [lreplace $chain $back $back] [list $tail]]

        # Connect scan_in, then each flop's output to the next flop's scan input
        set previous [net_of_port "scan_in\[$number\]"]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
                $q connect $net
            }
            set previous [$q getNet]
        }

        # Move scan_out from its tie cell to the last flop, through an AND
        # with scan_mode
        # In functional mode the last flop follows its functional input,
        # which can stay unknown long after reset, so scan_out is held low
        # there as the RTL ties it.
        set out [$block findBTerm "scan_out\[$number\]"]
        set old [$out getNet]
        set gate [odb::dbInst_create $block $and_master "scan_out_gate_$number"]
        lassign [[lindex $chain end] getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set gated [odb::dbNet_create $block "scan_out_gated_$number"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $mode_net
        [$gate findITerm X] connect $gated
        $out disconnect
        $out connect $gated
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match *tie* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        puts $report "chain $number $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
        puts "scan: chain $number on $clock, [llength $chain] flops"
    }
}
close $report
