# Block top macro placement

proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 932 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Stack the partitions east of the buffer strip, port 0 at the south
set partition [[ord::get_db] findMaster pce_port]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set partition_left [expr {$core_left + $::env(PCE_PORT_BUFFER_STRIP)}]
foreach number {0 1 2 3} {
    set inst [find_macro "u_port$number" pce_port]
    set y [expr {$core_bottom + $number * ($partition_height + $::env(PCE_PARTITION_CHANNEL))}]
    place_macro -macro_name [$inst getName] -location [list $partition_left $y] -orientation R0 -exact
}

# Stand the burst buffer memories on end in two pairs
# In R90 the pins face east, in MXR90 west, so each pair faces the common
# channel between its macros. Bank 0 is the north pair and bank 1 the south.
# place_macro keeps the unturned outline, so these are placed in the
# database, where the location is the lower left corner of the turned box.
set memory [[ord::get_db] findMaster $::env(PCE_SRAM)]
set memory_width [ord::dbu_to_microns [$memory getHeight]]
set memory_height [ord::dbu_to_microns [$memory getWidth]]
set band_left [expr {$core_left + $partition_width + $::env(PCE_STRIP_GAP)}]
set west_x [expr {$band_left + $::env(PCE_BAND_WIDTH)}]
set east_x [expr {$west_x + $memory_width + $::env(PCE_PAIR_CHANNEL)}]
set north_y [expr {$core_top - $memory_height}]
set south_y $core_bottom

foreach {pattern x y orientation} [list \
    *u_bank0_low?u_macro $west_x $north_y R90 \
    *u_bank0_high?u_macro $east_x $north_y MXR90 \
    *u_bank1_low?u_macro $west_x $south_y R90 \
    *u_bank1_high?u_macro $east_x $south_y MXR90] {
    set inst [find_macro $pattern $::env(PCE_SRAM)]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts [format "macros: %s at %.2f %.2f %s" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
    }
}
