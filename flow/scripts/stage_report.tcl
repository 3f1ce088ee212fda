source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# Placed stages are estimated from placement, routed ones from the global
# routes or from the stage's own extraction.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(RESULTS_DIR)/$stage.spef
    }
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_summary.txt
set out [open $report w]

# TIMING BY CORNER
foreach scene [sta::scenes] {
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    puts $out [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
        [sta::Scene_name $scene] $setup $tns $hold]
}

# CLOCK ARRIVALS
# Earliest and latest arrival at register clock pins, derates included,
# once the tree is built. A hardened partition counts with the tree inside
# it, as its timing view gives it.
if {[string index $stage 0] >= 4} {
    foreach scene [sta::scenes] {
        set name [sta::Scene_name $scene]
        sta::redirect_string_begin
        report_clock_latency -corner $name -include_internal_latency
        set text [sta::redirect_string_end]
        set clock ""
        foreach line [split $text "\n"] {
            if {[regexp {^Clock (\S+)} $line -> clock]} continue
            if {$clock ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> earliest latest]} {
                puts $out [format "%-4s %-10s arrival %6.1f to %6.1f ps  spread %5.1f ps" \
                    $name $clock $earliest $latest [expr {$latest - $earliest}]]
                set clock ""
            }
        }
    }
}

# CELLS
# Standard cells without fill, taps and end caps; memories and partitions
# count as macros.
set cells 0
set slvt 0
set area 0
set macro_area 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    set area [expr {$area + $size}]
}
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
puts $out [format "cells %d  SLVT %.1f%%  cell area %.1f um2  macro area %.1f um2  utilization %.1f%%" \
    $cells [expr {100.0 * $slvt / $cells}] [expr {$area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
    [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $out
puts [exec cat $report]

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout} -digits 1
