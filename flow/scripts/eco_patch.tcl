source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# START
set standing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
    dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Names from the plan are plain or escaped as the database keeps them.
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Rows in bands of 5.4 um, as in the scan stitch's serpentine order
set ::band [expr {5.4 * $dbu}]

proc register_master {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]
}

# NEW CELLS
# Plain flops become the SDFH twin that the scan swap makes of every
# DFFHQN. The reset synchronizers' DFFASRHQN flops stay plain.
source $::env(ECO_PLAN)
set scan_enable [[$block findBTerm scan_en] getNet]
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

set added {}
set scan_flops {}
set clocked {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set scan 0
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive threshold]} {
        set master_name "SDFHx${drive}_ASAP7_75t_$threshold"
        set scan 1
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin net} $pins {
        if {$net eq "clock"} {
            lappend clocked [$inst findITerm $pin]
        } else {
            [$inst findITerm $pin] connect [find_net $net]
        }
    }
    if {$scan} { lappend scan_flops $inst }
}

# REWIRED REGISTERS
set freed {}
foreach entry $eco_rewire {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    if {$old ne "NULL"} { lappend freed [$old getName] }
}

# SWEEP
# Gates that fed only the old register inputs go, and then whatever fed
# only them, until every driver left has a load.
set touched {}
set removed {}
while {[llength $freed]} {
    set net [$block findNet [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
    if {$loads} {
        dict set touched [$net getName] 1
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [register_master $master] || [$inst isDoNotTouch]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set busy 1 } }
            }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} { lappend freed [$input getName] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
set expected [lsort $eco_dead]
set swept [lsort [lmap name $removed { string map {\\ {}} $name }]]
if {$swept ne [lsort [lmap name $expected { string map {\\ {}} $name }]]} {
    utl::warn FLW 940 "ECO: swept [llength $removed] cells, the plan expected [llength $expected]"
}

# CLOCK LEAVES
# A leaf is a net from a clock buffer to register clock pins, with the
# places of those registers.
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [register_master [[$iterm getInst] getMaster]]} {
            lappend sinks [center [$iterm getInst]]
        }
    }
    if {[llength $sinks]} { dict set leaves [$net getName] $sinks }
}

# No leaf takes more registers than the largest leaf of the tree builder.
set leaf_room {}
set largest [tcl::mathfunc::max {*}[lmap {name sinks} $leaves { llength $sinks }]]
foreach {name sinks} $leaves { dict set leaf_room $name [expr {$largest - [llength $sinks]}] }

proc open_leaves {} {
    dict filter $::leaves script {name sinks} { expr {[dict get $::leaf_room $name] > 0} }
}

# Nearest of several groups of places: its name, distance and place
proc nearest {place groups} {
    set best ""
    foreach {name places} $groups {
        foreach other $places {
            set gap [distance $place $other]
            if {$best eq "" || $gap < [lindex $best 1]} { set best [list $name $gap $other] }
        }
    }
    return $best
}

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, those of new
# cells as they find a place. A new flop then moves next to the nearest
# register of the clock tree, so that its leaf gains no long branch, and the
# gates settle again around the flops.
proc pin_places {inst placed} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst} continue
            if {[dict exists $placed $owner]} {
                lappend places [dict get $placed $owner]
            } elseif {![dict exists $placed new:$owner] && [$owner isPlaced]} {
                lappend places [center $owner]
            }
        }
        foreach bterm [$net getBTerms] {
            set bpin [lindex [$bterm getBPins] 0]
            if {$bpin ne ""} { lappend places [center $bpin] }
        }
    }
    return $places
}

proc settle {insts placed passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $insts {
            set places [pin_places $inst $placed]
            if {![llength $places]} continue
            set x 0
            set y 0
            foreach place $places {
                set x [expr {$x + [lindex $place 0]}]
                set y [expr {$y + [lindex $place 1]}]
            }
            dict set placed $inst [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
            dict unset placed new:$inst
        }
    }
    return $placed
}

# Legal places for new cells, with every other instance locked, so that no
# cell of release 1.0 moves
proc legalize {insts} {
    set moving {}
    foreach inst $insts { dict set moving $inst 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

set placed {}
foreach inst $added { dict set placed new:$inst 1 }
set placed [settle $added $placed 20]
set gates {}
foreach inst $added {
    if {![dict exists $placed $inst]} { error "ECO: no place for [$inst getName]" }
    if {[register_master [$inst getMaster]]} {
        lassign [nearest [dict get $placed $inst] [open_leaves]] leaf gap place
        dict set placed $inst $place
        dict incr leaf_room $leaf -1
    } else {
        lappend gates $inst
    }
}
set placed [settle $gates $placed 20]
foreach inst $added {
    lassign [dict get $placed $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize $added

# LOADS ON RELEASE 1.0 NETS
# A net of release 1.0 that feeds more than four new pins feeds them
# through new buffers, a dozen pins each in the order of location, so that
# the paths of release 1.0 on it keep their timing.
set new_nets [lsort $eco_nets]
set taps {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} continue
        if {[lsearch -sorted -exact $new_nets [$net getName]] >= 0} continue
        dict lappend taps [$net getName] $iterm
    }
}
set fanout_buffers {}
dict for {name pins} $taps {
    if {[llength $pins] <= 4} continue
    set pins [lsort -command {apply {{a b} {
        lassign [center [$a getInst]] ax ay
        lassign [center [$b getInst]] bx by
        expr {int($ay / $::band) != int($by / $::band) ? $ay - $by : $ax - $bx}
    }}} $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 12} {
        set group [lrange $pins $first [expr {$first + 11}]]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [center [$iterm getInst]] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -location $location \
            -load_pins [lmap iterm $group { sta::db_to_sta_pin $iterm }] -buffer_name eco_fanout -net_name eco_fanout_net]
        lappend fanout_buffers [$block findInst [get_full_name $buffer]]
    }
}
legalize $fanout_buffers
lappend added {*}$fanout_buffers
global_connect

# CLOCK
set leaf_room [dict map {name room} $leaf_room { expr {$largest - [llength [dict get $leaves $name]]} }]
set clock_report {}
foreach iterm $clocked {
    lassign [nearest [center [$iterm getInst]] [open_leaves]] leaf gap
    dict incr leaf_room $leaf -1
    $iterm connect [$block findNet $leaf]
    lappend clock_report [list [[$iterm getInst] getName] $leaf [expr {$gap / double($dbu)}]]
}

# SCAN ENABLE
# As for the clock: the nearest net of the scan enable's buffer tree that
# already feeds SE pins.
set enable_nets {}
set nets [list $scan_enable]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [lsearch -exact $added $inst] < 0} {
            lappend sinks [center $inst]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $sinks]} { dict set enable_nets [$net getName] $sinks }
}
foreach inst $scan_flops {
    [$inst findITerm SE] connect [$block findNet [lindex [nearest [center $inst] $enable_nets] 0]]
}

# SCAN CHAINS
# The top's chains run from scan_in[64] to scan_in[67], through buffers
# between some links. Each new flop goes into the link, of any chain with
# room, whose length it adds least to, so that the chains keep to the order
# of location. A chain has room while it stays within 5% of the mean
# length, the balance limit of the chains.
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return ""
}

set chains {}
set total 0
foreach port {scan_in[64] scan_in[65] scan_in[66] scan_in[67]} {
    set bterm [$block findBTerm $port]
    set members {}
    set iterm [next_scan_input [$bterm getNet]]
    while {$iterm ne ""} {
        set flop [$iterm getInst]
        lappend members $flop
        set iterm [next_scan_input [[$flop findITerm QN] getNet]]
    }
    dict set chains $port [list [center [lindex [$bterm getBPins] 0]] $members]
    incr total [llength $members]
}
set longest [expr {int(1.05 * ($total + [llength $scan_flops]) / [dict size $chains])}]

set successors {}
set joined {}
foreach inst $scan_flops {
    set place [center $inst]
    set best ""
    foreach {port chain} $chains {
        lassign $chain start members
        if {[llength $members] >= $longest} continue
        set previous $start
        set index 0
        foreach flop $members {
            set here [center $flop]
            set cost [expr {[distance $previous $place] + [distance $place $here] - [distance $previous $here]}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set best_port $port
                set best_index $index
            }
            set previous $here
            incr index
        }
    }
    if {$best eq ""} { error "ECO: no scan chain has room for [$inst getName]" }
    lassign [dict get $chains $best_port] start members
    set next [lindex $members $best_index]
    set scan_input [$next findITerm SI]
    set link [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $link
    $scan_input connect [[$inst findITerm QN] getNet]
    dict set touched [$link getName] 1
    dict set chains $best_port [list $start [linsert $members $best_index $inst]]
    dict incr joined $best_port
    lappend successors $scan_input
}

# ROUTING
# The detailed router can stop on a pin without an access point (DRT-1231)
# on a net that the ECO did not touch. That net then loses its wires too,
# and the route is run again.
proc route_detail {} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} { error $message }
        set nets {}
        foreach word [regexp -all -inline {[^\s,;:'"()]+/[^\s,;:'"()]+} $message] {
            set inst [$block findInst [file dirname $word]]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $word]]] }
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [file tail $word]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        if {![llength $nets]} { error $message }
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
    }
    error "ECO: detailed routing still stops after $attempt rounds"
}

# Every net whose pins changed loses its wires and is routed again.
set ::routed {}
proc reroute {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {![dict exists $::routed $name]} { dict set ::routed $name [expr {$wire ne "NULL"}] }
    }
    global_route -end_incremental
    route_detail
}

proc nets_of {insts} {
    set names {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
        }
    }
    return $names
}

foreach name [nets_of $added] { dict set touched $name 1 }
reroute [dict keys $touched]

# TIMING
# Both modes at both corners, as for the hold ECO of release 1.0
set ::clock_tree_built 1
read_sdc -mode func $::env(LEVEL_SDC)
set_mode shift
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env(${corner}_LIB_FILES)
}
read_sdc -mode shift $::env(ECO_SDC)
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

proc extract {} {
    set spef $::env(OBJECTS_DIR)/eco_patch.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# NEW PATHS
# Paths that end on a new flop, a rewired register pin or a scan input
# behind a new flop are the ECO's own, and only they are repaired. Every
# cell and net of release 1.0 is held untouched meanwhile, so that setup
# repair can size and buffer only new cells. New nets keep 10% off the
# slew and load limits, setup is repaired to ECO_SETUP_MARGIN, and hold
# gets a buffer in front of the pin, to the margin that the flow's own
# repair gave every other path.
set endpoints {}
foreach inst $added {
    if {![register_master [$inst getMaster]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend endpoints $iterm
        }
    }
}
foreach entry $eco_rewire {
    lassign $entry name pin
    lappend endpoints [[find_inst $name] findITerm $pin]
}
lappend endpoints {*}$successors

proc worst {iterms property} {
    set worst ""
    foreach iterm $iterms {
        set slack [get_property [sta::db_to_sta_pin $iterm] $property]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![string match eco_* [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

set hold_buffers {}
for {set round 0} {$round < 4} {incr round} {
    extract
    global_route -start_incremental
    set masters {}
    foreach inst [$block getInsts] { dict set masters $inst [$inst getMaster] }
    repair_design -slew_margin 10 -cap_margin 10
    if {[worst $endpoints slack_max] < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {size buffer vt_swap} -skip_gate_cloning
    }
    foreach iterm $endpoints {
        if {[get_property [sta::db_to_sta_pin $iterm] slack_min] >= $::env(HOLD_SLACK_MARGIN)} continue
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set held_here [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        lassign [center $inst] x y
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [sta::db_to_sta_pin $iterm] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold -net_name eco_hold_net]
        foreach {object flag} $held_here { $object setDoNotTouch $flag }
        lappend hold_buffers [$block findInst [get_full_name $buffer]]
    }
    set changed {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst] || [dict get $masters $inst] ne [$inst getMaster]} { lappend changed $inst }
    }
    if {![llength $changed]} {
        global_route -end_incremental
        break
    }
    foreach inst $changed {
        if {[lsearch -exact $added $inst] < 0} { lappend added $inst }
    }
    legalize $changed
    reroute [nets_of $changed]
}
foreach object $held { $object setDoNotTouch 0 }

# ANTENNAS
# Rerouted long nets can break the antenna rules again. The diodes find
# their places with every other cell locked.
set diodes 0
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [llength [$block getInsts]]
    global_route -start_incremental
    repair_antennas
    incr diodes [expr {[llength [$block getInsts]] - $before}]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    route_detail
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
set drc_count 0
if {[file exists $::env(REPORTS_DIR)/5_5_eco_drc.rpt]} {
    set drc_count [regexp -all -line {^\s*violation type} [read [set report [open $::env(REPORTS_DIR)/5_5_eco_drc.rpt]]]]
    close $report
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract

# FIGURES
set moved 0
set resized 0
foreach {name entry} $standing {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $entry master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
puts "ECO figures"
set planned [llength $eco_cells]
puts [format "  cells added %d (%d of the plan, %d buffers for fanout, %d from repair, %d for hold), removed %d, resized %d, moved %d" \
    [llength $added] $planned [llength $fanout_buffers] \
    [expr {[llength $added] - $planned - [llength $fanout_buffers] - [llength $hold_buffers]}] \
    [llength $hold_buffers] [llength $removed] $resized $moved]
set existing [llength [lsearch -all -exact [dict values $::routed] 1]]
puts [format "  nets routed %d, %d of them of release 1.0 and rerouted, antenna diodes %d, DRC violations %d" \
    [dict size $::routed] $existing $diodes $drc_count]
puts [format "  new flops %d, %d of them scanned" [llength $clocked] [llength $scan_flops]]
foreach {port chain} $chains {
    set count [expr {[dict exists $joined $port] ? [dict get $joined $port] : 0}]
    puts [format "  chain %-12s %3d new flops, now %d flops" $port $count [llength [lindex $chain 1]]]
}
foreach entry $clock_report {
    puts [format "  clock %-60s %-26s %6.1f um" {*}$entry]
}
foreach scene [sta::scenes] {
    puts [format "  %-8s setup WNS %7.1f ps  hold WNS %7.1f ps" [sta::Scene_name $scene] \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts [format "  new paths: %d endpoints, setup WNS %7.1f ps  hold WNS %7.1f ps" [llength $endpoints] \
    [worst $endpoints slack_max] [worst $endpoints slack_min]]
if {$moved} { error "ECO: $moved cells of release 1.0 moved" }

# FROZEN LAYOUT
# Sign-off compares the layout with that of release 1.0, and counts removed
# cells against the placement and added flops against the clock tree.
set out [open $::env(ECO_FROZEN_EXCEPT) w]
puts $out "# generated by flow/scripts/eco_patch.tcl, entries for \[frozen\] except"
puts $out "except = \["
puts $out "    # cells of release 1.0 that fed only the rewired register inputs, removed"
foreach name [lsort $removed] { puts $out "    \"[string map {\\ {}} $name]\"," }
puts $out "    # flops of the patch, added to the core clock tree"
foreach iterm $clocked { puts $out "    \"[string map {\\ {}} [[$iterm getInst] getName]]\"," }
puts $out "\]"
close $out

set_mode func
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
