#!/usr/bin/env tclsh
# Withdrawn memory check

proc usage {} {
    puts stderr "usage: check_withdrawn_macro.tcl -macro NAME \[-platform DIR\] FILE..."
    exit 2
}

set macro ""
set platform ""
set files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -macro { set argv [lassign $argv macro] }
        -platform { set argv [lassign $argv platform] }
        default { lappend files $word }
    }
}
if {$macro eq "" || ($files eq {} && $platform eq "")} {
    usage
}

set failures 0
proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Look for the name as a whole word in each netlist and DEF
foreach file $files {
    if {![file readable $file]} {
        verdict 0 $file "missing or unreadable"
        continue
    }
    puts "check_withdrawn: reading $file"
    set handle [open $file]
    set number 0
    set hits {}
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp "(^|\[^A-Za-z0-9_\])$macro\(\[^A-Za-z0-9_\]|$)" $line]} {
            lappend hits "line $number: [string trim $line]"
        }
    }
    close $handle
    if {$number == 0} {
        verdict 0 $file "empty file"
    } elseif {$hits ne {}} {
        verdict 0 $file "[llength $hits] mentions of $macro, first [lindex $hits 0]"
    } else {
        verdict 1 $file "no $macro in $number lines"
    }
}

# Look for any file or list entry of the macro in the platform copy
if {$platform ne ""} {
    if {![file isdirectory $platform]} {
        verdict 0 $platform "no platform copy"
    } else {
        puts "check_withdrawn: reading $platform"
        set found {}
        set pending [list $platform]
        while {$pending ne {}} {
            set pending [lassign $pending folder]
            foreach path [glob -nocomplain -directory $folder *] {
                if {[file isdirectory $path]} {
                    lappend pending $path
                } elseif {[string first $macro [file tail $path]] >= 0} {
                    lappend found $path
                }
            }
        }
        verdict [expr {$found eq {}}] "$platform files" \
            [expr {$found eq {} ? "no file of $macro" : "[llength $found] files of $macro, first [lindex $found 0]"}]
        set list [file join $platform memories.mk]
        if {![file readable $list]} {
            verdict 0 $list "missing memory list"
        } else {
            set handle [open $list]
            set text [read $handle]
            close $handle
            verdict [expr {[string first $macro $text] < 0}] $list "memory list without $macro"
        }
    }
}

if {$failures} {
    puts "check_withdrawn: $failures failed"
    exit 1
}
puts "check_withdrawn: all passed"
