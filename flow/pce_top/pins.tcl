# Block top pins

source $::env(PCE_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set track 0.42
set core [$block getCoreArea]

# Place each MAC group beside its partition's MAC pins
foreach number {0 1 2 3} {
    set inst [$block findInst u_port$number]
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {[string match mac_* [[$iterm getMTerm] getName]]} {
            set y [ord::dbu_to_microns [[$iterm getBBox] yMin]]
            if {$low eq "" || $y < $low} { set low $y }
            if {$high eq "" || $y > $high} { set high $y }
        }
    }
    set group [port_bits [list mac${number}_valid mac${number}_sof mac${number}_eof mac${number}_bytes* mac${number}_error mac${number}_data*]]
    place_pin_row $group west [expr {$low - 2.0}] [expr {$high + 2.0}] {Metal3} $track
}

# Place the AXI master, clock and reset on the east edge between the memory pairs
# Each pair is told by its centre against the core's middle, since the south
# pair stands a little above the core's lower edge.
set core_middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]
set south_top ""
set north_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PCE_SRAM) && [string match *u_bank* [$inst getName]]} {
        set box [$inst getBBox]
        set top [ord::dbu_to_microns [$box yMax]]
        set bottom [ord::dbu_to_microns [$box yMin]]
        if {($top + $bottom) / 2.0 < $core_middle} {
            if {$south_top eq "" || $top > $south_top} { set south_top $top }
        } elseif {$north_bottom eq "" || $bottom < $north_bottom} {
            set north_bottom $bottom
        }
    }
}
if {$south_top eq "" || $north_bottom eq "" || $north_bottom <= $south_top + 300.0} {
    utl::error FLW 934 "no 300 um gap between the memory pairs for the AXI pins (south top $south_top, north bottom $north_bottom)"
}
set axi [port_bits {core_clk core_rst_n axi_aw* axi_w* axi_b*}]
set middle [expr {($south_top + $north_bottom) / 2.0}]
puts [format "pins: AXI, clock and reset from %.2f to %.2f um, between the pairs at %.2f and %.2f um" \
    [expr {$middle - 150.0}] [expr {$middle + 150.0}] $south_top $north_bottom]
place_pin_row $axi east [expr {$middle - 150.0}] [expr {$middle + 150.0}] {Metal3 Metal5} $track

# Place the ring and the scan pins over the band, clear of the memories
set partition [[ord::get_db] findMaster pce_port]
set band_left [expr {[ord::dbu_to_microns [$core xMin]] + [ord::dbu_to_microns [$partition getWidth]] + $::env(PCE_STRIP_GAP)}]
set band_right [expr {$band_left + $::env(PCE_BAND_WIDTH)}]
set ring [port_bits {ring_clk ring_rst_n ring_in_* ring_out_*}]
place_pin_row $ring north [expr {$band_left + 10.0}] [expr {$band_right - 10.0}] {Metal2 Metal4} 0.48
set scan [port_bits {scan_en scan_mode scan_in* scan_out*}]
place_pin_row $scan south [expr {$band_left + 10.0}] [expr {$band_right - 10.0}] {Metal2 Metal4} 0.48

# Check that every port has a place
set left {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend left [$bterm getName]
    }
}
if {$left ne {}} {
    utl::error FLW 933 "ports without a place: $left"
}
