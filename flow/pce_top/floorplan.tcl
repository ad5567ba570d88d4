# Block top floorplan

source $::env(PCE_FLOW)/common/outline.tcl

# Replace flops with scan flops before the power grid
scan_replace

# Remove the synthesis buffers before measuring the cells
remove_buffers

# Size the block from the placed partition
set partition [[ord::get_db] findMaster pce_port]
if {$partition eq "NULL"} {
    utl::error FLW 930 "no pce_port view"
}
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set site [find_site $::env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set west [to_pitch $::env(PCE_WEST_MARGIN) $site_width]
set edge [to_pitch $::env(PCE_EDGE_MARGIN) $row_height]
set channel $::env(PCE_PARTITION_CHANNEL)
set buffer_strip $::env(PCE_PORT_BUFFER_STRIP)
if {abs($buffer_strip - [to_pitch $buffer_strip $site_width]) > 1e-6} {
    utl::error FLW 936 "the buffer strip of $buffer_strip um is not a whole number of sites"
}
set core_height [to_pitch [expr {4 * $partition_height + 3 * $channel}] $row_height]
set core_width [to_pitch [expr {$partition_width + $::env(PCE_STRIP_GAP) + $::env(PCE_TOP_STRIP) - $west}] $site_width]
set die_width [expr {$core_width + 2 * $west}]
set die_height [expr {$core_height + 2 * $edge}]
set ::env(CORE_AREA) [list $west $edge [expr {$west + $core_width}] [expr {$edge + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

# Record the derivation
# The strip must hold the top's cells at the partition's utilization beside
# its four memories, and the band, the memory pairs and their channels.
lassign [design_areas] cells macros
set memory [[ord::get_db] findMaster $::env(PCE_SRAM)]
set memory_area [expr {[ord::dbu_to_microns [$memory getWidth]] * [ord::dbu_to_microns [$memory getHeight]]}]
set strip_for_area [expr {($cells / $::env(PCE_UTILIZATION) + 4 * $memory_area) / $core_height}]
set strip_for_macros [expr {$::env(PCE_BAND_WIDTH) + 2 * [ord::dbu_to_microns [$memory getHeight]] + $::env(PCE_PAIR_CHANNEL) + 20.0}]
puts [format "outline: top cells %.0f um2 with scan, four memories %.0f um2" $cells [expr {4 * $memory_area}]]
puts [format "outline: strip %.0f um, %.0f um for the cells and %.0f um for the memories on end" \
    $::env(PCE_TOP_STRIP) $strip_for_area $strip_for_macros]
puts [format "outline: buffer strip %.2f um, %d sites, west of the partitions" $buffer_strip [expr {round($buffer_strip / $site_width)}]]
puts [format "outline: block %.2f x %.2f um, %.3f times as tall as wide" $die_width $die_height [expr {$die_height / $die_width}]]
if {$::env(PCE_TOP_STRIP) < max($strip_for_area, $strip_for_macros)} {
    utl::error FLW 931 "the top strip of $::env(PCE_TOP_STRIP) um is too narrow"
}
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "cell_area_um2 [format %.1f $cells]"
puts $report "macro_area_um2 [format %.1f $macros]"
puts $report "partition_um [format {%.2f %.2f} $partition_width $partition_height]"
puts $report "buffer_strip_um [format %.2f $buffer_strip]"
puts $report "strip_for_area_um [format %.1f $strip_for_area]"
puts $report "strip_for_macros_um [format %.1f $strip_for_macros]"
puts $report "die_um [format {%.2f %.2f} $die_width $die_height]"
puts $report "core_um [format {%.2f %.2f} $core_width $core_height]"
close $report
