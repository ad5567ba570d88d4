# Block and partition outlines

# Standard-cell and macro area of the linked design, in um2
proc design_areas {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Partition die size from its areas and the block's shape
# Four partition dies of width w and height h stand in a column with three
# channels and margins at the north and south edges, and the block is the
# west margin, w, the gap and the top strip wide. The block is 1.5 times as
# tall as it is wide, and the partition's core, less its macros, holds its
# cells at the utilization.
proc partition_die {cells macros utilization margin_x margin_y} {
    set needed [expr {$cells / $utilization + $macros}]
    set extra_height [expr {3.0 * $::env(PCE_PARTITION_CHANNEL) + 2.0 * $::env(PCE_EDGE_MARGIN)}]
    set extra_width [expr {$::env(PCE_WEST_MARGIN) + $::env(PCE_STRIP_GAP) + $::env(PCE_TOP_STRIP)}]
    set low 100.0
    set high 5000.0
    for {set step 0} {$step < 60} {incr step} {
        set height [expr {($low + $high) / 2.0}]
        set width [expr {(4.0 * $height + $extra_height) / 1.5 - $extra_width}]
        set core [expr {($width - 2.0 * $margin_x) * ($height - 2.0 * $margin_y)}]
        if {$width <= 2.0 * $margin_x || $core < $needed} {
            set low $height
        } else {
            set high $height
        }
    }
    return [list [expr {(4.0 * $high + $extra_height) / 1.5 - $extra_width}] $high]
}

# Round a length up to a whole number of pitches
proc to_pitch {length pitch} {
    return [expr {ceil($length / $pitch - 1e-6) * $pitch}]
}

# Placement site of the standard cells
proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    utl::error FLW 903 "no site $name"
}
