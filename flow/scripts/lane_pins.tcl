source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set center [expr {$width / 2}]
set margin 2.0

# SOUTH EDGE
# Lane pins sit in the middle of the south side, right above the PHY, with
# the lane clock in the center so that its tree starts symmetric.
set south_pitch 0.96
set west_lane [concat [ports_matching rx_i*] [ports_matching rx_marker]]
set east_lane [concat [list lane_rst_n] [ports_matching rx_q*] [ports_matching rx_valid]]
place_along $west_lane south \
    [expr {$center - $south_pitch * [llength $west_lane]}] [expr {$center - $south_pitch}]
place_along [list lane_rclk] south $center $center
place_along $east_lane south \
    [expr {$center + $south_pitch}] [expr {$center + $south_pitch * [llength $east_lane]}]

# NORTH EDGE
# Control and configuration are on the west half, the weight bus is split
# around the core clock pin in the middle, and snapshots leave on the east.
set west_north [concat \
    [list scan_clk scan_mode scan_en] [ports_matching scan_in*] [ports_matching scan_out*] \
    [ports_matching cfg_*] \
    [ports_matching ctl_*] [ports_matching sts_*] \
    [lrange [ports_matching wgt_data*] 0 63]]
set east_north [concat \
    [list core_rst_n] [lrange [ports_matching wgt_data*] 64 end] [list wgt_load] \
    [list snap_req snap_valid] [ports_matching snap_data*]]
set gap 0.48
place_along $west_north north $margin [expr {$center - $gap}]
place_along [list core_clk] north $center $center
place_along $east_north north [expr {$center + $gap}] [expr {$width - $margin}]

check_all_placed
