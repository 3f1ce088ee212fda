set start [clock milliseconds]

# DESIGN
# Read in the order of handoff_sdc.tcl, so that a sign-off SDC takes the
# same references here as it did there.
read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# handoff_corner selects the arrivals of a hand-off SDC. A sign-off SDC
# ignores it and measures its own.
set ::clock_tree_built 1
set ::handoff_corner $::env(HANDOFF_CORNER)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
# Recovery and removal count as setup and hold, as in sign-off.
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# WORST SLACK
proc picoseconds {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}
puts "slack setup [picoseconds [sta::worst_slack_cmd max]]"
puts "slack hold [picoseconds [sta::worst_slack_cmd min]]"

# PORT GROUPS
# Ports are grouped by bus name. Clock ports start no data path of their own.
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
set groups {}
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        dict lappend groups [list $direction [regsub {\[[0-9]+\]$} $name ""]] $port
    }
}

# Worst slack of each group, or with by_clock of each group and capturing
# clock, because a hand-off output budget carries the credit of its clock
proc report_groups {label groups by_clock} {
    foreach key [lsort -index 1 [dict keys $groups]] {
        lassign $key direction name
        set ports [dict get $groups $key]
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
                set clock all
                if {$by_clock} {
                    set capture [get_property $path endpoint_clock]
                    set clock [expr {$capture eq "" ? "-" : [get_name $capture]}]
                }
                set slack [$path slack]
                if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
                    dict set worst $clock $slack
                }
            }
            if {![dict size $worst]} {
                puts "$label $check $direction $name none"
            }
            dict for {clock slack} $worst {
                puts "$label $check $direction $name[expr {$by_clock ? " $clock" : ""}] [picoseconds $slack]"
            }
        }
    }
}

# A reference pin gives an output path the reconvergence credit of the clock
# path that its launching register has in common with the reference register,
# and the hand-off writes that credit into each port's budget. The input
# groups and each output port alone are therefore also timed with the credit
# off, where the hand-off differs from sign-off by exactly its written credit.
report_groups port $groups 0
set budget_groups {}
dict for {key ports} $groups {
    lassign $key direction name
    if {$direction eq "in"} {
        dict set budget_groups $key $ports
        continue
    }
    foreach port $ports {
        dict set budget_groups [list out [get_full_name $port]] $port
    }
}
sta::set_crpr_enabled 0
report_groups budget $budget_groups 1
sta::set_crpr_enabled 1
if {[info exists ::handoff_arrivals]} {
    foreach {corner clock reference early late credit} $::handoff_arrivals {
        if {$corner eq $::handoff_corner} {
            puts "credit $clock $credit"
        }
    }
    foreach {corner clock side port credit} $::handoff_port_credits {
        if {$corner eq $::handoff_corner} {
            puts "credit $clock [dict get {max setup min hold} $side] $port $credit"
        }
    }
}

puts [format "slack report: done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
