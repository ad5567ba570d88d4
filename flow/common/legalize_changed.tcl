# Legalize only the cells that a change added, resized or moved
# Every other cell is held where it stands (LOCKED) while the legalizer
# places the rest, and is PLACED again after it. A cell that a change moved
# (a clock buffer set beside its one load) keeps its master, but stands
# where the change put it, off the rows' sites, so it is legalized too: in
# run mend_8 the top's first clean-up held such cells and its placement
# check failed (DPL-0033: three overlaps, one cell off its site). In run mend_7 the
# partition's first round, legalized whole, moved the cells by 2.2 um on
# average, 3,411 nets were routed again and the global route overflowed;
# routed round that overflow, one net of the drain came out at 0.418 pF and
# -1.684 ns of setup.
proc pce_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [pce_master_place $inst]
    }
    return $masters
}

# A cell's master and origin
proc pce_master_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

proc pce_legalize_changed {masters} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [pce_master_place $inst]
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
