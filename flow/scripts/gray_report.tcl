# LIBRARIES
set corner $::env(GRAY_CORNER)
foreach lef $::env(GRAY_LEFS) {
    read_lef $lef
}
foreach lib $::env(GRAY_LIBS) {
    read_liberty $lib
}

# DESIGN
read_verilog $::env(GRAY_LANE_NETLIST)
read_verilog $::env(GRAY_TOP_NETLIST)
link_design -hier sheratan_mru
read_sdc $::env(GRAY_SDC)
set_propagated_clock [all_clocks]

# Each partition instance takes the crossing section of the partition's own
# constraints, as in flat timing, because the pointer bounds live there.
set lane_sdc [open $::env(GRAY_LANE_SDC)]
set lane_constraints [read $lane_sdc]
close $lane_sdc
set start [string first "# CROSSINGS" $lane_constraints]
if {$start < 0} {
    error "no crossing section in $::env(GRAY_LANE_SDC)"
}
set crossings [string range $lane_constraints $start end]
set lanes $::env(GRAY_LANES)
set problems {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[llength [get_cells -quiet u_lane_$lane]] != 1} {
        lappend problems "u_lane_$lane: no partition instance"
        continue
    }
    eval [string map [list "set buffer u_buffer" "set buffer u_lane_$lane/u_buffer"] $crossings]
}

# PARASITICS
read_spef $::env(GRAY_TOP_SPEF)
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[llength [get_cells -quiet u_lane_$lane]] == 1} {
        read_spef -path u_lane_$lane $::env(GRAY_LANE_SPEF)
    }
}

# BUSES
# The figures follow the partition's own report: the datapath is the arrival at
# the first synchronizer stage under the bound, which ignores clock latency, and
# the relative arrival adds the launch clock and takes off the capture clock.
set buses {
    write_pointer write_gray u_write_pointer_sync lane_rclk_%d core_clk
    read_pointer  read_gray  u_read_pointer_sync  core_clk     lane_rclk_%d
}
set bits $::env(GRAY_BITS)

proc one_cell {pattern} {
    set cells [get_cells -quiet $pattern]
    return [expr {[llength $cells] == 1 ? $cells : ""}]
}

set table [open $::env(GRAY_TABLE) w]
puts $table [join {corner lane bus bit launch_flop launch_clock launch_net launch_ps datapath_ps \
    capture_flop capture_clock capture_ps relative_ps second_flop} "\t"]
puts [format "%-9s %-14s %3s %-44s %10s %9s %10s %10s" lane bus bit "launch flop" "launch" datapath capture relative]
set rows 0

for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[llength [get_cells -quiet u_lane_$lane]] != 1} continue
    set buffer u_lane_$lane/u_buffer
    foreach {bus launch sync launch_clock_name capture_clock_name} $buses {
        set launch_clock_name [format $launch_clock_name $lane]
        set capture_clock_name [format $capture_clock_name $lane]
        set width [llength [get_cells -quiet "$buffer.$launch\[*"]]
        if {$width != $bits} {
            lappend problems "u_lane_$lane $bus: $width launch flops, $bits expected"
        }

        for {set bit 0} {$bit < $bits} {incr bit} {
            set where "u_lane_$lane $bus bit $bit"
            set from [one_cell "$buffer.$launch\[$bit\]*"]
            set to [one_cell "$buffer.$sync.stage1\[$bit\]*"]
            set second [one_cell "$buffer.$sync.stage2\[$bit\]*"]
            if {$from eq ""} {
                lappend problems "$where: no launch flop"
                continue
            }
            if {$to eq ""} {
                lappend problems "$where: no first synchronizer flop"
                continue
            }
            if {$second eq ""} {
                lappend problems "$where: no second synchronizer flop"
                continue
            }
            set capture_pin [get_pins -of_objects $to -filter "name == D"]
            if {[llength [find_timing_paths -from $to -to [get_pins -of_objects $second -filter "name == D"]]] != 1} {
                lappend problems "$where: [get_full_name $to] does not feed [get_full_name $second]"
                continue
            }
            set paths [find_timing_paths -from $from -to $capture_pin -path_delay max]
            if {[llength $paths] != 1} {
                lappend problems "$where: no timed path from [get_full_name $from] to [get_full_name $to]"
                continue
            }
            set path [lindex $paths 0]
            set start_clock [get_name [get_property $path startpoint_clock]]
            set end_clock [get_name [get_property $path endpoint_clock]]
            if {$start_clock ne $launch_clock_name || $end_clock ne $capture_clock_name} {
                lappend problems "$where: launched on $start_clock and captured on $end_clock"
                continue
            }

            set launch_pin [get_pins -of_objects $from -filter "name == CLK"]
            set datapath [get_property $path arrival]
            set launch_clock [get_property $launch_pin arrival_max_rise]
            set capture_clock [get_property [get_pins -of_objects $to -filter "name == CLK"] arrival_max_rise]
            set relative [expr {$launch_clock + $datapath - $capture_clock}]

            # A datapath that does not start at zero on the launch clock pin
            # means the bound was not applied.
            set data_arrival [expr {max([get_property $capture_pin arrival_max_rise], \
                [get_property $capture_pin arrival_max_fall])}]
            if {abs($launch_clock + $datapath - $data_arrival) > 0.5} {
                lappend problems "$where: datapath [format %.1f $datapath] ps holds clock latency, the bound is not applied"
            }

            puts $table [join [list $corner u_lane_$lane $bus $bit [get_full_name $from] $start_clock \
                [get_full_name [get_nets -of_objects $launch_pin]] [format %.2f $launch_clock] \
                [format %.2f $datapath] [get_full_name $to] $end_clock [format %.2f $capture_clock] \
                [format %.2f $relative] [get_full_name $second]] "\t"]
            incr rows
            puts [format "%-9s %-14s %3d %-44s %7.1f ps %6.1f ps %7.1f ps %7.1f ps" u_lane_$lane $bus $bit \
                [get_full_name $from] $launch_clock $datapath $capture_clock $relative]
        }
    }
}

# CLOSING
foreach problem $problems {
    puts $table "problem\t$problem"
    puts "gray $problem"
}
puts $table "end\t$rows"
close $table
puts "gray $corner: $rows bits measured and [llength $problems] problems found"
exit [expr {[llength $problems] ? 1 : 0}]
