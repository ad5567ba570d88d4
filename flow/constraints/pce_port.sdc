# Port partition constraints

# Mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pce_port.sdc: unknown mode '$mode', expected func or shift"
}

# Core clock
if {$mode eq "func"} {
    set core_period 7.5
} else {
    set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Scan mode and enable
if {$mode eq "func"} {
    # Hold the test mode low, as in functional operation, so that every
    # scan_out stays low as the RTL ties it.
    set_case_analysis 0 [get_ports scan_mode]
    # Hold the shift enable low, as in functional operation, so that every
    # flop takes its functional input and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Hold the test mode high, as through load, capture and unload, so that
    # each scan_out follows the last flop of its chain.
    set_case_analysis 1 [get_ports scan_mode]
    # Hold the shift enable high, as during shift, so that every flop takes its
    # scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set mac_inputs [get_ports {mac_valid mac_sof mac_eof mac_bytes[*] mac_error mac_data[*]}]
set top_inputs [get_ports {core_rst_n time_now[*] port_enable data_base[*] data_pages[*] data_read[*]
    record_base[*] record_slots[*] record_read[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]
    req_grant rw_grant beat_token bresp_valid bresp_error}]
set top_outputs [get_ports {cfg_ack cfg_rdata[*] req_valid req_post req_addr[*] req_len[*]
    rw_valid rw_addr[*] beat_valid beat_data[*]}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads
# The views for the top are written without drivers, because the timing
# model would count the clock driver into every arc.
if {![info exists ::env(PCE_ABSTRACT)] || $::env(PCE_ABSTRACT) ne "1"} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X $mac_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $top_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
}
set_load 0.020 $top_outputs
set_load 0.010 $scan_outputs

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# MAC receive word, from the adjacent MAC
set_input_delay {*}$core_reference -max 3.0 $mac_inputs
set_input_delay {*}$core_reference -min 0.0 $mac_inputs

# Top band registers and merge
# Both ends are registers at the partition edge, so the period is split in half.
set top_budget [expr {0.5 * $core_period}]
set_input_delay {*}$core_reference -max $top_budget $top_inputs
set_input_delay {*}$core_reference -min 0.0 $top_inputs
set_output_delay {*}$core_reference -max $top_budget $top_outputs
set_output_delay {*}$core_reference -min 0.0 $top_outputs

# Scan
set_input_delay {*}$core_reference -max $top_budget $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$core_reference -max $top_budget $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs
