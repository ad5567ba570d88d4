# Clean-up of the top after its clock ECO rounds
#
# The first sign-off of the ECO found two misses that the rounds left: ten
# register clock pins at 153 ps of slew at the typical corner (limit 150 ps),
# all behind clock buffers that a round had made sg13g2_buf_2, and setup at
# the slow corner missed by 0.022 ns at two endpoints (u_merge.desc_port[0]
# into g_desc[9].entry_addr), where the rounds had moved launch and capture
# clocks by a few tens of picoseconds. This stage, in two sessions:
#   PCE_FINISH_STEP = extract: extracts the filled database and writes the
#     slow and fast corners' wires, scaled as the routed-database repair
#     scales them;
#   PCE_FINISH_STEP = repair: on those wires and with the 5% derating that
#     sign-off applies early and late, makes every sg13g2_buf_2 that drives
#     more than one clock sink an sg13g2_buf_4, repairs setup and hold where
#     they miss, and routes the changed nets again.
# It changes nothing when nothing misses.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set finish_spef $::env(RESULTS_DIR)/5_7_clock_eco_finish

if {$::env(PCE_FINISH_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow fast} {
        set scale [dict get {slow 1.12 fast 0.88} $corner]
        adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
        write_spef ${finish_spef}_$corner.spef
        puts "finish: $corner wires scaled by $scale"
    }
} elseif {$::env(PCE_FINISH_STEP) eq "repair"} {
    source $::env(PCE_FLOW)/common/parasitics.tcl
    set ::clock_tree_built 1
    read_sdc $::env(PCE_SDC)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner ${finish_spef}_$corner.spef
    }
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set block [ord::get_db_block]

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
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "finish: %d small clock drivers, worst setup %.3f ns and hold %.3f ns with derating" \
        [llength $small] $setup $hold]

    if {$small ne {} || $setup < 0.0 || $hold < 0.0} {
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
        global_route -start_incremental
        foreach inst $small {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        }
        set_dont_use $::env(DONT_USE_CELLS)
        if {[info exists ::env(PCE_ROUTE_DONT_USE)]} {
            set_dont_use $::env(PCE_ROUTE_DONT_USE)
        }
        repair_timing -setup -setup_margin 0.02
        repair_timing -hold -hold_margin 0.02
        detailed_placement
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
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_7_clock_eco_finish_drc.rpt -droute_end_iter 64 -verbose 1
        set round 0
        while {[check_antennas] && $round < 3} {
            repair_antennas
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
