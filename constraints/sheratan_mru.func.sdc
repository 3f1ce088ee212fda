# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# One recovered clock for each lane, 531.25 MHz at +100 ppm
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name lane_rclk_$lane -period 1882 [get_ports "lane_rclk\[$lane\]"]
    set_clock_uncertainty -setup 56 [get_clocks lane_rclk_$lane]
    set_clock_uncertainty -hold 8 [get_clocks lane_rclk_$lane]
}

# MODE
# Functional mode: the clock muxes pass core_clk and lane_rclk.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the scan clock is held low. The clock mux is built with a
# consensus term that lets scan_clk reach the clock pins, so it would
# otherwise be timed as a gating signal on the functional clocks.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE INTERFACES
# Samples are valid 120 to 850 ps after lane_rclk[k] at the pin.
for {set lane 0} {$lane < 8} {incr lane} {
    set low [expr {12 * $lane}]
    set high [expr {12 * $lane + 11}]
    set rx_ports [get_ports [list "rx_i\[$high:$low\]" "rx_q\[$high:$low\]" "rx_marker\[$lane\]" "rx_valid\[$lane\]"]]
    set_input_delay -clock lane_rclk_$lane -max 850 $rx_ports
    set_input_delay -clock lane_rclk_$lane -min 120 $rx_ports
}

# RESETS
# The core reset is asynchronous and reaches only the reset synchronizer.
set_max_delay 470 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]

# A lane reset is asynchronous and runs straight to its partition's pin,
# behind which the partition bounds its own part. The partition's timing
# model shows that pin as a setup check on lane_rclk, so the reset starts
# from a zero delay on the lane's own clock and the bound below replaces
# the check.
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_reset [get_ports "lane_rst_n\[$lane\]"]
    set_input_delay -clock lane_rclk_$lane 0 $lane_reset
    # Lane reset: bounded like the other asynchronous inputs, whatever the phase of the lane clock.
    set_max_delay 470 -ignore_clock_latency -from $lane_reset -to [get_pins u_lane_$lane/lane_rst_n]
}
# Lane resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {lane_rst_n[*]}]

# SEQUENCER AND RESULTS
set core_edge [at_mean_arrival core_clk]
set sequencer_in [get_ports {seq_data[*] seq_valid}]
set_input_delay {*}$core_edge -max 470 $sequencer_in
set_input_delay {*}$core_edge -min 0 $sequencer_in
set_output_delay {*}$core_edge -max 470 [get_ports seq_ready]
set_output_delay {*}$core_edge -min 0 [get_ports seq_ready]

set_input_delay {*}$core_edge -max 520 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set results_out [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_edge -max 520 $results_out
set_output_delay {*}$core_edge -min 0 $results_out

# TONE CUT
set_output_delay {*}$core_edge -max 375 [get_ports {tone_cut[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {tone_cut[*]}]

# SCAN PORTS
# Chain 0 of each lane holds that lane's clock domain, every other chain the
# core domain, so each scan port is timed on the clock of its chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 68} {incr chain} {
    if {$chain < 64 && $chain % 8 == 0} {
        set lane_edge [at_mean_arrival lane_rclk_[expr {$chain / 8}]]
        set_input_delay {*}$lane_edge -max 470 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$lane_edge -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$lane_edge -max 470 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$lane_edge -min 0 [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_edge -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
