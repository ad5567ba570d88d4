# Block top rows

set block [ord::get_db_block]
set core [$block getCoreArea]

# Note the orientation of each row before the cut
set orients {}
foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Cut the rows around the macros
source $::env(PCE_FLOW)/common/tapcell.tcl

# Put the rows of the buffer strip back
# The cut takes the partitions' halo on their west side too, which is the
# whole strip. The strip runs the core's height, channels included, and its
# rails join the grid through straps of their own (pdn.tcl).
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set sites [expr {round([ord::microns_to_dbu $::env(PCE_PORT_BUFFER_STRIP)] / double($site_width))}]
set created 0
foreach y [lsort -integer [dict keys $orients]] {
    odb::dbRow_create $block "BUFFER_STRIP_$created" $site [$core xMin] $y [dict get $orients $y] HORIZONTAL $sites $site_width
    incr created
}
puts "rows: $created rows of $sites sites in the buffer strip"
