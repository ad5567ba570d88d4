# Clock insertion and skew over the flattened block

set flat_tag clock_tree
set flat_check "CLOCK TREE"
source [file join [file dirname [info script]] flat_session.tcl]

# Propagate the clocks through placed netlists too
if {$flat_stage eq "place"} {
    set_propagated_clock [all_clocks]
    flat_say "note: placed netlists have no clock tree yet, so the clock nets are timed unbuffered"
}

# Find the early and late arrival of each clock's rising edge at a pin
# The tag of a path holds its clock and source edge.
proc clock_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
                continue
            }
            set time [sta::time_sta_ui [$path arrival]]
            set key [list $clock $side]
            if {![dict exists $found $key]} {
                dict set found $key $time
            } else {
                dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
            }
        }
        $paths finish
    }
    return $found
}

# Measure every flop and macro clock pin
sta::find_timing_cmd 1
set macro_pattern [flat_setting PCE_MACRO_PATTERN RM_IHPSG13_*]
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set arrivals [clock_arrivals $pin]
    if {![dict size $arrivals]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {key time} $arrivals {
        lassign $key clock side
        dict set sinks $clock [get_full_name $pin] $side $time
    }
}
if {[llength $unclocked]} {
    flat_say "[llength $unclocked] clock pins see no clock: [lrange $unclocked 0 4]"
    lappend flat_failures "[llength $unclocked] flop or macro clock pins are not reached by a clock"
}

# Measure every clock pin again without derating
# Skew is the latest late arrival less the earliest early arrival, because
# the targets hold at the slow corner with OCV and the derating spread
# between the partitions' separate branches is part of the skew budget. The
# spread without derating is reported beside it, as a tree builder would
# give it, to show how much of the skew the tree itself leaves.
set nominal_sinks {}
unset_timing_derate
sta::find_timing_cmd 1
foreach pin [all_registers -clock_pins] {
    dict for {key time} [clock_arrivals $pin] {
        lassign $key clock side
        if {$side eq "max"} {
            dict set nominal_sinks $clock [get_full_name $pin] $time
        }
    }
}

# Measure the insertion delay and skew of each clock
set insertion_limit 5.1
set skew_limit 0.6
set macro_advance_limit 0.1
set late_arrivals {}
foreach clock [lsort [dict keys $sinks]] {
    set source [clock_arrivals [lindex [get_property [get_clocks $clock] sources] 0]]
    set source_early [expr {[dict exists $source [list $clock min]] ? [dict get $source [list $clock min]] : 0.0}]
    set source_late [expr {[dict exists $source [list $clock max]] ? [dict get $source [list $clock max]] : 0.0}]
    set groups {}
    set latest -1e9
    set earliest 1e9
    set nominal_latest -1e9
    set nominal_earliest 1e9
    dict for {name sides} [dict get $sinks $clock] {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            lappend flat_failures "$name has no early or no late arrival of $clock"
            continue
        }
        set early [expr {[dict get $sides min] - $source_early}]
        set late [expr {[dict get $sides max] - $source_late}]
        dict set late_arrivals $clock $name $late
        if {$late > $latest} {
            set latest $late
            set latest_pin $name
        }
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin $name
        }
        if {![dict exists $nominal_sinks $clock $name]} {
            lappend flat_failures "$name has no arrival of $clock without derating"
            continue
        }
        set nominal [expr {[dict get $nominal_sinks $clock $name] - $source_late}]
        if {$nominal > $nominal_latest} {
            set nominal_latest $nominal
            set nominal_latest_pin $name
        }
        if {$nominal < $nominal_earliest} {
            set nominal_earliest $nominal
            set nominal_earliest_pin $name
        }
        set cell [get_property [[get_pins $name] instance] ref_name]
        set group [expr {[string match $macro_pattern $cell] ? "macros" : "flops in [pin_level $name]"}]
        dict lappend groups $group [list $early $late $nominal]
    }
    if {![dict size $groups]} {
        continue
    }
    flat_say "$clock from its pin, in ns:"
    flat_say [format "  %-18s %6s %19s %19s" group sinks "without derating" "with derating"]
    flat_say [format "  %-18s %6s %9s %9s %9s %9s" "" "" earliest latest earliest latest]
    foreach group [lsort [dict keys $groups]] {
        set entries [dict get $groups $group]
        set group_earliest [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
        set group_latest [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
        set group_nominal_earliest [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 2 }]]
        set group_nominal_latest [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
        flat_say [format "  %-18s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $entries] \
            $group_nominal_earliest $group_nominal_latest $group_earliest $group_latest]
    }
    set skew [expr {$latest - $earliest}]
    flat_say [format "%s insertion delay %.3f ns at %s (at most %.1f)" $clock $latest $latest_pin $insertion_limit]
    flat_say [format "%s skew %.3f ns, earliest at %s (at most %.1f)" $clock $skew $earliest_pin $skew_limit]
    flat_say [format "%s spread without derating %.3f ns, from %s to %s (not judged)" $clock \
        [expr {$nominal_latest - $nominal_earliest}] $nominal_earliest_pin $nominal_latest_pin]
    if {$latest > $insertion_limit} {
        lappend flat_failures [format "%s insertion delay %.3f ns" $clock $latest]
    }
    if {$skew > $skew_limit} {
        lappend flat_failures [format "%s skew %.3f ns" $clock $skew]
    }
}

# Compare each macro clock with its interface registers
# The interface registers launch the macro's inputs or capture its read
# data. The advance is their mean late arrival less the macro's own.
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ $macro_pattern" *]
if {![llength $macros]} {
    lappend flat_failures "no macro matches $macro_pattern"
}
set worst_advance -1e9
foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin ""
    foreach pin [get_pins $name/*] {
        foreach candidate [dict keys $late_arrivals] {
            if {[dict exists $late_arrivals $candidate [get_full_name $pin]]} {
                set clock $candidate
                set clock_pin [get_full_name $pin]
            }
        }
    }
    if {$clock_pin eq ""} {
        lappend flat_failures "$name has no clock pin that a clock reaches"
        continue
    }
    set macro_late [dict get $late_arrivals $clock $clock_pin]
    set inputs [get_pins -quiet -filter "direction == input" $name/*]
    set outputs [get_pins -quiet -filter "direction == output" $name/*]
    set neighbours {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                         [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        if {[get_full_name $cell] eq $name} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[dict exists $late_arrivals $clock [get_full_name $pin]]} {
                lappend neighbours [dict get $late_arrivals $clock [get_full_name $pin]]
            }
        }
    }
    if {![llength $neighbours]} {
        lappend flat_failures "$name has no interface register on $clock"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}]
    set advance [expr {$mean - $macro_late}]
    flat_say [format "macro %s: clock %.3f ns, %d interface registers at %.3f ns on average, advance %.3f ns" \
        $name $macro_late [llength $neighbours] $mean $advance]
    if {$advance > $worst_advance} {
        set worst_advance $advance
        set worst_macro $name
    }
}
if {[info exists worst_macro]} {
    flat_say [format "largest macro clock advance %.3f ns at %s (at most %.1f)" $worst_advance $worst_macro $macro_advance_limit]
    if {$worst_advance > $macro_advance_limit} {
        lappend flat_failures [format "macro clock advance %.3f ns at %s" $worst_advance $worst_macro]
    }
}

# Give the verdict
if {$flat_stage eq "place"} {
    flat_say "note: placed netlists, no clock tree and [expr {$top_spef eq "" ? "no" : "estimated"}] parasitics, so these figures are not final"
}
foreach failure $flat_failures {
    flat_say "fail: $failure"
}
if {[llength $flat_failures]} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
exit 0
