# Clock sink balance on the routed database
#
# The clock tree is balanced on placement estimates, and routing moves it.
# In release 2.0 a partition's registers spread over 0.25 ns at its clock
# tree step and over 0.42 ns at the final extraction: one leaf below a
# memory hung from a buffer above it, and its net went round the memory
# (0.279 pF routed against 0.099 pF estimated), while six registers sat on
# branch nets ahead of the leaf buffers. The top's registers, balanced to
# within 0.19 ns on estimates, spread over 0.40 ns at the final extraction.
#
# This session reads the routed database and its extraction at the slow
# corner (PCE_CLOCK_ECO_SPEF), takes each clock net that feeds register or
# memory clock pins as a group of sinks, and moves every group outside a
# window (PCE_CLOCK_ECO_WINDOW wide) around the aim back towards it. The aim
# is the median sink arrival, or, with PCE_CLOCK_ECO_AIM = partition, the
# partitions' middle: each partition clock pin's arrival plus the middle of
# the insertion range in the partition's slow view, between the earliest
# and the latest partition, plus PCE_CLOCK_ECO_AIM_SHIFT for the registers.
# Partition pins are groups of their own and are held within
# PCE_CLOCK_ECO_PIN_TOLERANCE of that middle.
#
# With PCE_CLOCK_ECO_SHIFT = 1 a round only shortens the delay chains: it
# takes the same number of delay buffers off every path from the clock pin.
#
# Each group may take one of these changes, whichever the estimate puts
# nearest the aim:
#   early: one or two clock buffers between its net and its sinks, or a
#          smaller driver when the driver feeds only the group;
#   late:  its driver taken out when that is a one-load buffer in a chain,
#          a larger driver when the driver feeds only the group, a larger
#          driver one level up, or its leaf buffer hung on another clock net
#          nearby behind the same clock gate;
#   gate:  the clock gate of a late group hung on an earlier clock net
#          ahead of every gate, which moves every group behind the gate.
# A memory clock pin is a group of its own, aimed at the mean arrival of its
# interface registers once the round's other changes are made. It may take a
# buffer ahead of it, as an early group does, lose the one it has, or hang on
# another clock net ahead of every gate near its pin.
# A change is judged by the placement estimate of the changed tree, offset
# by what the extraction added to the group before the change, and is taken
# only when it brings the group at least 0.01 ns nearer the aim.
#
# Two sessions make a round. With PCE_CLOCK_ECO_STEP = plan, the changes are
# judged and written to a plan; with apply, they are made, the new and
# resized cells are legalized, the nets whose pins changed or moved are
# routed again, antennas are repaired, and the fill goes back in. They are
# apart because the router's incremental mode refused the estimated
# parasitics that the judging leaves (EST-0104).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PCE_FLOW)/common/parasitics.tcl
source $::env(PCE_FLOW)/common/legalize_changed.tcl
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PCE_CLOCK_ECO_SPEF)

set block [ord::get_db_block]
set eco_window [expr {$::env(PCE_CLOCK_ECO_WINDOW) / 2.0}]
set eco_aim_rule [expr {[info exists ::env(PCE_CLOCK_ECO_AIM)] ? $::env(PCE_CLOCK_ECO_AIM) : "median"}]
set eco_pin_tolerance [expr {[info exists ::env(PCE_CLOCK_ECO_PIN_TOLERANCE)] ? $::env(PCE_CLOCK_ECO_PIN_TOLERANCE) : 0.02}]
set eco_round [expr {[info exists ::env(PCE_CLOCK_ECO_ROUND)] ? $::env(PCE_CLOCK_ECO_ROUND) : 1}]
set eco_step $::env(PCE_CLOCK_ECO_STEP)
set eco_plan $::env(RESULTS_DIR)/5_6_clock_eco_r$eco_round.plan
if {$eco_step ni {plan apply}} {
    utl::error FLW 965 "unknown step '$eco_step', expected plan or apply"
}
set eco_gain 0.01
set eco_memory_tolerance [expr {[info exists ::env(PCE_CLOCK_ECO_MEMORY_TOLERANCE)] ? $::env(PCE_CLOCK_ECO_MEMORY_TOLERANCE) : 0.03}]
set eco_aim_shift [expr {[info exists ::env(PCE_CLOCK_ECO_AIM_SHIFT)] ? $::env(PCE_CLOCK_ECO_AIM_SHIFT) : 0.0}]
set eco_shift [expr {[info exists ::env(PCE_CLOCK_ECO_SHIFT)] && $::env(PCE_CLOCK_ECO_SHIFT) eq "1"}]
set eco_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_index 0
set eco_final 0
set eco_upsized [dict create]

# Late arrival of the core clock's rising edge at a pin, in ns
proc eco_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$best eq "" || $time > $best} {
            set best $time
        }
    }
    $paths finish
    return $best
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc eco_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Clock sinks on a net: register and memory clock pins, and partition pins
proc eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {($pin eq "CLK" && ![string match *lgcp* [$master getName]]) || $pin eq "A_CLK"
            || ($pin eq "core_clk" && [$master isBlock])} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Changes
# Each returns a list of undo commands, or the word none when it does not
# apply to the group.
proc eco_sink_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sum_x [expr {int($x)}]
        incr sum_y [expr {int($y)}]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc eco_insert {sinks master} {
    set block [ord::get_db_block]
    if {$::eco_final} {
        # The router's incremental mode takes new nets only from the tool's
        # own command; a net made by odb there stopped the session.
        lassign [eco_sink_centre $sinks] x y
        set pins [lmap sink $sinks { get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName] }]
        insert_buffer -buffer_cell $master -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_eco_r$::eco_round -net_name clock_eco_r$::eco_round\_net
        return {}
    }
    set net [[lindex $sinks 0] getNet]
    incr ::eco_index
    set name "clock_eco_r$::eco_round\_$::eco_index"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [eco_sink_centre $sinks] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new [odb::dbNet_create $block "${name}_net"]
    $new setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new
    foreach sink $sinks {
        $sink disconnect
        $sink connect $new
    }
    return [list [list eco_undo_insert $inst $new $net $sinks]]
}

proc eco_undo_insert {inst new net sinks} {
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $new
}

proc eco_group_driver {sinks} {
    set net [[lindex $sinks 0] getNet]
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
        return "NULL"
    }
    return [$driver getInst]
}

# Resize the group's driver when it feeds only the group
proc eco_resize {sinks step} {
    set inst [eco_group_driver $sinks]
    if {$inst eq "NULL"} {
        return none
    }
    set net [[lindex $sinks 0] getNet]
    if {[llength [$net getITerms]] - 1 != [llength $sinks]} {
        return none
    }
    set old [[$inst getMaster] getName]
    set index [lsearch $::eco_sizes $old]
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $::eco_sizes]} {
        return none
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $::eco_sizes $next]]
    return [list [list eco_undo_resize $inst $old]]
}

proc eco_undo_resize {inst old} {
    $inst swapMaster [[ord::get_db] findMaster $old]
}

# Upsize the driver one level up, to the largest size
proc eco_upsize_parent {sinks} {
    set inst [eco_group_driver $sinks]
    if {$inst eq "NULL"} {
        return none
    }
    set parent [[$inst findITerm A] getNet]
    if {$parent eq "NULL"} {
        return none
    }
    set driver [eco_driver $parent]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
        return none
    }
    set parent_inst [$driver getInst]
    set old [[$parent_inst getMaster] getName]
    if {[dict exists $::eco_upsized [$parent_inst getName]]} {
        return {}
    }
    if {$old eq [lindex $::eco_sizes end] || [lsearch $::eco_sizes $old] < 0} {
        return none
    }
    dict set ::eco_upsized [$parent_inst getName] 1
    $parent_inst swapMaster [[ord::get_db] findMaster [lindex $::eco_sizes end]]
    return [list [list eco_undo_resize $parent_inst $old]]
}

# Take out the group's driver when it is a one-load buffer in a chain
proc eco_bypass {sinks} {
    set inst [eco_group_driver $sinks]
    if {$inst eq "NULL"} {
        return none
    }
    return [eco_bypass_inst $inst]
}

# A buffer whose input net feeds it alone, or, for a delay buffer that
# feeds one load, any buffer, since its load then takes its place.
proc eco_bypass_inst {inst {delay 0}} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || [llength [$output getBTerms]] != 0} {
        return none
    }
    if {$delay} {
        if {[llength [$output getITerms]] != 2} {
            return none
        }
    } elseif {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0
              || [eco_driver $input] eq "NULL"} {
        return none
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    [$inst findITerm A] disconnect
    return [list [list eco_undo_bypass $inst $input $output $loads]]
}

# Delay buffers from the clock pin to a net, root first
# They are the one-load buffers that the tree builder (delaybuf_*) and the
# tree step (clock_delay*) put in for delay alone.
proc eco_delay_path {net} {
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return [lreverse $path]
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[eco_is_buffer $inst] && ([string match delaybuf_* $name] || [string match clock_delay* $name])
            && [llength [$net getITerms]] == 2} {
            lappend path $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [lreverse $path]
        }
        set net [$input getNet]
    }
    utl::error FLW 968 "clock net [$net getName] is more than 64 cells deep"
}

proc eco_undo_bypass {inst input output loads} {
    [$inst findITerm A] connect $input
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
}

# Upstream clock gate of a net, or an empty name when there is none
proc eco_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    utl::error FLW 967 "clock net [$net getName] is more than 64 cells deep"
}

# Clock nets driven by a buffer
proc eco_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]
            && ![string match clock_* [$net getName]]} {
            continue
        }
        set driver [eco_driver $net]
        if {$driver ne "NULL" && [eco_is_buffer [$driver getInst]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Arrival at the first load of each buffered clock net
proc eco_net_arrivals {nets} {
    sta::worst_slack_cmd max
    set found [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set time [eco_arrival $iterm]
                if {$time ne ""} {
                    dict set found [$net getName] $time
                }
                break
            }
        }
    }
    return $found
}

# Hang the group's leaf buffer on another clock net
proc eco_reparent {sinks net_name} {
    set inst [eco_group_driver $sinks]
    if {$inst eq "NULL"} {
        return none
    }
    set input [$inst findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect [[ord::get_db_block] findNet $net_name]
    return [list [list eco_undo_reparent $input $old]]
}

proc eco_undo_reparent {input old} {
    $input disconnect
    $input connect $old
}

# Take out the buffer ahead of a memory when it feeds the memory alone
proc eco_release {sinks} {
    set inst [eco_group_driver $sinks]
    if {$inst eq "NULL"} {
        return none
    }
    return [eco_bypass_inst $inst 1]
}

# Hang a memory's clock pin on another clock net
proc eco_rehang {pin net_name} {
    set old [$pin getNet]
    $pin disconnect
    $pin connect [[ord::get_db_block] findNet $net_name]
    return [list [list eco_undo_reparent $pin $old]]
}

# Hang a clock gate on another clock net
proc eco_lift {inst net_name} {
    set input [$inst findITerm CLK]
    set old [$input getNet]
    $input disconnect
    $input connect [[ord::get_db_block] findNet $net_name]
    return [list [list eco_undo_reparent $input $old]]
}

proc eco_apply {change sinks {target ""}} {
    switch -- $change {
        reparent { return [eco_reparent $sinks $target] }
        rehang { return [eco_rehang [lindex $sinks 0] $target] }
        lift { return [eco_lift [lindex $target 0] [lindex $target 1]] }
        insert_4 { return [eco_insert $sinks sg13g2_buf_4] }
        insert_2 { return [eco_insert $sinks sg13g2_buf_2] }
        insert_4_4 {
            # Undone in reverse order, the second buffer first
            set undo [eco_insert $sinks sg13g2_buf_4]
            return [concat $undo [eco_insert $sinks sg13g2_buf_4]]
        }
        smaller { return [eco_resize $sinks -1] }
        bypass { return [eco_bypass $sinks] }
        release { return [eco_release $sinks] }
        unchain { return [eco_bypass_inst $target 1] }
        larger { return [eco_resize $sinks 1] }
        larger_parent { return [eco_upsize_parent $sinks] }
    }
    utl::error FLW 964 "unknown change $change"
}

if {$eco_step eq "plan"} {
    # Read the partition's insertion middle from its slow view
    set partition_middle 0.0
    if {$eco_aim_rule eq "partition"} {
        set view ""
        foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
            if {[string match *pce_port_slow.lib $lib]} {
                set view $lib
            }
        }
        if {$view eq ""} {
            utl::error FLW 960 "no slow view of pce_port in ADDITIONAL_SLOW_LIBS"
        }
        set handle [open $view]
        set text [read $handle]
        close $handle
        set insertion {}
        foreach kind {min max} {
            if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
                utl::error FLW 961 "no ${kind}_clock_tree_path rise value in $view"
            }
            lappend insertion $value
        }
        set partition_middle [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
        puts [format "clock eco: partition insertion %.3f to %.3f ns in its slow view" {*}$insertion]
    } elseif {$eco_aim_rule ne "median"} {
        utl::error FLW 962 "unknown aim '$eco_aim_rule', expected median or partition"
    }

    # Find the groups of sinks
    # A group is the set of clock sinks on one net; a partition pin is a group
    # of its own, timed at its pin plus the partition's insertion middle, and
    # so is a memory clock pin.
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set registers {}
        foreach sink [eco_sinks $net] {
            if {[[$sink getMTerm] getName] eq "core_clk"} {
                lappend groups [list [list $sink] $partition_middle]
            } elseif {[[$sink getMTerm] getName] eq "A_CLK"} {
                lappend groups [list [list $sink] 0.0 memory]
            } else {
                lappend registers $sink
            }
        }
        if {$registers ne {}} {
            lappend groups [list $registers 0.0]
        }
    }

    # Measure every group: the latest of its sinks, plus its offset
    proc eco_measure {groups} {
        sta::worst_slack_cmd max
        set times {}
        foreach group $groups {
            lassign $group sinks offset
            set latest ""
            foreach sink $sinks {
                set time [eco_arrival $sink]
                if {$time ne "" && ($latest eq "" || $time > $latest)} {
                    set latest $time
                }
            }
            lappend times [expr {$latest eq "" ? "" : $latest + $offset}]
        }
        return $times
    }

    set extracted [eco_measure $groups]
    set clock_nets [eco_clock_nets]
    set net_extracted [eco_net_arrivals $clock_nets]
    set kept_groups {}
    set kept_times {}
    set sink_times {}
    foreach group $groups time $extracted {
        if {$time eq ""} {
            continue
        }
        lappend kept_groups $group
        lappend kept_times $time
        if {[lindex $group 1] == 0.0 && [lindex $group 2] ne "memory"} {
            foreach sink [lindex $group 0] {
                lappend sink_times $time
            }
        }
    }
    set groups $kept_groups
    set extracted $kept_times

    # Set the aim
    if {$eco_aim_rule eq "median"} {
        set sorted [lsort -real $sink_times]
        set aim [lindex $sorted [expr {[llength $sorted] / 2}]]
        set aim_pins $aim
    } else {
        set pins {}
        foreach group $groups time $extracted {
            if {[lindex $group 1] != 0.0} {
                lappend pins $time
            }
        }
        if {$pins eq {}} {
            utl::error FLW 963 "no partition pin is clocked"
        }
        set aim [expr {[tcl::mathfunc::max {*}$pins] / 2.0 + [tcl::mathfunc::min {*}$pins] / 2.0}]
        set aim_pins $aim
        set aim [expr {$aim + $eco_aim_shift}]
    }
    set sorted [lsort -real $sink_times]
    puts [format "clock eco: round %d, %d groups, register sinks from %.3f to %.3f ns, aim %.3f ns, window %.3f to %.3f ns, partition pins aimed at %.3f ns" \
        $eco_round [llength $groups] [lindex $sorted 0] [lindex $sorted end] $aim [expr {$aim - $eco_window}] [expr {$aim + $eco_window}] $aim_pins]

    # Aim each memory at its interface registers
    # They launch its inputs or take its read data, and the block's clock
    # check holds the memory within 0.1 ns ahead of their mean.
    set memory_aims [dict create]
    set memory_interfaces [dict create]
    set index -1
    foreach group $groups {
        incr index
        if {[lindex $group 2] ne "memory"} {
            continue
        }
        set inst [[lindex $group 0 0] getInst]
        set name [$inst getName]
        set inputs [get_pins -quiet -filter "direction == input" $name/*]
        set outputs [get_pins -quiet -filter "direction == output" $name/*]
        set times {}
        foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                             [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
            set other [sta::sta_to_db_inst $cell]
            if {$other eq "NULL" || $other eq $inst} {
                continue
            }
            set clock [$other findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
                continue
            }
            set time [eco_arrival $clock]
            if {$time ne ""} {
                lappend times $time
                dict lappend memory_interfaces $index [list $clock $time]
            }
        }
        if {$times eq {}} {
            utl::error FLW 970 "$name has no clocked interface register"
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set memory_aims $index $mean
        puts [format "clock eco: memory %s clock %.3f ns, %d interface registers at %.3f ns on average, advance %.3f ns" \
            $name [lindex $extracted $index] [llength $times] $mean [expr {$mean - [lindex $extracted $index]}]]
    }

    # The estimate before any change, for each group's offset
    estimate_parasitics -placement
    set estimated [eco_measure $groups]
    set net_estimated [eco_net_arrivals $clock_nets]

    # Shorten the delay chains, alike on every path
    # The tree builder delays the top's registers by a chain at the root of
    # their tree, and the tree step delays each partition pin by a chain of
    # its own, to meet each other: in release 2.0 both were about 1.1 ns.
    # Taking the same number of delay buffers off every path from the clock
    # pin moves every sink alike and shortens the insertion delay, which the
    # derating counts into the skew. A round that does this does nothing else.
    if {$eco_shift} {
        set paths {}
        set depths [dict create]
        foreach group $groups {
            set path [eco_delay_path [[lindex $group 0 0] getNet]]
            lappend paths $path
            dict incr depths [llength $path]
        }
        set least [tcl::mathfunc::min {*}[dict keys $depths]]
        puts "clock eco: delay buffers on the paths to the groups (count groups): [lsort -integer -stride 2 -index 0 $depths]"
        set decided [dict create]
        set unchained {}
        foreach path $paths {
            set count 0
            foreach inst $path {
                set name [$inst getName]
                if {![dict exists $decided $name]} {
                    dict set decided $name [expr {$count < $least}]
                    if {$count < $least} {
                        lappend unchained $name
                    }
                }
                if {[dict get $decided $name]} {
                    incr count
                }
            }
            if {$count != $least} {
                utl::error FLW 969 "a path loses $count delay buffers, not $least"
            }
        }
        puts "clock eco: [llength $unchained] delay buffers taken out, $least on every path"
        set handle [open $eco_plan w]
        foreach name $unchained {
            puts $handle [list unchain $name A ""]
        }
        close $handle
        puts "clock eco: [llength $unchained] changes planned in $eco_plan"
    } else {
        # Find the groups outside the window
        set early {}
        set late {}
        set memories {}
        set targets {}
        set index -1
        foreach group $groups time $extracted {
            incr index
            set tolerance [expr {[lindex $group 1] != 0.0 ? $eco_pin_tolerance : $eco_window}]
            set target [expr {[lindex $group 1] != 0.0 ? $aim_pins : $aim}]
            if {[lindex $group 2] eq "memory"} {
                lappend targets [dict get $memory_aims $index]
                lappend memories $index
                continue
            }
            lappend targets $target
            if {$time < $target - $tolerance} {
                lappend early $index
            } elseif {$time > $target + $tolerance} {
                lappend late $index
            }
        }
        puts "clock eco: [llength $early] groups early, [llength $late] late"

        # Find other nets for the late leaf buffers
        # A leaf buffer whose net feeds only its group may hang on another clock
        # net behind the same clock gate, within 400 um, with a load free. The
        # six whose extracted arrival, plus the group's own delay below the
        # buffer, comes nearest the aim are judged.
        set reparent_ranks 6
        set reparent_targets [dict create]
        set reparent_reach [ord::microns_to_dbu 400.0]
        set local_offsets [dict create]
        foreach index $late {
            lassign [lindex $groups $index] sinks offset
            if {$offset != 0.0} {
                continue
            }
            set inst [eco_group_driver $sinks]
            if {$inst eq "NULL"} {
                continue
            }
            set out [[$inst findITerm X] getNet]
            if {[llength [$out getITerms]] - 1 != [llength $sinks]} {
                continue
            }
            set input [$inst findITerm A]
            set old [$input getNet]
            if {![dict exists $net_extracted [$old getName]] || ![dict exists $net_estimated [$old getName]]} {
                continue
            }
            set local [expr {[lindex $extracted $index] - [dict get $net_extracted [$old getName]]}]
            dict set local_offsets $index [expr {$local - ([lindex $estimated $index] - [dict get $net_estimated [$old getName]])}]
            set gate [eco_gate $old]
            lassign [$input getAvgXY] found pin_x pin_y
            set ranked {}
            foreach net $clock_nets {
                set name [$net getName]
                if {$name eq [$old getName] || $name eq [$out getName] || ![dict exists $net_extracted $name]
                    || ![dict exists $net_estimated $name] || [llength [$net getITerms]] - 1 >= 8} {
                    continue
                }
                lassign [[eco_driver $net] getAvgXY] found x y
                if {abs($x - $pin_x) + abs($y - $pin_y) > $reparent_reach || [eco_gate $net] ne $gate} {
                    continue
                }
                lappend ranked [list [expr {abs([dict get $net_extracted $name] + $local - $aim)}] $name]
            }
            set rank 0
            foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$reparent_ranks - 1}]] {
                dict set reparent_targets $index $rank [lindex $entry 1]
                incr rank
            }
        }

        # Find earlier nets for the gates of late groups
        # Every group behind a clock gate shares the gate's own delay and its
        # subtree, which no change to the group removes. A gate whose groups
        # all lie above the window may hang on a clock net ahead of every
        # gate, within 250 um, with a load free, that arrives earlier by no
        # more than its earliest group has to spare. The three that bring its
        # latest group nearest the aim are judged.
        set lift_ranks 3
        set lift_reach [ord::microns_to_dbu 250.0]
        set lift_load_limit 0.02
        set gate_groups [dict create]
        set index -1
        foreach group $groups {
            incr index
            if {[lindex $group 1] != 0.0 || [lindex $group 2] eq "memory"} {
                continue
            }
            set gate [eco_gate [[lindex $group 0 0] getNet]]
            if {$gate ne ""} {
                dict lappend gate_groups $gate $index
            }
        }
        set free_nets {}
        foreach net $clock_nets {
            if {[eco_gate $net] eq "" && [dict exists $net_extracted [$net getName]]
                && [dict exists $net_estimated [$net getName]] && [llength [$net getITerms]] - 1 < 8} {
                lappend free_nets $net
            }
        }
        set lift_targets [dict create]
        set lift_inputs [dict create]
        foreach index $late {
            set gate [eco_gate [[lindex $groups $index 0 0] getNet]]
            if {$gate eq "" || [dict exists $lift_targets $gate] || ![dict exists $gate_groups $gate]} {
                continue
            }
            set times [lmap member [dict get $gate_groups $gate] { lindex $extracted $member }]
            set room [expr {[tcl::mathfunc::min {*}$times] - ($aim - $eco_window)}]
            set inst [$block findInst $gate]
            set input [$inst findITerm CLK]
            set old [$input getNet]
            if {$room < $eco_gain || $old eq "NULL" || ![dict exists $net_extracted [$old getName]]
                || ![dict exists $net_estimated [$old getName]]} {
                continue
            }
            set local [expr {[tcl::mathfunc::max {*}$times] - [dict get $net_extracted [$old getName]]}]
            lassign [$input getAvgXY] found pin_x pin_y
            set ranked {}
            foreach net $free_nets {
                set name [$net getName]
                set gain [expr {[dict get $net_extracted [$old getName]] - [dict get $net_extracted $name]}]
                if {$name eq [$old getName] || $gain < $eco_gain || $gain > $room} {
                    continue
                }
                lassign [[eco_driver $net] getAvgXY] found x y
                if {abs($x - $pin_x) + abs($y - $pin_y) > $lift_reach} {
                    continue
                }
                lappend ranked [list [expr {abs([dict get $net_extracted $name] + $local - $aim)}] $name]
            }
            set rank 0
            foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$lift_ranks - 1}]] {
                dict set lift_targets $gate $rank [lindex $entry 1]
                incr rank
            }
            if {$rank} {
                dict set lift_inputs $gate [$old getName]
            }
        }

        # Judge the gates, each rank at once
        # A group behind a lifted gate is predicted as its estimate now, plus
        # what the extraction added to the new net and to the group below the
        # old one. The gate's pin and wire load the new net, so a lift that
        # delays that net, and every sink below it, by 0.02 ns or more is
        # refused.
        set lift_predicted [dict create]
        set lift_refused 0
        for {set rank 0} {$rank < $lift_ranks} {incr rank} {
            set undos {}
            set tried {}
            set taken {}
            dict for {gate ranks} $lift_targets {
                if {![dict exists $ranks $rank] || [dict get $ranks $rank] in $taken} {
                    continue
                }
                set target [dict get $ranks $rank]
                lappend taken $target
                lappend undos {*}[eco_lift [$block findInst $gate] $target]
                lappend tried $gate
            }
            if {$tried eq {}} {
                continue
            }
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            foreach gate $tried {
                set target [dict get $lift_targets $gate $rank]
                set old [dict get $lift_inputs $gate]
                set members [dict get $gate_groups $gate]
                set times {}
                foreach member $members now [eco_measure [lmap member $members { lindex $groups $member }]] {
                    lappend times [expr {$now + [dict get $net_extracted $target] - [dict get $net_estimated $target]
                        + ([lindex $extracted $member] - [dict get $net_extracted $old])
                        - ([lindex $estimated $member] - [dict get $net_estimated $old])}]
                }
                set loaded [eco_net_arrivals [list [$block findNet $target]]]
                if {![dict exists $loaded $target] || [dict get $loaded $target] - [dict get $net_estimated $target] >= $lift_load_limit} {
                    incr lift_refused
                } else {
                    dict set lift_predicted $gate $rank $times
                }
            }
            foreach undo [lreverse $undos] {
                {*}$undo
            }
            puts "clock eco: judged gate lift $rank on [llength $tried] gates, $lift_refused refused so far for delaying others"
        }

        # Judge every change on the groups that it may serve, all at once
        # Changes to different groups are independent apart from a shared parent,
        # which a larger parent changes for all its groups alike.
        set predicted [dict create]
        set batches [list insert_4 [concat $early $memories] insert_2 [concat $early $memories] \
            insert_4_4 [concat $early $memories] smaller $early release $memories \
            bypass $late larger $late larger_parent $late]
        for {set rank 0} {$rank < $reparent_ranks} {incr rank} {
            lappend batches reparent_$rank [dict keys $reparent_targets]
        }
        foreach {change indices} $batches {
            set undos {}
            set tried {}
            set taken {}
            foreach index $indices {
                if {[string match reparent_* $change]} {
                    set rank [string range $change 9 end]
                    if {![dict exists $reparent_targets $index $rank]
                        || [dict get $reparent_targets $index $rank] in $taken} {
                        continue
                    }
                    set target [dict get $reparent_targets $index $rank]
                    lappend taken $target
                    set undo [eco_apply reparent [lindex $groups $index 0] $target]
                } else {
                    set undo [eco_apply $change [lindex $groups $index 0]]
                }
                if {$undo ne "none"} {
                    lappend undos {*}$undo
                    lappend tried $index
                }
            }
            if {$tried eq {}} {
                continue
            }
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            foreach index $tried {
                set group [lindex $groups $index]
                set now [lindex [eco_measure [list $group]] 0]
                if {$now ne ""} {
                    if {[string match reparent_* $change]} {
                        set target [dict get $reparent_targets $index [string range $change 9 end]]
                        dict set predicted $index $change [expr {$now + [dict get $net_extracted $target]
                            - [dict get $net_estimated $target] + [dict get $local_offsets $index]}]
                    } else {
                        dict set predicted $index $change [expr {[lindex $extracted $index] + $now - [lindex $estimated $index]}]
                    }
                }
            }
            foreach undo [lreverse $undos] {
                {*}$undo
            }
            set ::eco_upsized [dict create]
            puts "clock eco: judged $change on [llength $tried] groups"
        }

        # Take the best change of each group
        set chosen [dict create]
        set targets_taken {}
        foreach index [concat $early $late] {
            if {![dict exists $predicted $index]} {
                continue
            }
            set target [lindex $targets $index]
            set before [expr {abs([lindex $extracted $index] - $target)}]
            set best ""
            set best_error [expr {$before - $eco_gain}]
            dict for {change time} [dict get $predicted $index] {
                set error [expr {abs($time - $target)}]
                if {[string match reparent_* $change]
                    && [dict get $reparent_targets $index [string range $change 9 end]] in $targets_taken} {
                    continue
                }
                if {$error < $best_error} {
                    set best $change
                    set best_error $error
                }
            }
            if {$best ne ""} {
                dict set chosen $index $best
                if {[string match reparent_* $best]} {
                    lappend targets_taken [dict get $reparent_targets $index [string range $best 9 end]]
                }
            }
        }
        # Take the best lift of each gate
        # A lift must keep every group of the gate above the window and bring
        # the gate's groups nearer the aim than before; it replaces the
        # changes of those groups, which were judged without it.
        set lifts [dict create]
        set lift_times [dict create]
        set lift_nets {}
        dict for {gate ranks} $lift_predicted {
            set members [dict get $gate_groups $gate]
            set best ""
            set best_error [expr {[tcl::mathfunc::max {*}[lmap member $members {
                expr {abs([lindex $extracted $member] - $aim)} }]] - $eco_gain}]
            dict for {rank times} $ranks {
                set target [dict get $lift_targets $gate $rank]
                if {$target in $lift_nets || [tcl::mathfunc::min {*}$times] < $aim - $eco_window} {
                    continue
                }
                set error [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $aim)} }]]
                if {$error < $best_error} {
                    set best $rank
                    set best_error $error
                }
            }
            if {$best eq ""} {
                continue
            }
            set target [dict get $lift_targets $gate $best]
            lappend lift_nets $target
            dict set lifts $gate $target
            set times [dict get $ranks $best]
            puts [format "clock eco: gate %s from %s to %s, its %d groups predicted from %.3f to %.3f ns" $gate \
                [dict get $lift_inputs $gate] $target [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
            foreach member $members time [dict get $ranks $best] {
                dict set lift_times $member $time
                dict unset chosen $member
            }
        }

        # Take the best change of each memory
        # Each interface register is taken to move as its group is predicted
        # to, and the memory's change is the one that comes nearest their new
        # mean, if it gains 0.01 ns and the memory lies outside the tolerance.
        set group_of [dict create]
        set index -1
        foreach group $groups {
            incr index
            foreach sink [lindex $group 0] {
                dict set group_of $sink $index
            }
        }
        # A memory may also hang its clock pin on another clock net ahead of
        # every gate, within 300 um of the pin, with a load free, whose
        # extracted arrival plus the memory's own delay below its net now comes
        # nearest the aim. In run mend_7 the completion queue hung on a free
        # leaf that the placement estimate put 0.054 ns from its interface
        # registers; routed, that leaf's parent drove 0.33 pF and the memory
        # clock came 0.52 ns after the registers, which no change below the
        # memory's own net could take back.
        set rehang_reach [ord::microns_to_dbu 300.0]
        set rehang_targets [dict create]
        set rehang_nets {}
        foreach index $memories {
            set sum 0.0
            set count 0
            foreach entry [dict get $memory_interfaces $index] {
                lassign $entry clock time
                if {[dict exists $group_of $clock]} {
                    set member [dict get $group_of $clock]
                    if {[dict exists $chosen $member]} {
                        set time [expr {$time + [dict get $predicted $member [dict get $chosen $member]] - [lindex $extracted $member]}]
                    } elseif {[dict exists $lift_times $member]} {
                        set time [expr {$time + [dict get $lift_times $member] - [lindex $extracted $member]}]
                    }
                }
                set sum [expr {$sum + $time}]
                incr count
            }
            set target [expr {$sum / $count}]
            dict set memory_aims $index $target
            set before [expr {abs([lindex $extracted $index] - $target)}]
            if {$before <= $eco_memory_tolerance} {
                continue
            }
            set best ""
            set best_error [expr {$before - $eco_gain}]
            if {[dict exists $predicted $index]} {
                dict for {change time} [dict get $predicted $index] {
                    if {abs($time - $target) < $best_error} {
                        set best $change
                        set best_error [expr {abs($time - $target)}]
                    }
                }
            }
            set sink [lindex $groups $index 0 0]
            set old [$sink getNet]
            if {[dict exists $net_extracted [$old getName]]} {
                set local [expr {[lindex $extracted $index] - [dict get $net_extracted [$old getName]]}]
                lassign [$sink getAvgXY] found pin_x pin_y
                foreach net $free_nets {
                    set name [$net getName]
                    if {$name eq [$old getName] || $name in $rehang_nets} {
                        continue
                    }
                    lassign [[eco_driver $net] getAvgXY] found x y
                    if {abs($x - $pin_x) + abs($y - $pin_y) > $rehang_reach} {
                        continue
                    }
                    set time [expr {[dict get $net_extracted $name] + $local}]
                    if {abs($time - $target) < $best_error} {
                        set best rehang
                        set best_error [expr {abs($time - $target)}]
                        dict set rehang_targets $index $name
                        dict set predicted $index rehang $time
                    }
                }
            }
            if {$best ne ""} {
                dict set chosen $index $best
                if {$best eq "rehang"} {
                    lappend rehang_nets [dict get $rehang_targets $index]
                }
            }
        }

        set counts [dict create]
        dict for {index change} $chosen {
            dict incr counts [expr {[string match reparent_* $change] ? "reparent" : $change}]
        }
        if {[dict size $lifts]} {
            dict set counts lift [dict size $lifts]
        }
        puts "clock eco: changes taken: [expr {[dict size $counts] ? $counts : {none}}]"

        set predicted_times {}
        set index -1
        foreach group $groups time $extracted {
            incr index
            if {[dict exists $chosen $index]} {
                set time [dict get $predicted $index [dict get $chosen $index]]
            } elseif {[dict exists $lift_times $index]} {
                set time [dict get $lift_times $index]
            }
            if {[lindex $group 1] == 0.0 && [lindex $group 2] ne "memory"} {
                lappend predicted_times $time
            } elseif {[lindex $group 2] eq "memory"} {
                puts [format "clock eco: memory %s predicted at %.3f ns, its interface registers at %.3f ns, advance %.3f ns" \
                    [[[lindex $group 0 0] getInst] getName] $time [dict get $memory_aims $index] [expr {[dict get $memory_aims $index] - $time}]]
            }
        }
        set predicted_times [lsort -real $predicted_times]
        puts [format "clock eco: register groups predicted from %.3f to %.3f ns" [lindex $predicted_times 0] [lindex $predicted_times end]]

        set handle [open $eco_plan w]
        dict for {index change} $chosen {
            set sink [lindex $groups $index 0 0]
            set target ""
            if {[string match reparent_* $change]} {
                set target [dict get $reparent_targets $index [string range $change 9 end]]
                set change reparent
            } elseif {$change eq "rehang"} {
                set target [dict get $rehang_targets $index]
            }
            puts $handle [list $change [[$sink getInst] getName] [[$sink getMTerm] getName] $target]
        }
        dict for {gate target} $lifts {
            puts $handle [list lift $gate CLK $target]
        }
        close $handle
        puts "clock eco: [expr {[dict size $chosen] + [dict size $lifts]}] changes planned in $eco_plan"
    }
}

if {$eco_step eq "apply"} {
    # Read the plan
    # Each line names a change and one sink of its group; the group is found
    # again from that sink's net.
    set changes {}
    set handle [open $eco_plan]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line change inst_name pin_name target
        set inst [$block findInst $inst_name]
        if {$change eq "unchain" && $inst ne "NULL"} {
            lappend changes [list unchain {} $inst]
            continue
        }
        if {$change eq "lift" && $inst ne "NULL"} {
            lappend changes [list lift {} [list $inst $target]]
            continue
        }
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            utl::error FLW 966 "plan names $inst_name/$pin_name, which the database does not have"
        }
        set sink [$inst findITerm $pin_name]
        if {$pin_name in {core_clk A_CLK}} {
            set sinks [list $sink]
        } else {
            set sinks {}
            foreach other [eco_sinks [$sink getNet]] {
                if {[[$other getMTerm] getName] ni {core_clk A_CLK}} {
                    lappend sinks $other
                }
            }
        }
        lappend changes [list $change $sinks $target]
    }
    close $handle
    puts "clock eco: [llength $changes] changes to apply from $eco_plan"
    if {$changes eq {}} {
        puts "clock eco: nothing to change"
    } else {

        # Note each net's pins and places, as the routed-database repair does
        proc eco_net_shapes {} {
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
        set before_shapes [eco_net_shapes]

        remove_fillers
        set eco_masters [pce_masters]
        global_route -start_incremental

        # Apply the changes, the larger parents first
        set eco_final 1
        set bypassed {}
        foreach order {unchain lift larger_parent larger reparent rehang bypass release smaller insert_2 insert_4 insert_4_4} {
            foreach entry $changes {
                lassign $entry change sinks target
                if {$change ne $order} {
                    continue
                }
                set undo [eco_apply $change $sinks $target]
                if {$change in {bypass unchain release} && $undo ne "none"} {
                    lappend bypassed [lindex $undo 0 1] [lindex $undo 0 3]
                }
            }
        }

        # Take the bypassed buffers out
        foreach {inst output} $bypassed {
            [$inst findITerm X] disconnect
            odb::dbInst_destroy $inst
            if {[llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }

        # Legalize, then route the nets whose pins changed or moved
        puts "clock eco: [pce_legalize_changed $eco_masters] cells held in place while the new and resized ones were legalized"
        global_connect
        set changed 0
        set after_shapes [eco_net_shapes]
        dict for {name pins} $after_shapes {
            if {![dict exists $before_shapes $name] || [dict get $before_shapes $name] ne $pins} {
                set net [$block findNet $name]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                incr changed
            }
        }
        puts "clock eco: $changed nets to route again"
        # The incremental global route may end with overflow that the detailed
        # route clears: in run mend_7 the partition's first round, 259 buffers
        # added and 3,411 nets routed again, stopped here with GRT-0232; with
        # the overflow allowed its detailed route ended with no violation. The
        # antenna repair below routes its nets again in a global route of its
        # own, whose guides the detailed route refuses while they carry
        # overflow (DRT-0352 in the same round), so it allows it too. A
        # violation that remains fails the sign-off's drc.
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $::env(REPORTS_DIR)/5_6_clock_eco_drc.rpt -droute_end_iter 64 -verbose 1

        # Repair the antennas of the routed nets again
        set round 0
        while {[check_antennas] && $round < 3} {
            repair_antennas -allow_congestion
            detailed_route -output_drc $::env(REPORTS_DIR)/5_6_clock_eco_drc.rpt -droute_end_iter 64 -verbose 1
            incr round
        }
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
        write_db $::env(RESULTS_DIR)/6_1_fill.odb
    }
}
