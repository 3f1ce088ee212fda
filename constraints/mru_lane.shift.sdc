# CLOCKS
# In shift the top drives the scan clock into both core_clk and scan_clk.
# Each pin gets a clock of its own name, so that the partition's timing
# views relate the core chains to core_clk and the lane chain to scan_clk.
# The two have one source and one waveform, so paths between them are
# timed as paths within one clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name scan_core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks {scan_clk scan_core_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_core_clk}]

# MODE
# Scan mode: the lane clock mux passes scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift: scan flops take SI and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the functional clocks are held low. The clock mux is built with a
# consensus term that lets them reach the clock pins, so they would otherwise
# be timed as gating signals on scan_clk.
set_case_analysis 0 [get_ports lane_rclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every port has half the scan period each way. Chain 0 and the lane clock
# pin belong to the lane domain, every other port to the core domain, as in
# the functional mode.
set lane_edge [at_mean_arrival scan_clk]
set lane_inputs [get_ports {lane_rclk scan_in[0]}]
set_input_delay {*}$lane_edge -max 5000 $lane_inputs
set_input_delay {*}$lane_edge -min 0 $lane_inputs
set_output_delay {*}$lane_edge -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_edge -min 0 [get_ports {scan_out[0]}]

set core_edge [at_mean_arrival scan_core_clk]
set core_inputs [get_ports {core_rst_n scan_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] ctl_* cfg_* wgt_* snap_req}]
set core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] snap_data[*] snap_valid sts_*}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# HELD INPUTS
# In shift every scan flop takes SI, so the lane data reach only D pins that
# no flop samples, and the lane reset only asserts, asynchronously, as in the
# functional mode. Both are asynchronous inputs here, with the functional
# mode's bound. The scan shift simulation changes both on every cycle while
# the chains shift.
set held_inputs [get_ports {lane_rst_n rx_*}]
set_max_delay 470 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# CROSSINGS
# Every crossing sits in the elastic buffer, and each one is named here. In
# shift both ends run on scan_clk, and the hold exceptions stand because
# every scan flop takes SI while scan_en is 1: the scan shift simulation
# reads every chain back exactly while the crossing registers change.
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
