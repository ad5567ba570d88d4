# Legalize only the cells that a change added or resized
# Every other cell is held where it stands (LOCKED) while the legalizer
# places the rest, and is PLACED again after it. In run mend_7 the
# partition's first round, legalized whole, moved the cells by 2.2 um on
# average, 3,411 nets were routed again and the global route overflowed;
# routed round that overflow, one net of the drain came out at 0.418 pF and
# -1.684 ns of setup.
proc pce_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc pce_legalize_changed {masters} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    return [llength $held]
}
