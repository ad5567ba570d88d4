# Before the top's global route

# Set the top's layer reserves
# The floorplan stored the partition's reserves in the database, so the
# top's own are applied again here.
source $::env(PCE_FLOW)/pce_top/fastroute.tcl

# Take the buffers off the MAC ports
# The MAC pins face the partitions' own MAC pins across the west margin,
# which has no rows, so their port buffers were placed east of the
# partitions, and every MAC net crossed its partition twice and overflowed
# global routing there. The partitions buffer these inputs behind their pins.
set mac_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {![string match mac* [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend mac_buffers [$inst getName]
    }
}
puts "route: [llength $mac_buffers] MAC port buffers removed"
if {$mac_buffers ne {}} {
    remove_buffers {*}$mac_buffers
}

# Put antenna cells at the partitions' pins
source $::env(PCE_FLOW)/pce_top/antenna.tcl
