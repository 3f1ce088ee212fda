source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(METAL_EDIT)

# Names from the edit are plain or escaped as the database keeps them.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "metal edit: no instance $name" }
    return $inst
}

proc find_pin {path} {
    set inst [find_inst [file dirname $path]]
    set iterm [$inst findITerm [file tail $path]]
    if {$iterm eq "NULL"} { error "metal edit: no pin $path" }
    return $iterm
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# NAMED NETS
set nets {}
foreach {role name driver} $edit_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "metal edit: no net $name for $role" }
    set pin [find_pin $driver]
    if {[$pin getNet] ne $net} { error "metal edit: $role net $name is not driven by $driver" }
    dict set nets $role $net
}
# The new flops join the clock leaf of METAL_CLOCK_REFERENCE, and the new nets
# are named METAL_NET_PREFIX*.
set clock_reference [find_inst $::env(METAL_CLOCK_REFERENCE)]
set ::edit_net_prefix $::env(METAL_NET_PREFIX)
dict set nets clock [[$clock_reference findITerm CLK] getNet]
dict set nets scan_enable [[$clock_reference findITerm SE] getNet]

# SPARES
# A spare's kind is its master's function, without drive and flavor.
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
    if {$kind in {TIELOx TIELO}} continue
    dict lappend free $kind $inst
}

# Reference point of the edit: the drivers of its named nets
set points {}
foreach {role name driver} $edit_nets { lappend points [center [[find_pin $driver] getInst]] }
set x 0
set y 0
foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
}
set middle [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]

proc gap {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# GROUPS IN REACH
set reach [expr {$::env(METAL_REACH) * $dbu}]
set groups {}
dict for {kind insts} $free {
    foreach inst $insts {
        if {[gap [center $inst] $middle] > $reach} continue
        regexp {^spare_(g[0-9]+)_} [$inst getName] -> group
        dict lappend groups $group $kind
    }
}
puts "Metal edit: spare groups within $::env(METAL_REACH) um of the edit"
foreach group [lsort -dictionary [dict keys $groups]] {
    puts [format "  %-5s %s" $group [lsort [dict get $groups $group]]]
}

# MAPPING
# Each gate takes the nearest free spare of one of its kinds to the pins of
# the nets that it joins, or to the edit's reference point.
proc net_points {net} {
    set places {}
    foreach iterm [$net getITerms] { lappend places [center [$iterm getInst]] }
    return $places
}

set mapping {}
set needed {}
foreach gate $edit_gates {
    set name [lindex $gate 0]
    set forms [lrange $gate 1 end]
    set places {}
    foreach {pin role} [lindex $forms 0 1] {
        if {[dict exists $nets $role]} { lappend places {*}[net_points [dict get $nets $role]] }
    }
    if {![llength $places]} { set places [list $middle] }
    set best ""
    foreach form $forms {
        lassign $form kind pins
        dict incr needed $kind 0
        if {![dict exists $free $kind]} continue
        foreach inst [dict get $free $kind] {
            set cost 0
            foreach place $places { set cost [expr {$cost + [gap [center $inst] $place]}] }
            set cost [expr {$cost / [llength $places]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst $kind $pins] }
        }
    }
    if {$best eq ""} { error "metal edit: no spare for $name" }
    lassign $best cost inst kind pins
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    dict set mapping $name [list $inst $kind $pins [expr {$cost / $dbu}]]
    dict incr needed $kind
}
puts "Metal edit: gates on spares"
dict for {name entry} $mapping {
    lassign $entry inst kind pins distance
    puts [format "  %-10s %-6s %-22s %6.1f um from its nets' pins" $name $kind [$inst getName] $distance]
}
puts "Metal edit: kinds needed, and free in reach"
dict for {kind count} $needed {
    set spare 0
    dict for {group kinds} $groups { incr spare [llength [lsearch -all -exact $kinds $kind]] }
    puts [format "  %-6s %d needed, %d in reach" $kind $count $spare]
}
if {$::env(METAL_DRY_RUN)} {
    puts "Metal edit: dry run, nothing changed"
    exit
}

# EDIT
# Old drivers first, then each gate's pins, then the scan link.
proc net_of {role} {
    global nets block
    if {[dict exists $nets $role]} { return [dict get $nets $role] }
    set net [$block findNet $role]
    if {$net eq "NULL"} {
        if {![string match ${::edit_net_prefix}* $role]} { error "metal edit: no net for $role" }
        set net [odb::dbNet_create $block $role]
    }
    dict set nets $role $net
    return $net
}

foreach {driver role} $edit_moves {
    set iterm [find_pin $driver]
    $iterm disconnect
    if {$role ne ""} { $iterm connect [net_of $role] }
}
dict for {name entry} $mapping {
    lassign $entry inst kind pins
    foreach {pin role} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal edit: [$inst getName] has no pin $pin" }
        $iterm disconnect
        $iterm connect [net_of $role]
    }
}
# A new flop on a chain: the edit's edit_scan_next pin takes METAL_SCAN_LINK.
if {[info exists edit_scan_next]} {
    set next [find_pin $edit_scan_next]
    $next disconnect
    $next connect [net_of $::env(METAL_SCAN_LINK)]
}

write_def $::env(METAL_EDITED_DEF)
