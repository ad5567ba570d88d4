# Flat block session

# Report progress and failures
# The caller sets flat_tag (the prefix of progress lines) and flat_check (the
# name in the verdict line) before it sources this file.
proc flat_say {message} {
    puts "$::flat_tag: $message"
}

proc flat_stop {message} {
    flat_say $message
    puts "$::flat_check FAIL"
    exit 1
}

set flat_failures {}

# Read the settings
proc flat_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flat_stage [flat_setting PCE_CROSS_STAGE final]
set flat_mode [flat_setting PCE_MODE func]
set flat_corner [flat_setting PCE_CORNER slow_1p08V_125C]
set flat_instances [flat_setting PCE_PORT_INSTANCES {u_port0 u_port1 u_port2 u_port3}]
set flat_sram [flat_setting PCE_SRAM RM_IHPSG13_1P_256x64_c2_bm_bist]
set lib_dir [flat_setting PCE_LIB_DIR build/platform/ihp-sg13g2/lib]
set top_netlist [flat_setting PCE_TOP_NETLIST]
set port_netlist [flat_setting PCE_PORT_NETLIST]
set top_spef [flat_setting PCE_TOP_SPEF]
set port_spef [flat_setting PCE_PORT_SPEF]
set top_sdc [flat_setting PCE_TOP_SDC flow/constraints/pce_top.sdc]
set unannotated_limit_pct [flat_setting PCE_UNANNOTATED_PCT 0.1]
if {$flat_stage ni {final place}} {
    flat_stop "unknown stage '$flat_stage', expected final or place"
}
if {$flat_mode ni {func shift}} {
    flat_stop "unknown mode '$flat_mode', expected func or shift"
}
flat_say "stage $flat_stage, mode $flat_mode, corner $flat_corner"

# Pick the Liberty files of the corner
# The memory's fast view is characterized at -55 C, the cells' at -40 C.
set corner_libs {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C.lib %s_slow_1p08V_125C.lib}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C.lib %s_fast_1p32V_m55C.lib}
}
if {![dict exists $corner_libs $flat_corner]} {
    flat_stop "unknown corner '$flat_corner', expected one of [dict keys $corner_libs]"
}
set libs {}
foreach name [dict get $corner_libs $flat_corner] {
    lappend libs [file join $lib_dir [format $name $flat_sram]]
}

# Check that every input can be read
if {$top_netlist eq "" || $port_netlist eq ""} {
    flat_stop "PCE_TOP_NETLIST and PCE_PORT_NETLIST must name the netlists of both levels"
}
if {$flat_stage eq "final" && ($top_spef eq "" || $port_spef eq "")} {
    flat_stop "a final run needs the parasitics of both levels (PCE_TOP_SPEF and PCE_PORT_SPEF)"
}
if {($top_spef eq "") != ($port_spef eq "")} {
    flat_stop "parasitics were given for one level only"
}
foreach file [concat $libs [list $top_netlist $port_netlist $top_sdc] [lsearch -all -inline -not [list $top_spef $port_spef] {}]] {
    if {![file readable $file]} {
        flat_stop "cannot read $file"
    }
}
foreach file [list $top_netlist $port_netlist $top_spef $port_spef] {
    if {$file ne ""} {
        flat_say "input $file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M}])"
    }
}

# Read the libraries and both netlists
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        flat_stop "cannot read $lib: $message"
    }
}
foreach netlist [list $port_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        flat_stop "cannot read $netlist: $message"
    }
}

# Link the top with the partition in place
# The linker leaves the design unlinked, with warnings only, when a module
# or cell is missing and black boxes are refused, so its report is searched.
flat_say "linking pce_top"
set link_failed [catch {with_output_to_variable link_report { link_design -no_black_boxes pce_top }} message]
if {$link_failed || [regexp -line {^.*not found.*$} $link_report missing] || [catch {get_cells *}]} {
    if {$link_failed} {
        flat_stop "pce_top does not link: $message"
    }
    if {[info exists missing]} {
        flat_stop "pce_top does not link: [string trim $missing]"
    }
    flat_stop "pce_top does not link"
}

# Check the partition instances
set placed_ports [lsort [lmap cell [get_cells -quiet -filter "ref_name == pce_port" *] { get_full_name $cell }]]
foreach instance $flat_instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        flat_stop "partition instance $instance is not in pce_top"
    }
    if {[get_property $cell ref_name] ne "pce_port" || ![get_property $cell is_hierarchical]} {
        flat_stop "$instance is not linked to the partition netlist"
    }
}
if {$placed_ports ne [lsort $flat_instances]} {
    flat_stop "pce_top places [llength $placed_ports] partitions ($placed_ports), the run names $flat_instances"
}
set leaf_cells [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
flat_say "linked [llength $leaf_cells] cells, partitions $flat_instances"

# Read the parasitics of each level
# The sign-off extraction writes a flat layout's names with | as the divider
# when they hold a slash, so the divider is taken from each file.
proc spef_divider {file} {
    set stream [open $file r]
    set divider /
    while {[gets $stream line] >= 0 && ![string match "\\*D_NET*" $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $stream
    return $divider
}

# Read the top's file first. A partition's file read after it joins each
# crossing net at the partition pin, while in the other order the top's file
# replaces the net and leaves the partition's loads without parasitics.
proc read_level_parasitics {} {
    set reads [list [list $::top_spef ""]]
    foreach instance $::flat_instances {
        lappend reads [list $::port_spef $instance]
    }
    foreach read $reads {
        lassign $read file instance
        set options [expr {$instance eq "" ? {} : [list -path $instance]}]
        sta::set_path_divider [spef_divider $file]
        set failed [catch {read_spef {*}$options $file} message]
        sta::set_path_divider /
        if {$failed} {
            flat_stop "cannot read $file[expr {$instance eq "" ? "" : " for $instance"}]: $message"
        }
    }
}

# Name the level of a pin
proc pin_level {name} {
    foreach instance $::flat_instances {
        if {[string match "$instance/*" $name]} {
            return $instance
        }
    }
    return pce_top
}

if {$top_spef ne ""} {
    flat_say "reading parasitics, the partition's once for each of $flat_instances"
    read_level_parasitics
} else {
    flat_say "note: no parasitics, so wire delays are left out"
}

# Count the nets without parasitics
# A driver with no net, such as a dummy load of the clock tree, is not
# counted.
proc driver_has_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net ne "" && $net ne "NULL"}]
}

if {$top_spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set section ""
    set driver ""
    set missing_drivers {}
    set partial_drivers {}
    set edge_drivers {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            set section [expr {$partial eq "" ? "missing" : "partial"}]
        } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
            lappend ${section}_drivers $driver
        } elseif {[regexp {^  (\S.*)$} $line -> load] && [pin_level $load] ne [pin_level $driver]} {
            lappend edge_drivers $driver
        }
    }
    set unannotated {}
    set netless 0
    foreach driver [lsort -unique [concat $missing_drivers $partial_drivers]] {
        if {[driver_has_net $driver]} {
            lappend unannotated $driver
        } else {
            incr netless
        }
    }
    set net_count [llength [get_nets -hierarchical -quiet *]]
    set unannotated_pct [expr {$net_count ? 100.0 * [llength $unannotated] / $net_count : 100.0}]
    flat_say [format "parasitics: %d nets, %d drivers without, %d partly without (%d of them across a partition pin)" \
        $net_count [llength $missing_drivers] [llength $partial_drivers] [llength [lsort -unique $edge_drivers]]]
    flat_say "parasitics: $netless of those drive no net and are not counted"
    flat_say [format "unannotated share %.3f%% (at most %s%%)" $unannotated_pct $unannotated_limit_pct]
    if {$unannotated_pct > $unannotated_limit_pct} {
        flat_say "unannotated, for example: [lrange $unannotated 0 4]"
        lappend flat_failures [format "%.3f%% of the nets have no or partial parasitics" $unannotated_pct]
    }
}

# Read the top constraints in the mode
# After the tree the constraints measure the mean clock arrival, so the
# clocks are propagated first, as in a sign-off run of the top.
set ::SIGNOFF_MODE $flat_mode
if {$flat_stage eq "final"} {
    set ::clock_tree_built 1
}
flat_say "reading $top_sdc in mode $flat_mode"
if {[catch {read_sdc $top_sdc} message]} {
    flat_stop "cannot read $top_sdc: $message"
}
if {![llength [all_clocks]]} {
    flat_stop "$top_sdc defines no clock"
}

# Set up the analysis
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$flat_stage eq "final"} {
    set_propagated_clock [all_clocks]
    flat_say "clocks propagated through the built trees"
}

# Read the parasitics again after the constraints
# The timer keeps the reduced wire models that the mean arrival asked for,
# and a load set later reaches them only through a fresh read.
if {$top_spef ne "" && $flat_stage eq "final"} {
    read_level_parasitics
}
