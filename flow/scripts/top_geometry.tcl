# CORE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# PARTITION ROW
set lane_master [[ord::get_db] findMaster mru_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# The partitions stand on the south core edge with plain 10 um channels between
# them. Their origins sit on a 0.432 um step in x (sites and the M3 and M5
# tracks) and on the core's own rows in y, so the partitions' tracks and rows
# line up with the top's.
set channel 10.0
set row_width [expr {8 * $lane_width + 7 * $channel}]
set lane_step [expr {0.432 * round(($lane_width + $channel) / 0.432)}]
set first_lane_x [expr {0.432 * round(($core_x0 + $core_x1 - $row_width) / 2 / 0.432)}]
set lane_x {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend lane_x [expr {$first_lane_x + $lane * $lane_step}]
}
set lane_y $core_y0
if {[lindex $lane_x end] + $lane_width > $core_x1 || $first_lane_x < $core_x0} {
    error "eight partitions of $lane_width um need $row_width um, the core has [expr {$core_x1 - $core_x0}] um"
}
set center_x [expr {($core_x0 + $core_x1) / 2}]
