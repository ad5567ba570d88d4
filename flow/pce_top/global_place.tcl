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

# Set each scan-out gate beside its port buffer
# The gate's output is constant under the functional case analysis, so no
# repair buffers its net, and from the chain's last flop it drove 661 fF to
# the south edge (top_route_5). Beside the port, the long wire is the last
# flop's own output, which repair_design buffers.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match scan_out_gate_* [$inst getName]]} {
        continue
    }
    set target ""
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load getInst] ne $inst} {
            set target [$load getInst]
        }
    }
    if {$target eq ""} {
        foreach bterm [[[$inst findITerm X] getNet] getBTerms] {
            set box [$bterm getBBox]
            set target [list [$box xMin] [$box yMin]]
        }
    } else {
        set target [$target getLocation]
    }
    if {$target eq ""} {
        utl::error FLW 935 "[$inst getName] drives neither a port buffer nor a port"
    }
    lassign $target x y
    set core_box [$block getCoreArea]
    set x [expr {max([$core_box xMin], min($x, [$core_box xMax] - [ord::microns_to_dbu 5.0]))}]
    set y [expr {max([$core_box yMin], min($y, [$core_box yMax] - [ord::microns_to_dbu 5.0]))}]
    $inst setLocation $x $y
    incr gates_moved
}
puts "scan: $gates_moved scan-out gates set beside their ports"

# Set each macro's tie cells beside its pins
# The placer left the burst buffer memories' ties up to 845 um from their
# pins, so tied inputs such as A_BM[34] broke the slew limit at the fast
# corner (top_route_5). Each tie goes just outside the halo, facing its pin.
set halo [ord::microns_to_dbu [expr {$::env(PCE_MACRO_HALO) + 1.0}]]
set ties_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set pin $load
            }
        }
    }
    if {$pin eq ""} {
        continue
    }
    set macro [[$pin getInst] getBBox]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
        south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    switch $side {
        west { set x [expr {[$macro xMin] - $halo - [[$inst getMaster] getWidth]}] }
        east { set x [expr {[$macro xMax] + $halo}] }
        south { set y [expr {[$macro yMin] - $halo - [[$inst getMaster] getHeight]}] }
        north { set y [expr {[$macro yMax] + $halo}] }
    }
    $inst setLocation $x $y
    incr ties_moved
}
puts "place: $ties_moved tie cells set beside their macro pins"

# Buffer the scan mode net to the fanout limit
# Case analysis holds scan_mode in both modes, so repair_design left its net
# unbuffered from the port to the reset multiplexers, the scan-out gates and
# the partitions, at up to 3.6 ns of slew at the slow corner (top_route_5).
# The case analysis is lifted for this one repair, as for scan_en.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
read_sdc $::env(PCE_SDC)
global_connect
