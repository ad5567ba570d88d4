# Pin placement procedures

# Bits of the ports that match each pattern, in the order given and LSB first
proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {$matched eq {}} {
            utl::error FLW 910 "no port matches $pattern"
        }
        foreach name [lsort -dictionary $matched] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# Place pins in a row along one die edge, spread evenly between two positions
# Pins that follow each other take the layers in turn at one position, and
# positions are whole tracks apart, at most four.
proc place_pin_row {names edge low high layers track} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set layer_count [llength $layers]
    set positions [expr {($count + $layer_count - 1) / $layer_count}]
    set tracks [expr {min(4, int(($high - $low) / ($positions * $track)))}]
    if {$tracks < 1} {
        utl::error FLW 911 "$count pins do not fit on the $edge edge between $low and $high"
    }
    set pitch [expr {$tracks * $track}]
    set start [expr {($low + $high - ($positions - 1) * $pitch) / 2.0}]
    set start [expr {round($start / $track) * $track}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index / $layer_count) * $pitch}]
        set layer [lindex $layers [expr {$index % $layer_count}]]
        switch $edge {
            west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + 0.5}] $along] }
            east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.5}] $along] }
            south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + 0.5}]] }
            north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - 0.5}]] }
        }
        if {$edge in {west east}} {
            set size {1.0 0.2}
        } else {
            set size {0.2 1.0}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}
