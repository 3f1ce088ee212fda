foreach lef $::env(GRAY_LEFS) {
    read_lef $lef
}
read_def $::env(GRAY_DEF)
foreach lib $::env(GRAY_LIBS) {
    read_liberty $lib
}
read_sdc $::env(GRAY_SDC)
if {$::env(GRAY_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
if {$::env(GRAY_SPEF) ne ""} {
    read_spef $::env(GRAY_SPEF)
    set parasitics "extracted ([file tail $::env(GRAY_SPEF)])"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# BUSES
# Relative arrival is the data arrival at a first synchronizer stage, launch clock
# included, less the clock arrival at that stage. Spread is its range over the bits.
# Before the clock tree both clock arrivals are taken as zero, because the router
# times an unbuffered clock net as if it were the tree.
set buses {
    write_pointer u_buffer.write_gray u_buffer.u_write_pointer_sync.stage1
    read_pointer  u_buffer.read_gray  u_buffer.u_read_pointer_sync.stage1
}
set bits 5
set delay_limit $::env(GRAY_DELAY_LIMIT)
set spread_limit $::env(GRAY_SPREAD_LIMIT)
set failures 0

puts "Gray pointer buses of [current_design], [file tail $::env(GRAY_DEF)], slow corner, parasitics $parasitics"
puts [format "%-14s %3s %13s %9s %14s %17s" bus bit "launch clock" datapath "capture clock" "relative arrival"]

set results {}
foreach {bus launch capture} $buses {
    set delays {}
    set arrivals {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        set from [get_cells -quiet "${launch}\[${bit}\]*"]
        set to [get_cells -quiet "${capture}\[${bit}\]*"]
        if {[llength $from] != 1 || [llength $to] != 1} {
            puts "gray $bus bit $bit: [llength $from] launch and [llength $to] capture flops found"
            exit 1
        }
        set paths [find_timing_paths -from $from -to [get_pins -of_objects $to -filter "name == D"] -path_delay max]
        if {[llength $paths] != 1} {
            puts "gray $bus bit $bit: no timed path from [get_full_name $from] to [get_full_name $to]"
            exit 1
        }

        # The bound ignores clock latency, so the path arrival is the datapath delay alone.
        set datapath [expr {[get_property [lindex $paths 0] arrival]}]
        set launch_clock 0.0
        set capture_clock 0.0
        if {$::env(GRAY_PROPAGATED)} {
            set launch_clock [get_property [get_pins -of_objects $from -filter "name == CLK"] arrival_max_rise]
            set capture_clock [get_property [get_pins -of_objects $to -filter "name == CLK"] arrival_max_rise]
        }
        set arrival [expr {$launch_clock + $datapath - $capture_clock}]
        lappend delays $datapath
        lappend arrivals $arrival
        puts [format "%-14s %3d %10.1f ps %6.1f ps %11.1f ps %14.1f ps" $bus $bit $launch_clock $datapath $capture_clock $arrival]
    }
    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    lappend results $bus delay $delay $delay_limit $bus spread $spread $spread_limit
}

# FIGURES
foreach {bus figure value limit} $results {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "gray %-13s %-6s %6.1f ps  limit %3.0f ps  %s" $bus $figure $value $limit $verdict]
}
puts "gray bus check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
