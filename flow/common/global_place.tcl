# After global placement

# Stitch the scan chains
source $::env(PCE_FLOW)/common/scan_stitch.tcl

# Connect the supply pins of the port buffers
global_connect

# Buffer the scan enable to the fanout limit
# Case analysis holds scan_en constant, and repair_design leaves a constant
# net alone, so it reached every scan flop from one driver. The case
# analysis is lifted for this one repair, and the constraints are read
# again after it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_sdc $::env(PCE_SDC)
global_connect

# Buffer the scan ports that the chains now use
# The ports were buffered before the chains were stitched.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_* [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$buffered"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "scan_port_net_$buffered"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    incr buffered
}
puts "scan: $buffered scan ports buffered"
global_connect
