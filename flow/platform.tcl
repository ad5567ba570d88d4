# Run-time platform copy

lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh flow/platform.tcl SOURCE_PLATFORM_DIR TARGET_PLATFORM_DIR"
    exit 2
}
if {![file isdirectory $source]} {
    puts stderr "platform: no platform at $source"
    exit 1
}

# The current memory release withdraws this shape for yield.
set withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist

# Start from an empty copy
puts "platform: copying $source to $target"
file delete -force $target
file mkdir $target

proc copy_tree {from to skip} {
    foreach path [lsort [glob -nocomplain -directory $from *]] {
        set name [file tail $path]
        if {[string match "${skip}*" $name]} {
            puts "platform: leaving out [file join [file tail $from] $name]"
            continue
        }
        if {[file isdirectory $path]} {
            file mkdir [file join $to $name]
            copy_tree $path [file join $to $name] $skip
        } else {
            file copy [file normalize $path] [file join $to $name]
        }
    }
}
copy_tree $source $target $withdrawn

# List the memories that are left
set memories {}
foreach lef [lsort [glob -directory [file join $target lef] RM_IHPSG13_*.lef]] {
    set name [file rootname [file tail $lef]]
    foreach view [list lib/${name}_slow_1p08V_125C.lib lib/${name}_typ_1p20V_25C.lib gds/$name.gds verilog/$name.v] {
        if {![file exists [file join $target $view]]} {
            puts stderr "platform: memory $name has no $view"
            exit 1
        }
    }
    lappend memories $name
}
set out [open [file join $target memories.mk] w]
puts $out "# Memories of the current release"
puts $out "export PCE_MEMORIES = [join $memories { }]"
close $out
puts "platform: [llength $memories] memories listed, $withdrawn withdrawn"

# Restate the memories' output load limit in picofarads
# Their Liberty gives max_capacitance in farads (6.4e-14) under a picofarad
# unit, which the resizer reads as zero and stops on (RSZ-0169). The load
# tables of the same pins end at 0.064 pF.
foreach lib [lsort [glob -directory [file join $target lib] RM_IHPSG13_*.lib]] {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count 0
    while {[regexp {max_capacitance\s*:\s*"([0-9.]+)e-1([0-9])"} $text match mantissa exponent]} {
        set picofarads [format %.4g [expr {$mantissa * pow(10, 12 - (10 + $exponent))}]]
        set text [string map [list $match "max_capacitance : \"$picofarads\""] $text]
        incr count
    }
    if {$count} {
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
        puts "platform: [file tail $lib] load limit restated in pF"
    }
}

# Put the tracks on the cells' grid
# The stock tracks of Metal1 to Metal5 miss the 0.48 um site width and the
# 0.42 um row pitch, which slows the detailed router.
# TopMetal1 takes 1.64 um of width and 1.64 um of space, so its tracks are
# 3.28 um apart rather than the 2.28 um that the LEF's PITCH gives. On the
# closer tracks global routing counted 44% too many, and the detailed router
# of the partition spent over 30 minutes of one pass on 181 spacing and short
# markers on that layer (port_route_3).
set out [open [file join $target make_tracks.tcl] w]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $out "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42"
}
puts $out "make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28"
puts $out "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0"
close $out

# Reserve more of the lower layers in global routing
# Crowding Metal2 slows detailed routing most, so it keeps two thirds of its
# tracks free and Metal3 half.
set out [open [file join $target fastroute.tcl] w]
puts $out {set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15}
puts $out {set_global_routing_layer_adjustment Metal2 0.65}
puts $out {set_global_routing_layer_adjustment Metal3 0.5}
puts $out {set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)}
close $out

# Check that nothing of the withdrawn macro is left
set left [exec find $target -name "${withdrawn}*"]
if {$left ne ""} {
    puts stderr "platform: withdrawn macro still present: $left"
    exit 1
}
puts "platform: done"
