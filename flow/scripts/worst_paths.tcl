# LIBRARIES
set level $::env(WORST_LEVEL)
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
foreach lib $::env(WORST_LIBS) {
    read_liberty $lib
}

# DESIGN
# A level is its own final database. Flat is the top's netlist with every
# partition's netlist beneath it, as flat timing reads it.
if {$level eq "flat"} {
    foreach lef $::env(WORST_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(WORST_LANE_NETLIST)
    read_verilog $::env(WORST_TOP_NETLIST)
    link_design -hier sheratan_mru
} else {
    read_db $::env(WORST_ODB)
}

# ENGINE SETTINGS
# The same as flat timing's, so that every level times a partition's gates alike
if {![info exists ::env(TIMING_SETTINGS)] || ![file exists $::env(TIMING_SETTINGS)]} {
    error "TIMING_SETTINGS names no file of the engine's settings"
}
source $::env(TIMING_SETTINGS)

set ::handoff_corner [dict get {WC slow BC fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]

# PARTITION CROSSINGS
# In the flat netlist each partition instance gets the crossing section of
# the partition's own constraints of the same mode.
if {$level eq "flat"} {
    set lane_sdc [open $::env(WORST_LANE_SDC)]
    set lane_constraints [read $lane_sdc]
    close $lane_sdc
    set start [string first "# CROSSINGS" $lane_constraints]
    if {$start < 0} {
        error "no crossing section in $::env(WORST_LANE_SDC)"
    }
    set crossings [string range $lane_constraints $start end]
    if {[string first "set buffer u_buffer\n" $crossings] < 0} {
        error "the crossing section of $::env(WORST_LANE_SDC) does not name the buffer"
    }
    for {set lane 0} {$lane < 8} {incr lane} {
        eval [string map [list "set buffer u_buffer" "set buffer u_lane_$lane/u_buffer"] $crossings]
    }
}

# PARASITICS
if {$level eq "flat"} {
    read_spef $::env(WORST_TOP_SPEF)
    for {set lane 0} {$lane < 8} {incr lane} {
        read_spef -path u_lane_$lane $::env(WORST_LANE_SPEF)
    }
} else {
    read_spef $::env(WORST_SPEF)
}

# WORST PATHS
# Setup at the slow corner, hold at the fast one. Each path group gives its
# ten worst endpoints, and the formatter keeps the ten worst of all groups.
# The text report of the same paths carries the fanouts, external delays and
# bounds that the JSON lacks, and the formatter pairs the two in order.
set check [expr {$corner eq "WC" ? "max" : "min"}]
set stem $::env(WORST_DIR)/${level}_${mode}_${corner}
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
    -format json > $stem.json
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew input_pins nets} -digits 1 > $stem.txt

# WORST PATH OF EACH CLASS
# Ports, memories, registers behind clock gates and the gates' enables, and
# plain registers, each the worst of every path group. These find the worst
# of a class that is not among the ten worst of its group.
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set gated {}
set enables {}
if {[llength $gates]} {
    set gated [get_cells -of_objects [get_fanout -flat -endpoints_only \
        -from [get_pins -of_objects $gates -filter "direction == output"]]]
    foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
        if {[get_name $pin] ne "CLK"} {
            lappend enables $pin
        }
    }
}
set skip [dict create]
foreach cell [concat $gated $memories] {
    dict set skip [get_full_name $cell] 1
}
set plain {}
foreach cell [all_registers -cells] {
    if {![dict exists $skip [get_full_name $cell]]} {
        lappend plain $cell
    }
}

set queries [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]] \
    plain [list -from $plain -to $plain]]
if {[llength $memories]} {
    lappend queries from_memories [list -from $memories] to_memories [list -to $memories]
}
if {[llength $gates]} {
    lappend queries from_gated [list -from $gated] to_gated [list -to $gated] enables [list -to $enables]
}
foreach {name options} $queries {
    report_checks -path_delay $check {*}$options -group_path_count 1 -endpoint_path_count 1 \
        -format json > $stem.$name.json
    report_checks -path_delay $check {*}$options -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew input_pins nets} -digits 1 > $stem.$name.txt
}

# ELECTRICAL MARGINS
# The worst pin of each limit, then every violator. Where neither Liberty nor
# the constraints set a fanout limit, OpenSTA reports no fanout at all, so a
# limit of one is set once the paths are reported, to find the largest
# fanout. The formatter shows that figure without a limit.
set out [open $stem.electrical.txt w]
foreach command {
    {report_check_types -max_slew -max_capacitance -max_fanout}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
    sta::redirect_string_begin
    {*}$command
    puts $out "== $command"
    puts $out [sta::redirect_string_end]
}
sta::redirect_string_begin
report_check_types -max_fanout
set fanout [sta::redirect_string_end]
if {[string first "max fanout" $fanout] < 0} {
    set_max_fanout 1 [current_design]
    sta::redirect_string_begin
    report_check_types -max_fanout
    puts $out "== largest fanout, no limit set"
    puts $out [sta::redirect_string_end]
}
close $out

puts "worst paths $level $mode $corner: $stem.json"
