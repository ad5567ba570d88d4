# Clean-up of a level after its clock ECO rounds
#
# What the rounds and the tree builder left at sign-off, and why each mend
# is here, is in the run records "Clock ECO on release 2.0" and "Power recovery toward
# release 3.0". Two sessions:
#   PCE_FINISH_STEP = extract: extracts the filled database and writes each
#     corner's wires, scaled as the routed-database repair scales them;
#   PCE_FINISH_STEP = repair: on those wires, with sign-off's 5% derating,
#     mends small clock drivers, clock nets over 8 loads, register clock pins
#     over 200 ps of slew at the slow corner, reset buffers under
#     sg13g2_buf_4, clock gate enables short of setup, slew and load in both
#     modes, then setup and hold, and routes the changed nets again. It
#     changes nothing when nothing misses.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set finish_spef $::env(RESULTS_DIR)/5_7_clock_eco_finish

if {$::env(PCE_FINISH_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner $::env(CORNERS) {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
        write_spef ${finish_spef}_$corner.spef
        puts "finish: $corner wires scaled by $scale"
    }
} elseif {$::env(PCE_FINISH_STEP) eq "repair"} {
    source $::env(PCE_FLOW)/common/parasitics.tcl
    source $::env(PCE_FLOW)/common/legalize_changed.tcl
    set ::clock_tree_built 1
    read_sdc $::env(PCE_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${finish_spef}_$corner.spef
    }
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set block [ord::get_db_block]
    # Hold margin of the repair: 0.02 ns unless PCE_FINISH_HOLD_MARGIN says
    set hold_margin 0.02
    if {[info exists ::env(PCE_FINISH_HOLD_MARGIN)] && $::env(PCE_FINISH_HOLD_MARGIN) ne ""} {
        set hold_margin $::env(PCE_FINISH_HOLD_MARGIN)
    }

    # Input pins of a net and its driver
    proc pce_finish_loads {net} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        return $loads
    }
    proc pce_finish_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return "NULL"
    }

    # Centre of a group of pins, in database units
    proc pce_finish_centre {iterms} {
        set sx 0
        set sy 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        set count [llength $iterms]
        return [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }

    # Groups of at most size pins, by halving along the wider spread
    proc pce_finish_groups {iterms size} {
        if {[llength $iterms] <= $size} {
            return [list $iterms]
        }
        set xs {}
        set ys {}
        set keyed {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            lappend keyed [list $x $y $iterm]
        }
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set index [expr {$dx >= $dy ? 0 : 1}]
        set sorted {}
        foreach entry [lsort -integer -index $index $keyed] {
            lappend sorted [lindex $entry 2]
        }
        set half [expr {[llength $sorted] / 2}]
        return [concat [pce_finish_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [pce_finish_groups [lrange $sorted $half end] $size]]
    }

    # New clock driver of a group of loads
    proc pce_finish_new_driver {master input group} {
        set block [ord::get_db_block]
        set index [llength [$block getInsts]]
        while {[$block findInst "clock_finish_$index"] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master "clock_finish_$index"]
        lassign [pce_finish_centre $group] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clock_finish_net_$index"]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        return $inst
    }

    # Split a clock net over the fanout limit
    # The loads go into groups of at most limit by place. Where the net's
    # driver is a buffer whose input net has room, each group but the first
    # takes a twin of that buffer on the same input, so its arrival stays as
    # it was; otherwise each group takes a new sg13g2_buf_8 on the net, a
    # level lower.
    proc pce_finish_split {net limit} {
        set loads [pce_finish_loads $net]
        set groups [pce_finish_groups $loads $limit]
        set driver [pce_finish_driver $net]
        set inst [$driver getInst]
        set master [$inst getMaster]
        set parent "NULL"
        if {[string match sg13g2_buf_* [$master getName]]} {
            set parent [[$inst findITerm A] getNet]
        }
        if {$parent ne "NULL" && [llength [pce_finish_loads $parent]] + [llength $groups] - 1 <= $limit} {
            foreach group [lrange $groups 1 end] {
                pce_finish_new_driver $master $parent $group
            }
            puts "finish: [$net getName] ([llength $loads] loads) split into [llength $groups] twins of [$inst getName]"
        } elseif {[llength $groups] <= $limit} {
            set buffer [[ord::get_db] findMaster sg13g2_buf_8]
            foreach group $groups {
                pce_finish_new_driver $buffer $net $group
            }
            puts "finish: [$net getName] ([llength $loads] loads) given [llength $groups] buffers a level lower"
        } else {
            utl::error FLW 971 "[$net getName] has [llength $loads] loads, more than one level of buffers can take"
        }
    }

    # Register and memory clock pins over a slew at the slow corner
    # Sign-off judges clock pins at 150 ps at the typical corner. In run
    # gate_6 the one pin over it there read 254 ps typical against 359 ps
    # slow, and the next, 220 ps slow, passed; 200 ps at the slow corner
    # flags both.
    proc pce_finish_slow_clock_pins {limit} {
        set found {}
        foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */A_CLK]] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $limit} {
                lappend found $iterm
            }
        }
        return $found
    }

    # Mend register clock pins over the slew limit
    # Such a pin gets a driver of its own beside it: its net's buffer moves
    # beside it when it is the net's one load, or a twin of that buffer on
    # the same input net takes it where that net has room under the fanout
    # limit, so that its arrival stays near its neighbours'; otherwise its
    # buffer becomes an sg13g2_buf_8, or, where it is one already or a gate,
    # a new sg13g2_buf_8 beside the pin takes it a level lower. In run
    # gate_6, u_drain.post_phase shared a spread buffer with a register
    # 180 um away.
    proc pce_finish_clock_pins {iterms} {
        foreach iterm $iterms {
            set net [$iterm getNet]
            set inst [[pce_finish_driver $net] getInst]
            set master [$inst getMaster]
            set name [$master getName]
            set parent "NULL"
            if {[string match sg13g2_buf_* $name]} {
                set parent [[$inst findITerm A] getNet]
            }
            if {[llength [pce_finish_loads $net]] == 1 && $parent ne "NULL"} {
                lassign [[$iterm getInst] getLocation] x y
                $inst setLocation $x $y
                puts "finish: [$inst getName] moved beside its one load [[$iterm getInst] getName]"
            } elseif {[llength [pce_finish_loads $net]] > 1 && $parent ne "NULL" && [llength [pce_finish_loads $parent]] < 8} {
                set twin [pce_finish_new_driver $master $parent [list $iterm]]
                puts "finish: [[$iterm getInst] getName] takes [$twin getName], a twin of [$inst getName]"
            } elseif {[string match sg13g2_buf_* $name] && $name ni {sg13g2_buf_8 sg13g2_buf_16}} {
                $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
                puts "finish: [$inst getName] made sg13g2_buf_8 for [[$iterm getInst] getName]"
            } else {
                set buffer [pce_finish_new_driver [[ord::get_db] findMaster sg13g2_buf_8] $net [list $iterm]]
                puts "finish: [[$iterm getInst] getName] takes [$buffer getName] on [$net getName]"
            }
        }
    }

    # Clock gate enables that miss setup
    # The routed-database repair left an enable at -0.057 ns (port_gate_5),
    # whose driver, an sg13g2_nor2b_1, carried 125 fF of other loads. Each
    # such enable's driver takes the next size up where the kit has one, and
    # its other loads go behind a buffer, so that the gate sees a short net.
    proc pce_finish_late_enables {margin} {
        set late {}
        foreach pin [get_pins -quiet -hierarchical */GATE] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
                lappend late [list $pin $slack]
            }
        }
        return $late
    }
    proc pce_finish_mend_enables {late} {
        foreach entry $late {
            lassign $entry pin slack
            set gate [sta::sta_to_db_pin $pin]
            set net [$gate getNet]
            if {$net eq "NULL" || [pce_finish_driver $net] eq "NULL"} {
                continue
            }
            set inst [[pce_finish_driver $net] getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(.*_)([0-9]+)$} $name -> stem size]} {
                foreach bigger {2 4 8} {
                    if {$bigger > $size && [[ord::get_db] findMaster $stem$bigger] ne "NULL"} {
                        $inst swapMaster [[ord::get_db] findMaster $stem$bigger]
                        break
                    }
                }
            }
            set others {}
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
                set iterm [sta::sta_to_db_pin $load]
                if {$iterm ne "NULL" && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
                    lappend others $load
                }
            }
            if {$others ne {}} {
                lassign [$inst getLocation] x y
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $others \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name finish_enable_buffer -net_name finish_enable_net
            }
            puts [format "finish: enable of %s at %.3f ns, driver %s now %s, %d other loads buffered" \
                [[$gate getInst] getName] $slack [$inst getName] [[$inst getMaster] getName] [llength $others]]
        }
    }

    # Buffers of the reset fan-out under sg13g2_buf_4
    # Each buffer reached from a reset port (*rst_n) through buffers alone.
    # In run mend_1 the partition's sign-off failed recovery by 0.260 ns at
    # the filter rules' reset pins, behind an input sg13g2_buf_1 at 0.41 ns
    # of slew and an sg13g2_buf_1 (fanout9358) that drove 177 fF at 1.11 ns,
    # while the clean-up's estimate, which has no wires for the nets that it
    # makes, put setup and recovery at +0.125 ns. Each such buffer becomes an
    # sg13g2_buf_4, so that no reset net's slew depends on that estimate.
    proc pce_finish_reset_buffers {} {
        set block [ord::get_db_block]
        set found {}
        set seen {}
        set queue {}
        foreach bterm [$block getBTerms] {
            if {[string match *rst_n [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend queue [$bterm getNet]
            }
        }
        while {$queue ne {}} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [pce_finish_loads $net] {
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $inst in $seen} {
                    continue
                }
                lappend seen $inst
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
                if {$size < 4} {
                    lappend found $inst
                }
            }
        }
        return $found
    }
    set weak_resets [pce_finish_reset_buffers]

    # Buffers and inverters that drive nothing
    # The clock ECO rounds move sinks off a buffer and can leave it, and the
    # chain in front of it, with no load. In run mend_2 the top kept 533
    # buffers and inverters that drove nothing, 921 with the chains in front
    # of them, and the flat timing counted 292 of their nets as nets without
    # parasitics. Each is removed, its input net then loses a load, and the
    # search repeats.
    proc pce_finish_dangling {remove} {
        set block [ord::get_db_block]
        set found 0
        set changed 1
        while {$changed} {
            set changed 0
            foreach inst [$block getInsts] {
                set name [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $name]} {
                    set out [$inst findITerm X]
                } elseif {[string match sg13g2_inv_* $name]} {
                    set out [$inst findITerm Y]
                } else {
                    continue
                }
                if {$out eq "NULL"} {
                    continue
                }
                set net [$out getNet]
                if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
                    continue
                }
                incr found
                if {$remove} {
                    odb::dbInst_destroy $inst
                    if {$net ne "NULL"} {
                        odb::dbNet_destroy $net
                    }
                    set changed 1
                }
            }
        }
        return $found
    }
    set dangling [pce_finish_dangling 0]

    # Drivers over a slew at the slow corner
    # In runs mend_1 and mend_2 an sg13g2_xnor2_1 (_10957_) drove
    # u_drain.post_addr[15] 227 um away at 3.1 ns against sign-off's 2.507
    # ns, and repair_design, which judges the net on its own wire estimate,
    # left it. Each such driver takes an sg13g2_buf_4 beside it for all its
    # loads.
    proc pce_finish_slow_drivers {limit} {
        set found {}
        foreach pin [get_pins -quiet -hierarchical -filter "direction==output" *] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $limit} {
                lappend found [list [get_full_name $pin] $slew]
            }
        }
        return $found
    }
    proc pce_finish_critical_drivers {limit margin} {
        set found {}
        foreach entry [pce_finish_slow_drivers $limit] {
            set slack [get_property [get_pins [lindex $entry 0]] slack_max]
            if {$slack ne "" && $slack < $margin} {
                lappend found $entry
            }
        }
        return $found
    }
    proc pce_finish_buffer_slow_drivers {drivers} {
        foreach entry $drivers {
            lassign $entry name slew
            # Skip a driver that the repairs took out
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name finish_slew_buffer -net_name finish_slew_net
            puts [format "finish: %s (%s) at %.3f ns of slew takes an sg13g2_buf_4 for its %d loads" \
                [$inst getName] [[$inst getMaster] getName] $slew [llength $loads]]
        }
    }

    # Last round: reset buffers that repair made, and slow drivers
    # PCE_FINISH_LAST = 1 sizes the reset buffers again after the repairs,
    # since repair_design made an sg13g2_buf_1 (fanout9379) there in the
    # second round of run mend_2, and buffers drivers over PCE_FINISH_SLEW
    # ns at the slow corner.
    set last_round [expr {[info exists ::env(PCE_FINISH_LAST)] && $::env(PCE_FINISH_LAST) eq "1"}]
    set slew_limit 2.0
    if {[info exists ::env(PCE_FINISH_SLEW)] && $::env(PCE_FINISH_SLEW) ne ""} {
        set slew_limit $::env(PCE_FINISH_SLEW)
    }
    set slow_drivers {}
    if {$last_round} {
        set slow_drivers [pce_finish_slow_drivers $slew_limit]
    }

    # Slow drivers near a setup miss
    # IHP has one size of xnor2, nand3 and o21ai, so sizing cannot speed
    # them and the buffer move failed where one drove a long wire. In run
    # mend_3 an sg13g2_xnor2_1 drove 107 fF over 276 um at 1.38 ns of slew
    # to u_drain.post_addr[34], 0.27 ns short at sign-off. The last round
    # buffers drivers over 0.6 ns of slew whose setup slack with derating is
    # under 0.3 ns.
    set critical_drivers {}

    # Find the small clock drivers of several sinks
    set small {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} {
            continue
        }
        set sinks 0
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}
                && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks > 1} {
            lappend small $inst
        }
    }
    # Clock nets over the fanout limit
    # repair_design leaves clock nets alone, so a net with a register or
    # memory clock pin, or one that the tree builder made, can keep more
    # than 8 loads after the routed-database repair.
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads [pce_finish_loads $net]
        if {[llength $loads] <= 8 || [pce_finish_driver $net] eq "NULL"} {
            continue
        }
        set clocked [expr {[$net getSigType] eq "CLOCK"}]
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
                set clocked 1
            }
        }
        if {$clocked} {
            lappend wide $net
        }
    }

    # Register and memory clock pins over 200 ps at the slow corner
    set slow_pins [pce_finish_slow_clock_pins 0.200]

    # Slew and load in shift mode
    # A net that the functional case analysis holds constant, such as a
    # scan-out gate's output, is judged only in shift mode.
    set ::SIGNOFF_MODE shift
    read_sdc $::env(PCE_SDC)
    set shift_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    unset ::SIGNOFF_MODE
    read_sdc $::env(PCE_SDC)
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    set func_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set late_enables [pce_finish_late_enables 0.05]
    if {$last_round} {
        set critical_drivers [pce_finish_critical_drivers 0.6 0.3]
        set critical_drivers [lmap entry $critical_drivers {
            expr {[lindex $entry 1] > $slew_limit ? [continue] : $entry}
        }]
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "finish: $dangling buffer and inverter outputs that drive nothing"
    puts [format "finish: %d small clock drivers, %d clock nets over 8 loads, %d clock pins over 200 ps slow, %d small reset buffers, %d and %d slew and load misses in functional and shift mode, %d gate enables under 0.05 ns, worst setup %.3f ns and hold %.3f ns with derating" \
        [llength $small] [llength $wide] [llength $slow_pins] [llength $weak_resets] $func_misses $shift_misses [llength $late_enables] $setup $hold]
    if {$last_round} {
        puts "finish: [llength $slow_drivers] drivers over $slew_limit ns of slew, [llength $critical_drivers] over 0.6 ns with setup slack under 0.3 ns"
    }

    if {$dangling > 0 || $small ne {} || $wide ne {} || $weak_resets ne {} || $slow_drivers ne {} || $slow_pins ne {} || $func_misses > 0 || $shift_misses > 0 || $late_enables ne {}
        || $critical_drivers ne {} || $setup < 0.0 || $hold < 0.0} {
        # Note each net's pins and places, as the routed-database repair does
        set before [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
            }
            dict set before [$net getName] [lsort $pins]
        }
        remove_fillers
        set finish_masters [pce_masters]
        global_route -start_incremental
        if {$dangling > 0} {
            puts "finish: [pce_finish_dangling 1] buffers and inverters that drove nothing removed"
        }
        foreach inst $small {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        }
        foreach net $wide {
            pce_finish_split $net 8
        }
        pce_finish_clock_pins $slow_pins
        foreach inst $weak_resets {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        }
        set_dont_use $::env(DONT_USE_CELLS)
        if {[info exists ::env(PCE_ROUTE_DONT_USE)]} {
            set_dont_use $::env(PCE_ROUTE_DONT_USE)
        }
        if {$shift_misses > 0} {
            set ::SIGNOFF_MODE shift
            read_sdc $::env(PCE_SDC)
            repair_design -slew_margin 30 -cap_margin 30
            puts [format "finish: shift mode, %d slew and %d load misses after repair_design" \
                [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
            unset ::SIGNOFF_MODE
            read_sdc $::env(PCE_SDC)
            set_timing_derate -early 0.95
            set_timing_derate -late 1.05
        }
        pce_finish_mend_enables $late_enables
        if {$func_misses > 0} {
            repair_design -slew_margin 30 -cap_margin 30
        }
        # Take the level's setup move sequence where it has one, as the
        # routed-database repair does. In run mend_2 the top's second round
        # stopped in the buffer move (RSZ-0074, a stale global route) on the
        # AXI queue path that the top's sequence leaves to sizing.
        set sequence {}
        if {[info exists ::env(SETUP_MOVE_SEQUENCE)] && $::env(SETUP_MOVE_SEQUENCE) ne ""} {
            set sequence [list -sequence $::env(SETUP_MOVE_SEQUENCE)]
        }
        repair_timing -setup -setup_margin 0.02 {*}$sequence
        repair_timing -hold -hold_margin $hold_margin
        if {$last_round} {
            foreach inst [pce_finish_reset_buffers] {
                $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
                puts "finish: [$inst getName], a reset buffer that repair made, now sg13g2_buf_4"
            }
            pce_finish_buffer_slow_drivers [pce_finish_slow_drivers $slew_limit]
            pce_finish_buffer_slow_drivers $critical_drivers
        }
        puts "finish: [pce_legalize_changed $finish_masters] cells held in place while the new and resized ones were legalized"
        global_connect
        puts [format "finish: after repair, worst setup %.3f ns and hold %.3f ns estimated with derating" \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

        set changed 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
            }
            if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [lsort $pins]} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                incr changed
            }
        }
        puts "finish: $changed nets to route again"
        # Overflow allowed, as in the clock ECO's rounds (clock_eco.tcl), whose
        # added buffers can leave the global route congested in places
        global_route -end_incremental -allow_congestion
        detailed_route -output_drc $::env(REPORTS_DIR)/5_7_clock_eco_finish_drc.rpt -droute_end_iter 64 -verbose 1
        set round 0
        while {[check_antennas] && $round < 3} {
            repair_antennas -allow_congestion
            detailed_route -output_drc $::env(REPORTS_DIR)/5_7_clock_eco_finish_drc.rpt -droute_end_iter 64 -verbose 1
            incr round
        }
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
        write_db $::env(RESULTS_DIR)/6_1_fill.odb
    } else {
        puts "finish: nothing to change"
    }
} else {
    utl::error FLW 970 "unknown step '$::env(PCE_FINISH_STEP)', expected extract or repair"
}
