source [file join [file dirname [info script]] top_geometry.tcl]

# PARTITIONS
for {set lane 0} {$lane < 8} {incr lane} {
    place_macro -macro_name u_lane_$lane -location [list [lindex $lane_x $lane] $lane_y] -orientation R0 -exact
}

# WEIGHT MEMORIES
# Weight memory k stands upright over the channel between lanes 2k and 2k+1,
# flush with the north core edge. Its pins are on one long edge, turned
# towards the middle of the die, where the sequencer writes it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {u_weight_fetch_(\d)} [$inst getName] -> pair
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set channel_center [expr {[lindex $lane_x [expr {2 * $pair}]] + $lane_width + $channel / 2}]
    set x [expr {0.432 * round(($channel_center - $width / 2) / 0.432)}]
    set y [expr {2.16 * floor(($core_y1 - $height) / 2.16)}]
    set orient [expr {$channel_center < $center_x ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# RECORD MEMORIES
# The two record memories of each likelihood pipeline stand a quarter of the
# width in from their side of the die, 40 um apart, pins facing each other,
# so that the pipeline sits between them.
set quarter [expr {($core_x1 - $core_x0) / 4}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_32x46"} continue
    regexp {u_likelihood_(\d)\.u_sram_(odd|even)} [$inst getName] -> half word
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set pipeline_x [expr {$half == 0 ? $core_x0 + $quarter : $core_x1 - $quarter}]
    if {$word eq "odd"} {
        set x [expr {$pipeline_x - 20 - $width}]
        set orient MY
    } else {
        set x [expr {$pipeline_x + 20}]
        set orient R0
    }
    set x [expr {0.432 * round($x / 0.432)}]
    set y [expr {2.16 * floor(($core_y1 - $height) / 2.16)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# CHANNELS
# Only repair and clock buffers may stand in the channels between
# partitions; the top's logic belongs in the north band.
for {set lane 0} {$lane < 7} {incr lane} {
    set left [expr {[lindex $lane_x $lane] + $lane_width}]
    set right [lindex $lane_x [expr {$lane + 1}]]
    create_blockage -region [list $left $lane_y $right [expr {$lane_y + $lane_height}]] -soft
}
