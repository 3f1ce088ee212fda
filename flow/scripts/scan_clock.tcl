# SCAN CLOCK TRUNK
# In shift each partition's lane tree takes scan_clk through the partition's
# own scan_clk pin, while its core tree takes it through the top's root mux.
# The functional constraints hold scan_clk at 0, so repair leaves its net as
# a chain of small buffers, over a nanosecond to the far partition. A trunk
# of strong buffers in the channel above the partitions replaces that chain,
# so every partition sees scan_clk at its scan_clk pin about when the core
# tree delivers it to its core_clk pin.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_net [[$block findBTerm scan_clk] getNet]

# Repair buffers between the port and its loads
set buffers {}
set nets [list $port_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getType] ne "CORE"} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend buffers [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
    }
}
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}
utl::info FLW 910 "Scan clock: [llength $buffers] repair buffers removed"

# Partition pins in order along the row
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mru_lane"} continue
    set iterm [$inst findITerm scan_clk]
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm]
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 8} {
    error "expected eight partition scan_clk pins, found [llength $pins]"
}

# Trunk buffers: one under the port, then one a row above each partition's
# pin, each driving its partition and the next buffer
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set places [list [list [$port_box xMin] [expr {[$core yMax] - 2 * $row_height}] {}]]
foreach pin $pins {
    lappend places [list [lindex $pin 0] [expr {[lindex $pin 1] + $row_height}] [lindex $pin 2]]
}

proc add_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    return $output_net
}

set driver_net $port_net
set stage 0
foreach place $places {
    lassign $place x y load
    set driver_net [add_buffer $master scan_clock_trunk_$stage $x $y $driver_net]
    if {$load ne ""} {
        $load disconnect
        $load connect $driver_net
    }
    incr stage
}

# Delay pads: the near partitions are tapped from the trunk earlier than the
# far ones, so each gets the number of small buffers that SCAN_CLOCK_PADS
# gives, in row order, between its tap and its pin.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {[llength $::env(SCAN_CLOCK_PADS)] != 8} {
    error "SCAN_CLOCK_PADS needs one count for each of the eight partitions"
}
foreach pin $pins count $::env(SCAN_CLOCK_PADS) partition {0 1 2 3 4 5 6 7} {
    lassign $pin x y load
    set driver_net [$load getNet]
    for {set pad 0} {$pad < $count} {incr pad} {
        set driver_net [add_buffer $pad_master scan_clock_pad_${partition}_$pad $x [expr {$y + $row_height}] $driver_net]
    }
    if {$count > 0} {
        $load disconnect
        $load connect $driver_net
    }
}
# The functional constraints see no timing on the trunk, so repair would
# shrink its buffers and split its wires: it is left alone.
set_dont_touch [get_cells {scan_clock_trunk_* scan_clock_pad_*}]
set_dont_touch [get_nets {scan_clock_trunk_*_clock scan_clock_pad_*_clock}]
global_connect
detailed_placement
utl::info FLW 911 "Scan clock: trunk of $stage buffers"

source [file join [file dirname [info script]] cts_wires.tcl]
