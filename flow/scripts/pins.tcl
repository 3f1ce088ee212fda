# Port names that match a glob pattern, in bus order
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
        }
    }
    lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }
}

# Spread ports evenly along the north or south edge between two x positions (um)
proc place_along {ports side x_from x_to {layer M5}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set y [expr {$side eq "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
    set count [llength $ports]
    if {$count == 0} return
    set step [expr {$count > 1 ? ($x_to - $x_from) / double($count - 1) : 0}]
    set x $x_from
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Stop if the script left a port out
proc check_all_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} { error "ports without a pin: $missing" }
}
