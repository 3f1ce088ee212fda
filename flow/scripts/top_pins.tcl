source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] top_geometry.tcl]

# LANE PINS
# Each lane's pins on the south edge sit straight under the matching pin of
# its partition, so the PHY's wires run straight up into the partition.
proc partition_pin_x {master pin} {
    set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}
}

for {set lane 0} {$lane < 8} {incr lane} {
    set origin [lindex $lane_x $lane]
    set names [list lane_rclk "lane_rclk\[$lane\]" lane_rst_n "lane_rst_n\[$lane\]" \
        rx_marker "rx_marker\[$lane\]" rx_valid "rx_valid\[$lane\]"]
    for {set bit 0} {$bit < 12} {incr bit} {
        set top_bit [expr {12 * $lane + $bit}]
        lappend names "rx_i\[$bit\]" "rx_i\[$top_bit\]" "rx_q\[$bit\]" "rx_q\[$top_bit\]"
    }
    foreach {inner outer} $names {
        set x [expr {$origin + [partition_pin_x $lane_master $inner]}]
        place_pin -pin_name $outer -layer M5 -location [list $x 0] -force_to_die_boundary
    }
}

# CLOCK AND TEST PINS
# The core clock enters at the northwest corner, where its scan mux and the
# root of the tree stand, with the scan clock and test controls beside it.
place_along [list core_clk scan_clk scan_mode scan_en] north \
    [expr {$core_x0 + 2}] [expr {$core_x0 + 5}]

# TONE CUT AND LANE CHAINS
# Above each lane: its eight tone-cut lines and its scan chains, on the half
# of the lane away from the middle of the die.
for {set lane 0} {$lane < 8} {incr lane} {
    set pins {}
    for {set tone 0} {$tone < 8} {incr tone} {
        lappend pins "tone_cut\[[expr {8 * $lane + $tone}]\]"
    }
    for {set chain 0} {$chain < 8} {incr chain} {
        set bit [expr {8 * $lane + $chain}]
        lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set left [lindex $lane_x $lane]
    if {$lane < 4} {
        place_along $pins north [expr {$left + 5}] [expr {$left + 25}]
    } else {
        place_along $pins north [expr {$left + $lane_width - 25}] [expr {$left + $lane_width - 5}]
    }
}

# SEQUENCER AND RESULTS
# Both streams and the core reset meet at the middle of the north edge, over
# the sequencer, configuration and result logic.
set middle [concat \
    [ports_matching seq_data*] [list seq_valid seq_ready core_rst_n] \
    [list scan_in\[64\] scan_out\[64\] scan_in\[65\] scan_out\[65\]] \
    [list scan_in\[66\] scan_out\[66\] scan_in\[67\] scan_out\[67\]] \
    [list res_ready res_valid] [ports_matching res_data*]]
set half_span [expr {0.24 * [llength $middle]}]
place_along $middle north [expr {$center_x - $half_span}] [expr {$center_x + $half_span}]

check_all_placed
