# Placement checks

set stage $::env(PCE_CHECK_STAGE)
set failures 0

proc verdict {item ok detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Count the timer's warnings while the constraints are read
set ::sta_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    lappend ::sta_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
}

# Load the placed design and the constraints as written
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(PCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraints that match nothing
verdict sdc [expr {[llength $::sta_warnings] == 0}] \
    "[llength $::sta_warnings] warnings while reading [file tail $::env(PCE_SDC)] [lrange $::sta_warnings 0 4]"

# Timer warnings of the flow's own stages
set flow_warnings {}
foreach log [lsort [glob -nocomplain -directory $::env(LOG_DIR) {[0-9]_*.log}]] {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
            lappend flow_warnings "[file tail $log]: $line"
        }
    }
    close $handle
}
verdict flow_sta [expr {[llength $flow_warnings] == 0}] \
    "[llength $flow_warnings] timer warnings in the stage logs [lrange $flow_warnings 0 4]"

# Unconstrained endpoints, missing clocks, delays and loops
sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
set first_lines [lrange [split $setup_text "\n"] 0 5]
verdict constrained [expr {$setup_text eq ""}] \
    [expr {$setup_text eq "" ? "check_setup is clean" : [join $first_lines " | "]}]

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name is outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    set symmetry [list [[$inst getMaster] getSymmetryX] [[$inst getMaster] getSymmetryY] [[$inst getMaster] getSymmetryR90]]
    switch [$inst getOrient] {
        R0 {}
        MX { if {![lindex $symmetry 0]} { lappend problems "$name is mirrored without X symmetry" } }
        MY { if {![lindex $symmetry 1]} { lappend problems "$name is mirrored without Y symmetry" } }
        R180 { if {![lindex $symmetry 0] || ![lindex $symmetry 1]} { lappend problems "$name is turned without symmetry" } }
        default { if {![lindex $symmetry 2]} { lappend problems "$name is turned without R90 symmetry" } }
    }
    foreach other $macros {
        if {$other ne $inst && [$other getId] > [$inst getId]} {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
            lappend problems "$name lies on row [$row getName]"
            break
        }
    }
}
verdict macros [expr {$problems eq {}}] \
    [expr {$problems eq {} ? "[llength $macros] macros placed, fixed, inside the core, apart and off the rows" : [join $problems "; "]}]

# Supply pins on supply nets
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {$loose eq {}}] "[llength $loose] supply pins off their nets [lrange $loose 0 4]"

# Grid connectivity of each supply
# Before legalization the cells lie off their rows, so only the grid and the
# fixed macros are traced then.
set grid_options [expr {$stage eq "3_place" ? {} : {-floorplanning}}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set status [catch {check_power_grid -net [$net getName] {*}$grid_options} message]
    verdict grid_[$net getName] [expr {$status == 0}] \
        [expr {$status == 0 ? "every shape and pin joins the grid" : $message}]
}

# Legal standard cells once they are detailed placed
if {$stage eq "3_place"} {
    set status [catch {check_placement -verbose} message]
    verdict legal [expr {$status == 0}] [expr {$status == 0 ? "check_placement is clean" : $message}]
}

# Setup timing at this stage
puts [format "figure wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "figure tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set violators [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts "figure setup_violating_endpoints $violators"

# List the worst paths with their depth in cells
set report [open $::env(REPORTS_DIR)/${stage}_worst_paths.txt w]
puts $report [format "%-9s %-6s %-60s %s" slack cells start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set pins [lreverse [[$path_end path] pins]]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    set ends {}
    foreach pin [list [lindex $pins 0] [lindex $pins end]] {
        if {[$pin instance] ne "NULL"} {
            lappend ends [get_full_name [$pin instance]]
        }
    }
    set cells {}
    foreach pin [lrange $pins 1 end-1] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [get_full_name $inst] ni $cells && [get_full_name $inst] ni $ends} {
            lappend cells [get_full_name $inst]
        }
    }
    puts $report [format "%-9.3f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] [llength $cells] \
        [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
close $report

# Write the placed views that the withdrawn memory check reads
if {$stage eq "3_place"} {
    write_def $::env(RESULTS_DIR)/3_place.def
    write_verilog $::env(RESULTS_DIR)/3_place.v
}

if {$failures} {
    puts "place checks: $failures failed at $stage"
    exit 1
}
puts "place checks: all passed at $stage"
