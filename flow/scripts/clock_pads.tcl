# DELAY PADS
# Procedures shared by the clock balance after the tree and its trim on the
# routed database. A pad is one buffer in front of a clock load. Its delay
# is set by its master: at SS the flavors and sizes below span about 12 to
# 37 ps in front of a partition pin, in steps of 2 to 4 ps.
set ::pad_masters {}
foreach name {
    BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
    BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "pad master $name not found"
    }
    lappend ::pad_masters $master
}

# Late arrival of the core clock's rising edge at a pin, in ps
proc late_arrival {pin_name} {
    set scene $::env(CLOCK_BALANCE_CORNER)
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin_name]}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at $pin_name"
    }
    return $late
}

proc mean_arrival {pin_names} {
    set total 0.0
    foreach pin_name $pin_names {
        set total [expr {$total + [late_arrival $pin_name]}]
    }
    return [expr {$total / [llength $pin_names]}]
}

# A pad between the net that now drives the load and the load
proc add_pad {master name load x y} {
    set block [ord::get_db_block]
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set input_net [$load getNet]
    set output_net [odb::dbNet_create $block ${name}_clock]
    $output_net setSigType CLOCK
    [$pad findITerm A] connect $input_net
    $load disconnect
    $load connect $output_net
    [$pad findITerm Y] connect $output_net
    return $pad
}

# The pad's master that brings the measured pins' mean arrival closest to
# the target. PARASITICS is the command that updates the wires after a
# swap, or empty where extracted parasitics stand.
proc best_master {pad measured target parasitics} {
    set held [$pad isDoNotTouch]
    $pad setDoNotTouch 0
    set best ""
    set best_error 0.0
    foreach master $::pad_masters {
        $pad swapMaster $master
        if {$parasitics ne ""} { {*}$parasitics }
        set error [expr {abs([mean_arrival $measured] - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $pad swapMaster $best
    if {$parasitics ne ""} { {*}$parasitics }
    $pad setDoNotTouch $held
    return $best
}

# Clock nets of the core clock's tree and the buffers and gates on it
proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} { return [$inst findITerm Y] }
    if {[string match ICG* $master]} { return [$inst findITerm GCLK] }
    return ""
}

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} { return [$inst findITerm A] }
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Register and memory clock pins below a buffer, through buffers and gates
proc subtree_sinks {root} {
    set sinks {}
    set nets [list [[clock_output $root] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [clock_output $inst]
            if {$output ne ""} {
                lappend nets [$output getNet]
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# The partitions, in the block's order
proc partitions {} {
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "mru_lane"} {
            lappend lanes $inst
        }
    }
    if {[llength $lanes] != 8} {
        error "expected eight partitions, found [llength $lanes]"
    }
    return $lanes
}
