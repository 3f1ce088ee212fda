# LIBRARIES
# One corner a session, as sign-off reads it
set corner $::env(FLAT_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(FLAT_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(${corner}_LIB_FILES) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}

# DESIGN
# The top's final netlist with every partition's own netlist beneath it
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier sheratan_mru
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The crossings inside each partition are bounded by the partition's own
# constraints and sign-off. This flat view times only the paths within one
# clock, so the lane clocks and the core clock are unrelated here.
for {set lane 0} {$lane < 8} {incr lane} {
    set_false_path -from [get_clocks lane_rclk_$lane] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -to [get_clocks lane_rclk_$lane]
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane_$lane $::env(FLAT_LANE_SPEF)
}

# CLOCKS AND SLACK
# Arrival at every register and memory clock pin from the clock's pin, late
# and early derates included, then the worst paths
set out [open $::env(FLAT_REPORT) w]
foreach command {
    {report_clock_latency}
    {report_clock_skew -setup -clock core_clk}
    {report_clock_skew -hold -clock core_clk}
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_checks -path_delay max -group_path_count 3 -format end}
    {report_checks -path_delay min -group_path_count 3 -format end}
} {
    sta::redirect_string_begin
    {*}$command
    puts $out [sta::redirect_string_end]
}
close $out
puts [exec cat $::env(FLAT_REPORT)]
