# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# 531.25 MHz at +100 ppm
create_clock -name lane_rclk -period 1882 [get_ports lane_rclk]
set_clock_uncertainty -setup 56 [get_clocks lane_rclk]
set_clock_uncertainty -hold 8 [get_clocks lane_rclk]

# MODE
# Functional mode: the lane clock mux passes lane_rclk.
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

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE INTERFACE
# Samples are valid 120 to 850 ps after lane_rclk at the pin.
set rx_ports [get_ports {rx_i[*] rx_q[*] rx_marker rx_valid}]
set_input_delay -clock lane_rclk -max 850 $rx_ports
set_input_delay -clock lane_rclk -min 120 $rx_ports

# Lane reset is asynchronous and only reaches the lane reset synchronizer.
set_max_delay 470 -ignore_clock_latency -from [get_ports lane_rst_n]
# Lane reset has no hold relation to any clock.
set_false_path -hold -from [get_ports lane_rst_n]

# NORTH INTERFACE
# Every north port is registered inside the partition. The partition keeps
# 291 ps of the core period for the path between pin and register, and the
# top has the remaining 650 ps for its side.
set core_inputs [get_ports {core_rst_n ctl_* cfg_* wgt_* snap_req}]
set core_outputs [get_ports {snap_data[*] snap_valid sts_*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 650 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 650 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# SCAN PORTS
# Scan ports are north pins like the others and get the same boundary
# budget. Chain 0 holds the lane clock domain and the other chains the core
# domain, so each port is timed on the clock of its chain.
set lane_edge [at_mean_arrival lane_rclk]
set_input_delay {*}$lane_edge -max 650 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_edge -max 650 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_edge -min 0 [get_ports {scan_out[0]}]

set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 650 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 650 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# CROSSINGS
# Every crossing sits in the elastic buffer, and each one is named here.
set buffer u_buffer

# Gray write pointer, lane to core
set write_gray [get_cells $buffer.write_gray*]
set write_gray_sync [get_cells $buffer.u_write_pointer_sync.stage1*]
# Gray pointer bus: bounded datapath delay keeps the bits close together at the synchronizer.
set_max_delay 470 -ignore_clock_latency -from $write_gray -to $write_gray_sync
# Gray pointer bus: the clocks have no phase relation, so hold has no meaning here.
set_false_path -hold -from $write_gray -to $write_gray_sync

# Gray read pointer, core to lane
set read_gray [get_cells $buffer.read_gray*]
set read_gray_sync [get_cells $buffer.u_read_pointer_sync.stage1*]
# Gray pointer bus: bounded datapath delay keeps the bits close together at the synchronizer.
set_max_delay 470 -ignore_clock_latency -from $read_gray -to $read_gray_sync
# Gray pointer bus: the clocks have no phase relation, so hold has no meaning here.
set_false_path -hold -from $read_gray -to $read_gray_sync

# Flush state, core to lane
set core_flags [get_cells $buffer.core_state*]
set core_flags_sync [get_cells $buffer.u_core_state_sync.stage1*]
# Flush state is a Gray-coded level, bounded like the pointers so the handshake sees it in order.
set_max_delay 470 -ignore_clock_latency -from $core_flags -to $core_flags_sync
# Flush state crosses between unrelated clocks, so hold has no meaning here.
set_false_path -hold -from $core_flags -to $core_flags_sync

# Flush state, overflow and heartbeat, lane to core
set lane_flags [get_cells [list $buffer.lane_state* $buffer.overflow* "$buffer.heartbeat\[1\]*"]]
set lane_flags_sync [get_cells $buffer.u_lane_status_sync.stage1*]
# Lane status levels, bounded like the pointers so the handshake sees them in order.
set_max_delay 470 -ignore_clock_latency -from $lane_flags -to $lane_flags_sync
# Lane status crosses between unrelated clocks, so hold has no meaning here.
set_false_path -hold -from $lane_flags -to $lane_flags_sync

# Buffer words, read on the core clock only behind the synchronized write pointer
set storage [get_cells $buffer.storage*]
set storage_readers [get_cells [list $buffer.sample_* $buffer.sts_marker_ready* $buffer.read_pointer* $buffer.read_gray*]]
# A word is written at least two core cycles before the write pointer that shows it is seen.
set_max_delay 470 -ignore_clock_latency -from $storage -to $storage_readers
# Buffer words cross between unrelated clocks, so hold has no meaning here.
set_false_path -hold -from $storage -to $storage_readers
