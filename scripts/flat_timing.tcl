# Flat timing of the block

set flat_tag flat_timing
set flat_check "FLAT TIMING"
source [file join [file dirname [info script]] flat_session.tcl]

# Note the ideal clocks before the tree
if {$flat_stage eq "place"} {
    flat_say "note: placed netlists have no clock tree yet, so the clocks are ideal"
}

# List the worst paths, each with its levels
proc list_paths {ends check count} {
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set start [get_full_name [[[$end path] start_path] pin]]
        set finish [get_full_name [$end pin]]
        flat_say [format "  %s %8.3f ns  %s -> %s  (%s to %s)" $check [sta::time_sta_ui [$end slack]] \
            $start $finish [pin_level $start] [pin_level $finish]]
    }
}

# Report the worst slack over the flattened block
set path_count [flat_setting PCE_PATH_COUNT 5]
foreach {side check} {max setup min hold} {
    flat_say "timing $check paths"
    set worst [worst_slack -$side]
    if {$worst > 1e6} {
        lappend flat_failures "no $check path is timed"
        continue
    }
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    flat_say [format "worst %s slack %.3f ns, total negative %.3f ns, %d endpoints violated" $check $worst $total $violations]
    list_paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] \
        $check $path_count
    if {$worst < 0} {
        lappend flat_failures [format "%s slack %.3f ns" $check $worst]
    }
}

# Report the worst paths across a partition edge
set edge_pins {}
foreach instance $flat_instances {
    lappend edge_pins {*}[get_pins $instance/*]
}
flat_say "paths through the [llength $edge_pins] partition pins"
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $edge_pins -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        lappend flat_failures "no $check path crosses a partition edge"
        continue
    }
    list_paths $ends $check $path_count
    set worst_end [lindex $ends 0]
    flat_say [format "worst %s slack across a partition edge %.3f ns" $check [sta::time_sta_ui [$worst_end slack]]]
    report_checks -path_delay $side -through $edge_pins -to [$worst_end pin] -fields {slew cap fanout} -digits 3
}

# Give the verdict
if {$flat_stage eq "place"} {
    flat_say "note: placed netlists, ideal clocks and [expr {$top_spef eq "" ? "no" : "estimated"}] parasitics, so these figures are not final"
}
foreach failure $flat_failures {
    flat_say "fail: $failure"
}
if {[llength $flat_failures]} {
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS"
exit 0
