# LIBRARIES
# One corner a session, as sign-off reads it
set corner $::env(LANE_CLOCK_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
}

# DESIGN
read_verilog $::env(LANE_CLOCK_NETLIST)
link_design mru_lane

# ENGINE SETTINGS
if {![info exists ::env(TIMING_SETTINGS)] || ![file exists $::env(TIMING_SETTINGS)]} {
    error "TIMING_SETTINGS names no file of the engine's settings"
}
source $::env(TIMING_SETTINGS)

# CONSTRAINTS
# The sign-off's on-chip variation: 5% early and late on every cell and net.
# The constraints set the same figures, and they are read after these, so a
# larger derate there is the one that counts.
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set ::clock_tree_built 1
read_sdc $::env(LANE_CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet lane_rclk]] == 0} {
    error "$::env(LANE_CLOCK_SDC) defines no lane_rclk"
}

# PARASITICS
read_spef $::env(LANE_CLOCK_SPEF)

# LANE CLOCK TREE
# Walk forward from the lane_rclk pin. A load whose cell drives the lane
# clock on is a tree cell, and every other load is a sink: a register, a
# memory or a port.
proc on_lane_clock {pin} {
    if {![sta::is_clock $pin]} {
        return 0
    }
    return [expr {"lane_rclk" in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

proc loads_of {net} {
    set loads {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin is_port] ? [get_property $pin direction] eq "output"
                                          : [get_property $pin direction] ne "output"} {
            lappend loads $pin
        }
    }
    $iterator finish
    return $loads
}

set root [get_ports lane_rclk]
set root_name [get_full_name $root]
set tree_cells {}
set sinks {}
set front [list [list [get_nets -of_objects $root] $root_name]]
while {[llength $front]} {
    set front [lassign $front next]
    lassign $next net driver
    foreach load [loads_of $net] {
        if {[get_property $load is_port]} {
            lappend sinks [list $load $driver]
            continue
        }
        set clock_outputs {}
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
            if {[on_lane_clock $output]} {
                lappend clock_outputs $output
            }
        }
        foreach output $clock_outputs {
            set name [get_full_name $output]
            if {![info exists walked($name)]} {
                set walked($name) 1
                lappend tree_cells [list $output $driver]
                lappend front [list [get_nets -of_objects $output] $name]
            }
        }
        if {![llength $clock_outputs] && [on_lane_clock $load]} {
            lappend sinks [list $load $driver]
        }
    }
}
if {![llength $sinks]} {
    error "lane_rclk reaches no sink from $root_name"
}

# PARASITICS OF THE TREE
# Every net of the tree must carry the extracted parasitics. A SPEF of
# another netlist would leave them bare and the tree faster than it is.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
    if {[string match " *" $line]} {
        set bare_driver([string trim $line]) 1
    }
}
foreach driver [concat [list $root_name] [lmap entry $tree_cells {get_full_name [lindex $entry 0]}]] {
    if {[info exists bare_driver($driver)]} {
        lappend bare $driver
    }
}
set nets [expr {[llength $tree_cells] + 1}]
if {[llength $bare]} {
    puts [format "lane clock %s: no parasitics on %d of %d tree nets, driven by %s" $corner [llength $bare] \
        $nets [join $bare ", "]]
} else {
    puts [format "lane clock %s: parasitics on all %d tree nets" $corner $nets]
}

# ARRIVALS
# Late and early arrival of the rising edge, which every lane clock register
# takes, with the derates above. The skew script removes the pessimism of
# the common path of each pair from these figures.
set tree [open $::env(LANE_CLOCK_TREE) w]
puts $tree [join [list cell $root_name 0.0 0.0 -] "\t"]
foreach entry $tree_cells {
    lassign $entry output driver
    puts $tree [join [list cell [get_full_name $output] [get_property $output arrival_max_rise] \
        [get_property $output arrival_min_rise] $driver] "\t"]
}
set rows {}
foreach entry $sinks {
    lassign $entry sink driver
    set late [get_property $sink arrival_max_rise]
    set early [get_property $sink arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no arrival of lane_rclk at [get_full_name $sink]"
    }
    puts $tree [join [list sink [get_full_name $sink] $late $early $driver] "\t"]
    lappend rows [list [get_full_name $sink] $late $early]
}
close $tree

# SINK REPORT
set rows [lsort -real -decreasing -index 1 $rows]
set report [open $::env(LANE_CLOCK_REPORT) w]
puts $report [format "%-60s %10s %10s" "lane_rclk sink ($corner)" "late (ps)" "early (ps)"]
foreach row $rows {
    puts $report [format "%-60s %10.1f %10.1f" {*}$row]
}
close $report

set latest [lindex $rows 0 1]
set earliest [lindex [lsort -real -index 2 $rows] 0 2]
puts [format "lane clock %s: %d sinks and %d tree cells from %s" $corner [llength $sinks] \
    [llength $tree_cells] $root_name]
puts [format "lane clock %s: latest late less earliest early arrival %.1f ps, before common-path pessimism is removed" \
    $corner [expr {$latest - $earliest}]]
