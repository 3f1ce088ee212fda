# CORE CLOCK TRIM
# The pads of the clock balance were chosen on estimated wires, which put
# the partitions' pins up to 8 ps off their final arrivals. On the routed
# database, with extracted parasitics, each pad of a chain in turn gets the
# master that brings its load closest to the target again. A swap moves
# nothing but the pad, whose nets the ECO routes again.
source [file join [file dirname [info script]] clock_pads.tcl]
set block [ord::get_db_block]
set_mode func

# Pads between a load and the tree, nearest the tree last
proc pad_chain {load} {
    set chain {}
    while {1} {
        set driver [driver_of [$load getNet]]
        if {$driver eq "" || ![string match core_clock_pad_* [$driver getName]]} break
        lappend chain $driver
        set load [$driver findITerm A]
    }
    return $chain
}

# PARTITION PINS
# The target is the latest pin that the fastest pads allow.
set lanes [partitions]
set target 0.0
foreach inst $lanes {
    set chain [pad_chain [$inst findITerm core_clk]]
    set masters [lmap pad $chain { $pad getMaster }]
    foreach pad $chain {
        $pad setDoNotTouch 0
        $pad swapMaster [lindex $::pad_masters 0]
    }
    set target [expr {max($target, [late_arrival [$inst getName]/core_clk])}]
    foreach pad $chain master $masters {
        $pad swapMaster $master
        $pad setDoNotTouch 1
    }
}

foreach inst $lanes {
    set pin_name [$inst getName]/core_clk
    set chain [pad_chain [$inst findITerm core_clk]]
    if {![llength $chain]} continue
    set before [late_arrival $pin_name]
    set masters {}
    foreach pad $chain {
        lappend masters [[best_master $pad [list $pin_name] $target ""] getName]
    }
    utl::info FLW 930 [format "Core clock trim: %s from %.1f to %.1f ps with %s (target %.1f ps)" \
        $pin_name $before [late_arrival $pin_name] [join $masters] $target]
}

# TOP SUBTREES
set subtree_target [expr {$target + $::env(CORE_CLOCK_PARTITION_LATENCY)}]
foreach pad [get_cells -quiet core_clock_pad_*] {
    set pad [$block findInst [get_full_name $pad]]
    set output_net [[$pad findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set root [$iterm getInst]
        if {[string match core_clock_pad_* [$root getName]] || [[$root getMaster] getName] eq "mru_lane"} continue
        set pins [subtree_sinks $root]
        set before [mean_arrival $pins]
        set masters {}
        foreach chain_pad [pad_chain [clock_input $root]] {
            lappend masters [[best_master $chain_pad $pins $subtree_target ""] getName]
        }
        utl::info FLW 931 [format "Core clock trim: %d top registers under %s from %.1f to %.1f ps mean with %s (target %.1f ps)" \
            [llength $pins] [$root getName] $before [mean_arrival $pins] [join $masters] $subtree_target]
    }
}
