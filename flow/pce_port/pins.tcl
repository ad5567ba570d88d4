# Port partition pins

source $::env(PCE_FLOW)/common/pins.tcl

# Find the channel mouths between the memories
set tops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PCE_SRAM)} {
        set box [$inst getBBox]
        lappend tops [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}
lassign [lsort -real -index 0 $tops] queue bank_b bank_a
set c1 [list [expr {[lindex $bank_b 1] + 2.0}] [expr {[lindex $bank_a 0] - 2.0}]]
set c2 [list [expr {[lindex $queue 1] + 2.0}] [expr {[lindex $bank_b 0] - 2.0}]]

set track 0.42
set die [[ord::get_db_block] getDieArea]
set die_middle [expr {([ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die yMax]]) / 2.0}]

# Place the MAC word on the west edge
set mac [port_bits {mac_valid mac_sof mac_eof mac_bytes* mac_error mac_data*}]
place_pin_row $mac west [expr {$die_middle - 20.0}] [expr {$die_middle + 20.0}] {Metal3} $track

# Place the drain, main request and data ring at the mouth of C1
set staging [port_bits {beat_token beat_valid beat_data* req_valid req_post req_addr* req_len* req_grant
    port_enable data_base* data_pages* data_read*}]
place_pin_row $staging east {*}$c1 {Metal3 Metal5} $track

# Place the rewrites, responses, record ring, time, configuration, clock and scan at the mouth of C2
set completion [port_bits {rw_valid rw_addr* rw_grant bresp_valid bresp_error record_base* record_slots* record_read*
    time_now* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* core_clk core_rst_n scan_en scan_mode scan_in* scan_out*}]
place_pin_row $completion east {*}$c2 {Metal3 Metal5} $track

# Check that every port has a place
set left {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni [concat $mac $staging $completion]} {
        lappend left [$bterm getName]
    }
}
if {$left ne {}} {
    utl::error FLW 902 "ports without a place: $left"
}
