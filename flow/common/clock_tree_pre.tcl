# Clock tree preparation

# Take the memories off the clock net
# The tree builder gives macros a tree of their own, which clocked a memory
# ahead of its interface registers. The memories are hung on the register
# tree once it is built.
set ::pce_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PCE_CLOCK_MACROS)} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 940 "[$inst getName]/A_CLK has no net"
    }
    lappend ::pce_macro_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
    puts "clock: [$inst getName]/A_CLK taken off [$net getName] until the tree is built"
}
