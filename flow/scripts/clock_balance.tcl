# CORE CLOCK BALANCE
# The tree builder feeds each pair of partitions from its own leaf buffer,
# and the far pair (lanes 6 and 7) sees core_clk some 25 ps after the near
# ones. It also balances the top's own registers to the partitions' pins
# plus their timing models' insertion, which puts the top's registers about
# 40 ps ahead of the partitions' latest registers. Across the hierarchy the
# two add up to nearly the whole skew limit. Delay pads in front of the
# early partition pins and at the root of the top's own subtree move the
# early side later. The insertion limit leaves room for this, since the
# latest register is in a partition that gets no pad. The estimates here
# are off by several ps, so the routed database trims each pad again
# (clock_trim.tcl).
source [file join [file dirname [info script]] clock_pads.tcl]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Pads in front of a load, each first of the master FIRST, then the last
# one of the master that fits the rest best. None is kept where even the
# fastest overshoots by more than the gap. A partition pin takes one pad
# of the slowest master where it can, so that its one pad can still be
# trimmed faster on the routed database, where the wires to the near pins
# come out shorter than here. The top's registers take pads of the middle
# master, so that their chain can be trimmed both ways.
proc pad_to_target {prefix load x y measured target first} {
    set count 0
    while {$target - [mean_arrival $measured] > $::env(CLOCK_BALANCE_TOLERANCE)} {
        set before [mean_arrival $measured]
        set pad [add_pad $first ${prefix}_$count $load $x $y]
        estimate_parasitics -placement
        if {[mean_arrival $measured] < $target} {
            set load [$pad findITerm A]
            incr count
            continue
        }
        best_master $pad $measured $target {estimate_parasitics -placement}
        if {[mean_arrival $measured] - $target > $target - $before} {
            set output_net [[$pad findITerm Y] getNet]
            $load disconnect
            $load connect [[$pad findITerm A] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
        } else {
            incr count
        }
        break
    }
    return $count
}

# PARTITION PINS
set lanes [partitions]
set lane_pins [lmap inst $lanes { string cat [$inst getName] /core_clk }]
set latest_pin 0.0
foreach pin_name $lane_pins {
    set latest_pin [expr {max($latest_pin, [late_arrival $pin_name])}]
}

foreach inst $lanes pin_name $lane_pins {
    set before [late_arrival $pin_name]
    set load [$inst findITerm core_clk]
    set box [$load getBBox]
    set count [pad_to_target core_clock_pad_[$inst getName] $load [$box xMin] \
        [expr {[$box yMax] + $row_height}] [list $pin_name] $latest_pin [lindex $::pad_masters end]]
    utl::info FLW 920 [format "Core clock: %s at %.1f ps, %d pads, now %.1f ps (latest pin %.1f ps)" \
        $pin_name $before $count [late_arrival $pin_name] $latest_pin]
}

# TOP SUBTREES
# Every net from the clock's root to a partition pin is on the trunk. Each
# buffer that hangs on the trunk and drives no partition starts a subtree of
# the top's own registers and memories.
set trunk_nets {}
foreach inst $lanes {
    set net [[$inst findITerm core_clk] getNet]
    while {$net ne ""} {
        dict set trunk_nets [$net getName] 1
        set driver [driver_of $net]
        set input [expr {$driver eq "" ? "" : [clock_input $driver]}]
        set net [expr {$input eq "" ? "" : [$input getNet]}]
    }
}

set subtree_roots {}
foreach net_name [dict keys $trunk_nets] {
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "mru_lane"} continue
        set output [clock_output $inst]
        if {$output eq ""} {
            error "[$inst getName] is clocked straight from a partition's clock path"
        }
        if {[dict exists $trunk_nets [[$output getNet] getName]]} continue
        dict set subtree_roots [$inst getName] [subtree_sinks $inst]
    }
}

# The top's registers are clocked at the latest partition pin plus the
# partitions' own insertion, so that they sit among the partitions'
# registers and not ahead of them.
set target [expr {$latest_pin + $::env(CORE_CLOCK_PARTITION_LATENCY)}]
dict for {root_name pins} $subtree_roots {
    set root [$block findInst $root_name]
    set before [mean_arrival $pins]
    lassign [$root getLocation] x y
    set middle [lindex $::pad_masters [expr {[llength $::pad_masters] / 2}]]
    set count [pad_to_target core_clock_pad_$root_name [clock_input $root] $x [expr {$y + $row_height}] \
        $pins $target $middle]
    utl::info FLW 921 [format "Core clock: %d top registers under %s at %.1f ps mean, %d pads, now %.1f ps (target %.1f ps)" \
        [llength $pins] $root_name $before $count [mean_arrival $pins] $target]
}

# Repair would take the pads for unneeded buffers.
set pads [get_cells -quiet core_clock_pad_*]
if {[llength $pads]} {
    set_dont_touch $pads
    set_dont_touch [get_nets core_clock_pad_*_clock]
}
global_connect
detailed_placement

source [file join [file dirname [info script]] cts_repair.tcl]
