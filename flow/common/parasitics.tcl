# Wire parasitics by corner

source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the estimates as sign-off extracts each corner
# Sign-off times the slow corner with its maximum RC, about 1.12 times the
# nominal resistance and capacitance, and the fast corner with its minimum,
# about 0.88 times. A net that the router lengthened then broke the load
# limit at the slow corner only.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach corner $::env(CORNERS) {
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
                continue
            }
            set words [string trim $line]
            foreach option {-resistance -capacitance} {
                set index [lsearch $words $option]
                if {$index >= 0} {
                    lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
                }
            }
            {*}$words -corner $corner
        }
    }
    puts "parasitics: resistance and capacitance scaled by corner for $::env(CORNERS)"
}
