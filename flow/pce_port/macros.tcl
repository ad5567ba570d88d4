# Port partition macro placement

# Find the partition's memories
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PCE_SRAM) && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one $::env(PCE_SRAM) matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
set bank_a [find_macro "*u_staging?u_bank_a?u_macro"]
set bank_b [find_macro "*u_staging?u_bank_b?u_macro"]
set queue [find_macro "*u_completion?u_queue?u_macro"]

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macro_width [ord::dbu_to_microns [[$bank_a getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$bank_a getMaster] getHeight]]

# Split the height between channels C1 and C2
# The memories' pins are on their south edge in R0. Bank A faces south and
# bank B, mirrored, faces north, both into C1. The queue, mirrored, faces
# north into C2.
set channel [expr {($core_top - $core_bottom - 3 * $macro_height) / 2.0}]
set x [expr {$core_right - $macro_width}]

# Place the memories flush with the east edge
place_macro -macro_name [$bank_a getName] -location [list $x [expr {$core_top - $macro_height}]] -orientation R0 -exact
place_macro -macro_name [$bank_b getName] -location [list $x [expr {$core_bottom + $macro_height + $channel}]] -orientation MX -exact
place_macro -macro_name [$queue getName] -location [list $x $core_bottom] -orientation MX -exact

foreach inst [list $bank_a $bank_b $queue] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] lx ly
    puts [format "macros: %s at %.2f %.2f %s" [$inst getName] [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] [$inst getOrient]]
}
