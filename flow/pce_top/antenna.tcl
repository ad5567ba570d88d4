# Antenna cells at the partitions' pins

# Put a diode beside each partition input and each gate that a partition drives
# The partition's view carries no antenna areas, so a long wire of the top
# into a partition gate, or from a partition to a top gate, passes
# check_antennas while the layout breaks the rule.
# The flow sources this inside a procedure, so the counter is global.
set block [ord::get_db_block]
set ::pce_diodes 0
proc add_diode {net x y} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set inst [odb::dbInst_create [ord::get_db_block] $master "partition_diode_$::pce_diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::pce_diodes
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_port"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [$load getAvgXY] found x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "antenna: $::pce_diodes diodes beside the partitions' pins"

# Legalize them and connect their supplies
global_connect
detailed_placement
check_placement -verbose
