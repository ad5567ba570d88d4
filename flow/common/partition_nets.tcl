# Wires of the nets on a hardened partition's pins
#
# Most of the partition's pins in the top lie where no routing track crosses
# their centre (DRT-0419 at the first detailed route, which finds them an
# access point off the tracks). A detailed route of an ECO round on the
# routed top can then stop with DRT-1231, a pin without access point, on
# such a pin of a net that the round did not touch: in the top of run
# mend_5 at u_port1/beat_data[51], once nets beside it had to be routed
# again. Taking the wires off every signal net on a partition pin ahead of
# the incremental global route has those nets routed whole again, as the
# first detailed route routed them. Clock nets keep their wires, so that
# the partitions' clock arrival stays as the clock ECO left it.
#
# The partitions are the masters whose abstract LEF lies in PCE_PARTITION;
# a level without that setting has none, and nothing changes.
proc pce_free_partition_nets {} {
    if {![info exists ::env(PCE_PARTITION)]} {
        return 0
    }
    set masters [lmap lef [glob -nocomplain -directory $::env(PCE_PARTITION) *.lef] {
        file rootname [file tail $lef]
    }]
    set freed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set freed [$net getName] 1
            }
        }
    }
    return [dict size $freed]
}
