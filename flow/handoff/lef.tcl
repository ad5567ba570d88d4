# Hand-off abstract of the block

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set lef $::env(PCE_HANDOFF_DIR)/$design.lef
read_db $::env(PCE_HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [format %.3f [expr {$value / $::unit}]]
}

# Write the abstract with every occupied layer obstructed
write_abstract_lef -bloat_occupied_layers $lef.bloated

# Collect the pin shapes by layer
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Cut the pins out of each layer's obstruction
# The bloated abstract obstructs the whole block, over the pins as well,
# among them the supply straps that the chip grid connects to. The block is
# cut into horizontal slabs at every pin's edges, and each slab obstructed
# outside the pins that cross it.
proc cut_out {holes} {
    global die
    set levels [list [$die yMin] [$die yMax]]
    foreach hole $holes {
        lappend levels [lindex $hole 1] [lindex $hole 3]
    }
    set levels [lsort -integer -unique $levels]
    set slabs {}
    foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole left low right high
            if {$low <= $bottom && $high >= $top} {
                lappend spans [list $left $right]
            }
        }
        set open {}
        set start [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$left > $start} {
                lappend open [list $start $left]
            }
            set start [expr {max($start, $right)}]
        }
        if {$start < [$die xMax]} {
            lappend open [list $start [$die xMax]]
        }
        # Join a slab to the one below when their openings match
        if {[llength $slabs] && [lindex $slabs end 2] eq $open && [lindex $slabs end 1] == $bottom} {
            lset slabs end 1 $top
        } else {
            lappend slabs [list $bottom $top $open]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab bottom top open
        foreach span $open {
            lappend rects "     RECT  [microns [lindex $span 0]] [microns $bottom] [microns [lindex $span 1]] [microns $top] ;"
        }
    }
    return $rects
}
set cuts {}
dict for {layer holes} $pins {
    dict set cuts $layer [cut_out $holes]
    puts "handoff: $layer obstructed in [llength [dict get $cuts $layer]] rectangles around [llength $holes] pin shapes"
}

# Replace those layers' obstructions
set handle [open $lef.bloated]
set lines [split [read $handle] "\n"]
close $handle
set result {}
set section ""
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
        set layer ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend result $line
        if {[dict exists $cuts $layer]} {
            lappend result {*}[dict get $cuts $layer]
            dict set cuts $layer {}
        }
        continue
    }
    if {$section eq "obs" && [dict exists $cuts $layer] && [regexp {^\s*RECT\s} $line]} {
        continue
    }
    lappend result $line
}
dict for {layer rects} $cuts {
    if {[llength $rects]} {
        error "lef.tcl: the abstract has no obstruction on $layer, which holds pins"
    }
}
set handle [open $lef w]
puts -nonewline $handle [join $result "\n"]
close $handle
file delete $lef.bloated
puts "handoff: abstract $design.lef written"
