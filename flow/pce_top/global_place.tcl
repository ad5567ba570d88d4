# After the top's global placement

source $::env(PCE_FLOW)/common/global_place.tcl

# Take the second buffer off the scan pins that only pass a partition's chain
# Such a pin already had its own port buffer. The second one left a net with
# the port's name inside, which write_verilog then joined to the port in a
# loop, so the netlist's partition scan outputs never settled.
set block [ord::get_db_block]
set own_chains {}
foreach {clock chains} $::env(PCE_SCAN_DOMAINS) {
    lappend own_chains {*}$chains
}
set removed 0
foreach inst [$block getInsts] {
    if {![string match scan_port_buffer_* [$inst getName]]} {
        continue
    }
    set port ""
    foreach side {A X} {
        foreach bterm [[[$inst findITerm $side] getNet] getBTerms] {
            set port [$bterm getName]
        }
    }
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction number] || $number in $own_chains} {
        continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set output [expr {$direction eq "out"}]
    if {$output} {
        foreach bterm [$out_net getBTerms] {
            $bterm disconnect
            $bterm connect $in_net
        }
    } else {
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $in_net
            }
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
}
puts "scan: $removed second buffers on partition scan pins removed"
