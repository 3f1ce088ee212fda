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

# ENGINE SETTINGS
# The router's engine adds delay where it takes a gate's inputs as switching
# together, and picks other gates in each partition instance. The tool layer
# turns that off, so that a partition's paths read here as in its own session.
if {![info exists ::env(TIMING_SETTINGS)] || ![file exists $::env(TIMING_SETTINGS)]} {
    error "TIMING_SETTINGS names no file of the engine's settings"
}
source $::env(TIMING_SETTINGS)

# The top's port budgets count from its own registers' clock arrival, which
# a flat netlist would take over the partitions' registers as well. The
# hand-off constraints carry the top's arrivals as numbers, one set a
# corner, so the flat run reads those.
set ::handoff_corner [dict get {WC slow BC fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The crossings inside each partition get the partition's own exceptions
# of the same mode, from its constraints' crossing section.
set lane_sdc [open $::env(FLAT_LANE_SDC)]
set lane_constraints [read $lane_sdc]
close $lane_sdc
set start [string first "# CROSSINGS" $lane_constraints]
if {$start < 0} {
    error "no crossing section in $::env(FLAT_LANE_SDC)"
}
set crossings [string range $lane_constraints $start end]
if {[string first "set buffer u_buffer\n" $crossings] < 0} {
    error "the crossing section of $::env(FLAT_LANE_SDC) does not name the buffer"
}
for {set lane 0} {$lane < 8} {incr lane} {
    eval [string map [list "set buffer u_buffer" "set buffer u_lane_$lane/u_buffer"] $crossings]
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
    {report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end -slack_max 0}
} {
    sta::redirect_string_begin
    {*}$command
    puts $out [sta::redirect_string_end]
}

# PATHS TO NAMED PINS
# A change may ask for the worst path to each of some pins, such as the memories' enables.
if {[info exists ::env(FLAT_PATHS_TO)] && $::env(FLAT_PATHS_TO) ne ""} {
    set named [get_pins $::env(FLAT_PATHS_TO)]
    if {![llength $named]} {
        error "FLAT_PATHS_TO matches no pin"
    }
    foreach delay {max min} {
        sta::redirect_string_begin
        report_checks -to $named -path_delay $delay -group_path_count [llength $named] -endpoint_path_count 1 \
            -format end
        puts $out "paths to [llength $named] named pins ($delay)"
        puts $out [sta::redirect_string_end]
    }
}
close $out
puts [exec cat $::env(FLAT_REPORT)]

# VERDICT
set scene [lindex [sta::scenes] 0]
set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $::env(FLAT_MODE) $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat timing check: FAIL"
} else {
    puts "flat timing check: PASS"
}

# CORE CLOCK TREE
# In the functional mode only: each register and memory clock pin on
# core_clk, and each cell output of the tree above it, with its late and
# early arrival and the cell output that drives it. The skew script removes
# the pessimism of the common path of each pair from these figures.
proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    set iterator [$net connected_pin_iterator]
    set driver ""
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
            set driver $other
        }
    }
    $iterator finish
    return $driver
}

proc on_core_clock {pin} {
    return [expr {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] >= 0}]
}

if {$::env(FLAT_TREE) ne ""} {
    set tree [open $::env(FLAT_TREE) w]
    array set listed {}
    foreach sink [all_registers -clock_pins] {
        if {![on_core_clock $sink]} continue
        set driver [driver_of $sink]
        puts $tree [join [list sink [get_full_name $sink] [get_property $sink arrival_max_rise] \
            [get_property $sink arrival_min_rise] [get_full_name $driver]] "\t"]
        while {$driver ne "" && ![info exists listed([get_full_name $driver])]} {
            set listed([get_full_name $driver]) 1
            set above ""
            foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
                if {[on_core_clock $input]} {
                    set above [driver_of $input]
                    break
                }
            }
            puts $tree [join [list cell [get_full_name $driver] [get_property $driver arrival_max_rise] \
                [get_property $driver arrival_min_rise] [expr {$above eq "" ? "-" : [get_full_name $above]}]] "\t"]
            set driver $above
        }
    }
    close $tree
}
