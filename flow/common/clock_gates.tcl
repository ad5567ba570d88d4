# Clock gate placement on the register tree

if {![namespace exists ::clock_arrival]} {
    source /opt/signoff/sdc.tcl
}

proc slow_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set values {}
    dict for {clock corners} $times {
        dict for {corner time} $corners {
            if {$corner eq "slow"} {
                lappend values $time
            }
        }
    }
    if {$values eq {}} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

proc gated_registers {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set out [$inst findITerm X]
        if {$depth < 12 && $out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend found {*}[gated_registers [$out getNet] [expr {$depth + 1}]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found $iterm
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set time [slow_arrival $iterm]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Whether a clock net lies behind a clock gate
proc behind_gate {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver_pin $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Name of the clock port at the root of a clock net, through its buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 60} {incr depth} {
        set driver [net_driver_pin $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Nets of the register tree that may take a gate, ranked by arrival
# A gate looks up to 1,000 um away when no net within 400 um comes within
# 0.05 ns of what it wants. Each net's arrival is the one noted when the
# nets were collected.
proc gate_candidates {centre_x centre_y wanted tree_nets} {
    set ranked {}
    foreach distance {400.0 1000.0} {
        set reach [ord::microns_to_dbu $distance]
        set ranked {}
        foreach entry $tree_nets {
            lassign $entry net driver x y arrival
            if {abs($x - $centre_x) + abs($y - $centre_y) > $reach || [llength [$net getITerms]] - 1 >= 8} {
                continue
            }
            if {$arrival ne ""} {
                lappend ranked [list [expr {abs($arrival - $wanted)}] $net]
            }
        }
        set ranked [lsort -real -index 0 $ranked]
        if {$ranked ne {} && [lindex $ranked 0 0] <= [sta::time_ui_sta 0.05]} {
            break
        }
    }
    return $ranked
}

# Hang each gate on the register tree
# Each gate goes on the net of the register tree, near its registers, whose
# arrival is nearest to the free registers' mean less the gate's own delay to
# its registers, within the fanout limit of 8. A gate's own delay changes with
# the net that it hangs on, so the first pass aims 0.1 ns early, since a leaf
# balance can only delay registers. Each gate whose registers still come more
# than 0.05 ns after the mean then tries the three nets nearest to what it
# wants in turn, and keeps the one that brings its registers nearest.
# Returns the gates and the free registers' mean.
proc pce_hang_gates {} {
    set block [ord::get_db_block]

    # Find the free registers and the gates
    set gates {}
    set free {}
    # Only the core clock's gates: the ring node's gates stay on the ring
    # clock, which top_gate_2 had moved onto core clock nets.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
            && [clock_root [[$inst findITerm CLK] getNet]] eq "core_clk"} {
            lappend gates $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match clknet_leaf_*core_clk_regs [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                    && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
                    lappend free $iterm
                }
            }
        }
    }
    set target [mean_arrival $free]
    puts [format "clock: %d free registers at %.3f ns mean, %d gates" [llength $free] [sta::time_sta_ui $target] \
        [llength $gates]]

    # Collect the free nets of the core clock with their drivers' places
    # Nets of the register tree alone came too late for the top's gates
    # with wide subtrees: 91 of 95 still missed after the corrections, by
    # up to 1.36 ns, and balancing every leaf to the latest of them took
    # 7,916 buffers and 5.18 ns of insertion (top_gate_cts_1). The delay
    # chain ahead of the register tree and the partitions' nets are free
    # nets of the same clock, earlier.
    set tree_nets {}
    foreach net [$block getNets] {
        if {![string match *core_clk* [$net getName]] || [behind_gate $net]} {
            continue
        }
        set driver [net_driver_pin $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend tree_nets [list $net $driver $x $y [slow_arrival $driver]]
    }

    # Note each gate's own delay to its registers before any moves
    set plans {}
    foreach gate $gates {
        set registers [gated_registers [[$gate findITerm GCLK] getNet]]
        if {$registers eq {}} {
            continue
        }
        set own_delay [expr {[mean_arrival $registers] - [slow_arrival [$gate findITerm CLK]]}]
        lappend plans [list $gate $own_delay {*}[centre $registers]]
    }

    # Hang each gate aiming early
    set moved 0
    foreach plan $plans {
        lassign $plan gate own_delay centre_x centre_y
        set clock_pin [$gate findITerm CLK]
        set ranked [gate_candidates $centre_x $centre_y [expr {$target - $own_delay - [sta::time_ui_sta 0.1]}] $tree_nets]
        if {$ranked ne {}} {
            $clock_pin disconnect
            $clock_pin connect [lindex $ranked 0 1]
            incr moved
        }
    }
    estimate_parasitics -placement

    # Correct the gates whose registers come late
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set registers [gated_registers [[$gate findITerm GCLK] getNet]]
        if {$registers eq {}} {
            continue
        }
        set error [expr {[mean_arrival $registers] - $target}]
        if {$error <= [sta::time_ui_sta 0.05]} {
            continue
        }
        set best [$clock_pin getNet]
        set best_error [expr {abs($error)}]
        lassign [centre $registers] centre_x centre_y
        set wanted [expr {[slow_arrival $clock_pin] - $error}]
        foreach entry [lrange [gate_candidates $centre_x $centre_y $wanted $tree_nets] 0 2] {
            set net [lindex $entry 1]
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            set trial [expr {abs([mean_arrival $registers] - $target)}]
            if {$trial < $best_error} {
                set best $net
                set best_error $trial
            }
        }
        $clock_pin disconnect
        $clock_pin connect $best
        estimate_parasitics -placement
        incr moved
        puts [format "clock: %s registers off by %.3f ns, %.3f ns on %s" [$gate getName] [sta::time_sta_ui $error] \
            [sta::time_sta_ui $best_error] [$best getName]]
    }
    puts "clock: $moved moves of gates on the register tree"
    return [list $gates $target]
}

# Remove clock buffers left without loads
proc pce_remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set dead 0
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match clkbuf_* $name] && ![string match delaybuf_* $name] && ![string match clock_split_* $name]} {
                continue
            }
            set out [$inst findITerm X]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                continue
            }
            set net [$out getNet]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                set removed 1
                incr dead
            }
        }
    }
    puts "clock: $dead clock buffers without loads removed"
}

# Report the gated branches against the free registers' mean
proc pce_report_gates {gates target} {
    estimate_parasitics -placement
    foreach gate $gates {
        set registers [gated_registers [[$gate findITerm GCLK] getNet]]
        if {$registers eq {}} {
            continue
        }
        puts [format "clock: %s registers %d late by %.3f ns" [$gate getName] [llength $registers] \
            [sta::time_sta_ui [expr {[mean_arrival $registers] - $target}]]]
    }
}

# Free register leaf near a memory, nearest in arrival to its readers
# Leaves within 300 um of the memory's clock pin are ranked by the arrival
# at their registers against the readers' mean; where none is free within
# 300 um, the search reaches 600 and then 1,000 um. With gating throughout,
# every register within 300 um of a top burst buffer memory was gated in
# run gate_6 (FLW-0945 at u_merge.u_buffer.u_bank0_high.u_macro).
proc pce_free_leaf_near {inst reader_pins} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set wanted [mean_arrival $reader_pins]
    foreach distance {300.0 600.0 1000.0} {
        set found [pce_free_leaf_within $inst $wanted $distance]
        if {$found ne "NULL"} {
            return $found
        }
    }
    utl::error FLW 945 "[$inst getName] has no free register leaf within 1,000 um"
}

proc pce_free_leaf_within {inst wanted distance} {
    set block [ord::get_db_block]
    lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
    set reach [ord::microns_to_dbu $distance]
    set best "NULL"
    set best_error 1e30
    # A free leaf is any net that clocks a register directly and is not
    # behind a gate: after the top's leaf balance, the leaves near the burst
    # buffers were balance and spread nets, so a search by the tree
    # builder's leaf names found none (top_gate_cts_1, FLW-0945).
    foreach net [$block getNets] {
        set driver [net_driver_pin $net]
        if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
            continue
        }
        set arrival ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
                set arrival [slow_arrival $iterm]
                break
            }
        }
        if {$arrival eq "" || [behind_gate $net] || [clock_root $net] ne "core_clk"} {
            continue
        }
        if {abs($arrival - $wanted) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $wanted)}]
        }
    }
    if {$best eq "NULL"} {
        return "NULL"
    }
    puts [format "clock: %s read data registers all gated, free leaf %s within %.0f um is %.3f ns off their mean" \
        [$inst getName] [$best getName] $distance [sta::time_sta_ui $best_error]]
    return $best
}

if {![info exists ::pce_clock_serial]} {
    set ::pce_clock_serial 0
}

# Group a leaf's loads along its long side, a group at most span apart
proc leaf_groups {iterms span} {
    set along {}
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set vertical [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    foreach iterm $iterms x $xs y $ys {
        lappend along [list [expr {$vertical ? $y : $x}] $iterm]
    }
    set groups {}
    set group {}
    set start ""
    foreach entry [lsort -integer -index 0 $along] {
        lassign $entry position iterm
        if {$start ne "" && $position - $start > $span} {
            lappend groups $group
            set group {}
            set start ""
        }
        if {$start eq ""} {
            set start $position
        }
        lappend group $iterm
    }
    lappend groups $group
    return $groups
}

# Split the clock leaves whose loads spread too far
# The loads of such a leaf are grouped along its long side, and each group
# away from the leaf buffer gets a buffer of its own at its centre, driven
# from the leaf buffer's input.
proc pce_spread_leaves {span_um} {
    set block [ord::get_db_block]
    set span [ord::microns_to_dbu $span_um]
    set spread_buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
            continue
        }
        set driver [net_driver_pin $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
                    set leaf 0
                }
            }
        }
        if {!$leaf || [llength $loads] < 2} {
            continue
        }
        set groups [leaf_groups $loads $span]
        if {[llength $groups] < 2} {
            continue
        }
        set buffer [$driver getInst]
        set parent [[$buffer findITerm A] getNet]
        lassign [$driver getAvgXY] found driver_x driver_y
        set nearest ""
        set nearest_distance 1e30
        foreach group $groups {
            lassign [centre $group] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance < $nearest_distance} {
                set nearest $group
                set nearest_distance $distance
            }
        }
        foreach group $groups {
            if {$group eq $nearest} {
                continue
            }
            set source $parent
            if {$parent eq "NULL" || [llength [$parent getITerms]] - 1 >= 8} {
                set source $net
            }
            set index [incr ::pce_clock_serial]
            set spread [odb::dbInst_create $block [$buffer getMaster] "clock_spread_$index"]
            lassign [centre $group] x y
            $spread setLocation [expr {int($x)}] [expr {int($y)}]
            $spread setPlacementStatus PLACED
            set spread_net [odb::dbNet_create $block "clock_spread_net_$index"]
            $spread_net setSigType CLOCK
            [$spread findITerm A] connect $source
            [$spread findITerm X] connect $spread_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $spread_net
            }
            incr spread_buffers
        }
        puts "clock: [$net getName] spread over [llength $groups] groups"
    }
    puts "clock: $spread_buffers buffers added to spread leaves"
}

# Move each leaf buffer to the middle of its registers
# The tree builder leaves some leaf buffers at their branch point, up to
# 280 um from their registers, whose clock pins then see the whole wire.
proc pce_centre_leaves {reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
            continue
        }
        set driver [net_driver_pin $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
                    set leaf 0
                }
            }
        }
        if {!$leaf || $loads eq {}} {
            continue
        }
        lassign [centre $loads] x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
            incr moved
        }
    }
    puts "clock: $moved leaf buffers moved to their registers"
}

# Lift the gates whose registers come late
# A gate whose registers' mean arrival lies more than the margin after the
# median register moves to the net that drives its clock buffer, one level
# up, as long as that net keeps to the fanout limit of 8. Three rounds.
proc pce_lift_late_gates {margin_ns} {
    set block [ord::get_db_block]
    set gates {}
    set registers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            lappend gates $inst
        } elseif {[string match sg13g2_*df* $master] && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lappend registers [$inst findITerm CLK]
        }
    }
    set margin [sta::time_ui_sta $margin_ns]
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set times [lsort -real [lmap iterm $registers { slow_arrival $iterm }]]
        set median [lindex $times [expr {[llength $times] / 2}]]
        set lifted 0
        foreach gate $gates {
            set gated [gated_registers [[$gate findITerm GCLK] getNet]]
            if {$gated eq {} || [mean_arrival $gated] <= $median + $margin} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set driver [net_driver_pin [$clock_pin getNet]]
            if {$driver eq "NULL"} {
                continue
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                continue
            }
            set parent [$input getNet]
            if {[llength [$parent getITerms]] - 1 >= 8 || [behind_gate $parent]} {
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $parent
            incr lifted
        }
        puts [format "clock: lift round %d, median register %.3f ns, %d gates lifted" $round [sta::time_sta_ui $median] $lifted]
        if {$lifted == 0} {
            break
        }
    }
}
