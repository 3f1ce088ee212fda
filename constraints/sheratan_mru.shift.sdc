# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Scan mode: every clock mux passes scan_clk and the memories are held off.
set_case_analysis 1 [get_ports scan_mode]
# Shift: scan flops take SI and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the functional clocks are held low. The clock mux is built with a
# consensus term that lets them reach the clock pins, so they would otherwise
# be timed as gating signals on scan_clk.
set_case_analysis 0 [get_ports {core_clk lane_rclk[*]}]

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

# PORTS
# Every port has half the scan period each way, the functional clock pins
# included, since the tester drives them all from scan_clk.
set scan_edge [at_mean_arrival scan_clk]
set inputs [get_ports {core_clk lane_rclk[*] seq_data[*] seq_valid res_ready scan_mode scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$scan_edge -max 5000 $inputs
set_input_delay {*}$scan_edge -min 0 $inputs
set_output_delay {*}$scan_edge -max 5000 $outputs
set_output_delay {*}$scan_edge -min 0 $outputs

# HELD INPUTS
# In shift every scan flop takes SI, so the lane data reach only D pins that
# no flop samples, and the resets only assert, asynchronously, as in the
# functional mode (the core reset is asserted before scan_mode falls). All
# are asynchronous inputs here, with the functional mode's bound. The scan
# shift simulation changes the lane data and lane resets on every cycle
# while the chains shift.
set held_inputs [get_ports {core_rst_n lane_rst_n[*] rx_*}]
set_max_delay 470 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs
