# CLOCK ROOT
# The core clock's scan mux is fixed in the top row under the core_clk pin,
# so that the tree starts at the northwest corner. Placement would pull it
# to the middle of its loads and put some 200 ps of wire ahead of the tree.
set block [ord::get_db_block]
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [[$clock_pin getBBox] xMin]

set top_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} continue
    if {$top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin]} { set top_row $row }
}
set row_box [$top_row getBBox]
set site_width [[$top_row getSite] getWidth]

# Cells already in the row (end caps and taps), as x ranges
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}

proc free_at {x width taken} {
    foreach range $taken {
        if {$x < [lindex $range 1] && $x + $width > [lindex $range 0]} { return 0 }
    }
    return 1
}

set x [expr {[$row_box xMin] + $site_width * int(($pin_x - [$row_box xMin]) / $site_width)}]
foreach name {u_clock_mux.u_select_inverter u_clock_mux.u_mux} {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    while {![free_at $x $width $taken]} { set x [expr {$x + $site_width}] }
    $inst setOrient [$top_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    utl::info FLW 903 "Clock root: $name at [expr {$x / 1000.0}] [expr {[$row_box yMin] / 1000.0}]"
    set x [expr {$x + $width + $site_width}]
}
