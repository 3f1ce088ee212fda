source [file join [file dirname [info script]] pins.tcl]
set block [ord::get_db_block]

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -skip_io

# FREE PORTS
# The RTL ties the scan outputs of this level low, straight from a tie cell
# or through a port buffer. Scan ports that the RTL already wires (the
# partitions' chains at the top) are left alone.
proc tied_low {net} {
    if {$net eq "NULL"} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set inst [$driver getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL"} {
        return [tied_low [$input getNet]]
    }
    return 0
}

proc free_scan_ports {} {
    set block [ord::get_db_block]
    set inputs {}
    foreach name [ports_matching scan_in*] {
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend inputs $name }
    }
    set outputs {}
    foreach name [ports_matching scan_out*] {
        if {[tied_low [[$block findBTerm $name] getNet]]} { lappend outputs $name }
    }
    if {[llength $inputs] != [llength $outputs]} {
        error "scan ports: [llength $inputs] free inputs, [llength $outputs] free outputs"
    }
    list $inputs $outputs
}
lassign [free_scan_ports] scan_inputs scan_outputs

# Serpentine order over bands of rows, so that chain neighbours are close
proc serpentine {insts band} {
    set dbu [[ord::get_db_block] getDefUnits]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Wire a scan output port to a net, reusing the port buffer if there is one
proc drive_scan_out {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    set driver [$old getFirstOutput]
    set tie {}
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        set tie [[$input getNet] getFirstOutput]
        $input disconnect
        $input connect $net
    } else {
        set tie $driver
        $bterm disconnect
        $bterm connect $net
    }
    if {$tie ne "" && $tie ne "NULL"} {
        set tie_net [$tie getNet]
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    }
}

# CHAINS
# SCAN_DOMAINS lists each clock with its number of chains, in the order of
# the free scan ports. A domain's flops are cut into chains of equal length
# along one serpentine, so that no chain crosses a clock tree.
set scan_cells {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_cells [string map {\\ {}} [$inst getName]] $inst
    }
}

set port_index 0
set lengths {}
foreach {clock chains} $::env(SCAN_DOMAINS) {
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        if {[dict exists $scan_cells $name]} {
            lappend members [dict get $scan_cells $name]
            dict unset scan_cells $name
        }
    }
    set order [serpentine $members 5.4]
    set total [llength $order]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$total * $chain / $chains}]
        set last [expr {$total * ($chain + 1) / $chains - 1}]
        set cells [lrange $order $first $last]

        # A chain must not end on the first stage of a synchronizer, so the
        # last flop that is not one moves to the end.
        set tail [llength $cells]
        while {[string match *stage1* [[lindex $cells [incr tail -1]] getName]]} {}
        set cells [concat [lreplace $cells $tail $tail] [list [lindex $cells $tail]]]

        set scan_in [lindex $scan_inputs $port_index]
        set scan_out [lindex $scan_outputs $port_index]
        set bterm [$block findBTerm $scan_in]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $scan_in]
            $bterm connect $net
        }
        foreach cell $cells {
            [$cell findITerm SI] connect $net
            set net [output_net $cell]
        }
        drive_scan_out $scan_out $net
        lappend lengths "$scan_in:$clock:[llength $cells]"
        incr port_index
    }
}

if {[dict size $scan_cells]} { error "scan flops on no listed clock: [dict keys $scan_cells]" }
if {$port_index != [llength $scan_inputs]} {
    error "SCAN_DOMAINS names $port_index chains for [llength $scan_inputs] free ports"
}
utl::info FLW 902 "Scan chains: $lengths"
