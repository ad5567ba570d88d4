# Block top constraints

# Mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pce_top.sdc: unknown mode '$mode', expected func or shift"
}

# Clocks
if {$mode eq "func"} {
    set core_period 7.5
} else {
    set core_period 40.0
}
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Scan mode and enable
if {$mode eq "func"} {
    # Hold the test mode low, as in functional operation, so that the internal
    # resets come from their synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
    # Hold the shift enable low, so that every flop takes its functional input
    # and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Hold the test mode high, as through load, capture and unload, so that
    # the internal resets follow the reset pins.
    set_case_analysis 1 [get_ports scan_mode]
    # Hold the shift enable high, so that every flop takes its scan input and
    # every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set mac_inputs [get_ports {mac0_* mac1_* mac2_* mac3_*}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set resets [get_ports {core_rst_n ring_rst_n}]
set scan_controls [get_ports {scan_en scan_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18]}]
set ring_scan_input [get_ports {scan_in[19]}]
set ring_scan_output [get_ports {scan_out[19]}]

# Drivers and loads
# The views for the chip are written without drivers, because the timing
# model would count the clock driver into every arc.
if {![info exists ::env(PCE_ABSTRACT)] || $::env(PCE_ABSTRACT) ne "1"} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X $mac_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $axi_inputs
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X $ring_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $resets
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $scan_controls $core_scan_inputs $ring_scan_input]
}
set_load 0.020 $axi_outputs
set_load 0.010 $ring_outputs
set_load 0.010 [concat $core_scan_outputs $ring_scan_output]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# MAC receive words, from the adjacent MACs
set_input_delay {*}$core_reference -max 3.0 $mac_inputs
set_input_delay {*}$core_reference -min 0.0 $mac_inputs

# AXI4 write master, to the fabric across the die
set_input_delay {*}$core_reference -max 3.8 $axi_inputs
set_input_delay {*}$core_reference -min 0.0 $axi_inputs
set_output_delay {*}$core_reference -max 3.8 $axi_outputs
set_output_delay {*}$core_reference -min 0.0 $axi_outputs

# Register ring
set_input_delay {*}$ring_reference -max 18.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 18.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# Scan, from and to the tester
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_reference -max $scan_budget [concat $scan_controls $core_scan_inputs]
set_input_delay {*}$core_reference -min 0.0 [concat $scan_controls $core_scan_inputs]
set_output_delay {*}$core_reference -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] $ring_scan_input
set_input_delay {*}$ring_reference -min 0.0 $ring_scan_input
set_output_delay {*}$ring_reference -max [expr {0.4 * $ring_period}] $ring_scan_output
set_output_delay {*}$ring_reference -min 0.0 $ring_scan_output

# Resets
# Each reset is asserted asynchronously and released through its own
# pce_reset_sync, so the pin is only bounded. The bound of one core period
# keeps the assertion and the scan-mode bypass of the synchronizer timely,
# and the pin has no hold relation to either clock.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Ring node crossings
# The request, acknowledge and not-ready indication pass through pce_sync,
# and the address, data, direction and read data are held stable while the
# other side samples them. Every path between the clocks is bounded to one
# core period, well inside the two destination cycles of a synchronizer, and
# has no hold relation because the clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
