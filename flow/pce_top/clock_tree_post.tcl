# After the top's clock tree

# Pull the gated branches forward
# The tree builder put the band and merge registers behind clock gates
# 0.4 to 0.5 ns after the free registers, which took the block past its skew
# limit against the partitions' flops. Each gate whose registers arrive late
# is moved up the tree, one buffer stage at a time, while that brings its
# registers nearer the free ones and the new net keeps the fanout limit.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc slow_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set values {}
    dict for {clock corners} $times {
        dict for {corner time} $corners {
            if {$corner eq "slow"} {
                lappend values $time
            }
        }
    }
    if {$values eq {}} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

proc gated_registers {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set out [$inst findITerm X]
        if {$depth < 12 && $out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend found {*}[gated_registers [$out getNet] [expr {$depth + 1}]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found $iterm
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set time [slow_arrival $iterm]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Find the free registers and the gates
set gates {}
set free {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*core_clk_regs [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
                lappend free $iterm
            }
        }
    }
}
set target [mean_arrival $free]
puts [format "clock: %d free registers at %.3f ns mean, %d gates" [llength $free] [sta::time_sta_ui $target] [llength $gates]]

set moves 0
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set registers [gated_registers [[$gate findITerm GCLK] getNet]]
    if {$registers eq {}} {
        continue
    }
    for {set step 0} {$step < 6} {incr step} {
        set late [expr {[mean_arrival $registers] - $target}]
        set net [$clock_pin getNet]
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        set stage [expr {[slow_arrival $clock_pin] - [slow_arrival [[$driver getInst] findITerm A]]}]
        if {$late < 0.6 * $stage || [llength [$parent getITerms]] - 1 >= 8 || [llength [$net getITerms]] <= 2} {
            break
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        incr moves
    }
    puts [format "clock: %s registers %d late by %.3f ns" [$gate getName] [llength $registers] \
        [sta::time_sta_ui [expr {[mean_arrival $registers] - $target}]]]
}
puts "clock: $moves gate moves"

source $::env(PCE_FLOW)/common/clock_tree_post.tcl
