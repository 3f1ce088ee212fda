# DESIGN
# One corner a session. The parasitics are read before the constraints, as
# sign-off reads them, so that the references are taken on the extracted tree.
read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# CLOCK REFERENCES
# The SDC sources the sign-off installation's sdc.tcl itself, so
# at_mean_arrival exists only once the SDC has run that line. Every answer of
# at_mean_arrival is kept as it comes.
set references {}
proc keep_reference {call code result operation} {
    lappend ::references $result
}
proc watch_sourced_files {args} {
    if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
        trace add execution ::at_mean_arrival leave keep_reference
    }
}
trace add execution source leave watch_sourced_files

# OUTPUT BUDGETS
# Every output budget that counts from a reference register is kept with its
# ports, clock, side and delay, so that each port's credit can be measured.
set output_budgets {}
proc keep_output_budget {call operation} {
    set clock ""
    set reference ""
    set sides {}
    set positional {}
    set words [lrange $call 1 end]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-clock"} {
            set clock [lindex $words [incr index]]
        } elseif {$word eq "-reference_pin"} {
            set reference [lindex $words [incr index]]
        } elseif {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {[regexp {^-[a-z_]+$} $word]} {
            continue
        } else {
            lappend positional $word
        }
    }
    if {$reference eq ""} {
        return
    }
    if {[llength $positional] != 2} {
        error "can't read the output budget: $call"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    lassign $positional budget ports
    foreach port $ports {
        foreach side $sides {
            lappend ::output_budgets [list [get_full_name $port] $clock $side $budget]
        }
    }
}
trace add execution set_output_delay enter keep_output_budget

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
trace remove execution source leave watch_sourced_files
trace remove execution set_output_delay enter keep_output_budget
if {![llength $references]} {
    error "$::env(HANDOFF_SDC) takes no clock reference from at_mean_arrival"
}

# TIMING
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ARRIVALS
# report_arrival gives 'early:late' of each clock edge and transition at a
# pin. Only the rising edge of the clock counts here.
proc arrival_at {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            foreach {transition early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
                if {$early ne "---"} {
                    lappend found [list $transition $early $late]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "[get_full_name $pin] has [llength $found] arrivals of the rising edge of $clock, not one: $found"
    }
    return [lindex $found 0]
}

# The reference register and every other register of its clock have the path
# from the clock's source pin to the first net that fans out in common.
# Sign-off credits the reconvergence pessimism of that path to every output
# path, so the credit is written out with the arrivals. A clock on several
# source pins has no common path.
proc trunk_end {clock} {
    set sources [$clock sources]
    if {[llength $sources] != 1} {
        return ""
    }
    set pin [lindex $sources 0]
    while 1 {
        set loads {}
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} {
                lappend loads $other
            }
        }
        if {[llength $loads] != 1} {
            return $pin
        }
        set outputs [get_pins -of_objects [get_cells -of_objects [lindex $loads 0]] -filter "direction==output"]
        if {[llength $outputs] != 1} {
            return $pin
        }
        set pin [lindex $outputs 0]
    }
}

set out [open $::env(HANDOFF_ARRIVALS) w]
puts $out [join {clock reference early late credit trunk} "\t"]
array set measured {}
foreach reference $references {
    set name [dict get $reference -clock]
    set clock [get_clocks $name]
    if {![dict exists $reference -reference_pin]} {
        set row [list $name - 0 0 0 -]
    } else {
        set pin [dict get $reference -reference_pin]
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        lassign [arrival_at $pin $name] transition early late
        if {$transition ne "rise"} {
            error "[get_full_name $pin] sees $name inverted"
        }
        set end [trunk_end $clock]
        set credit 0
        set trunk -
        if {$end ne ""} {
            lassign [arrival_at $end $name] - trunk_early trunk_late
            set credit [expr {$trunk_late - $trunk_early}]
            set trunk [get_full_name $end]
        }
        set row [list $name [get_full_name $pin] [format %.4f [expr {$early - $rise}]] \
            [format %.4f [expr {$late - $rise}]] [format %.4f $credit] $trunk]
    }
    if {[info exists measured($name)]} {
        if {$measured($name) ne $row} {
            error "$name was referenced twice with different answers: $measured($name) and $row"
        }
        continue
    }
    set measured($name) $row
    puts $out [join $row "\t"]
    puts "handoff arrival [join $row { }]"
}
close $out

# PORT CREDITS
# Sign-off credits an output path with the clock path that its launching
# register shares with the reference register, and that differs from port to
# port. A port's credit is its worst slack with the reconvergence credit on
# less its worst slack with it off, for each side and capturing clock.
proc worst_port_slack {port clock side} {
    set worst ""
    foreach path [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1] {
        set capture [get_property $path endpoint_clock]
        if {$capture eq "" || [get_name $capture] ne $clock} continue
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set budgets [lsort -unique $output_budgets]
array set credited {}
foreach budget $budgets {
    lassign $budget port clock side
    set credited($budget) [worst_port_slack $port $clock $side]
}
sta::set_crpr_enabled 0
set out [open $::env(HANDOFF_CREDITS) w]
puts $out [join {port clock side budget credit} "\t"]
foreach budget $budgets {
    lassign $budget port clock side delay
    set uncredited [worst_port_slack $port $clock $side]
    if {$credited($budget) eq "" && $uncredited eq ""} {
        continue
    }
    if {$credited($budget) eq "" || $uncredited eq ""} {
        error "$port $side on $clock is timed only with the credit [expr {$uncredited eq "" ? "on" : "off"}]"
    }
    set credit [expr {($credited($budget) - $uncredited) * 1e12}]
    if {$credit < -0.0005} {
        error "$port $side on $clock reads [format %.4f $credit] ps worse with the credit on"
    }
    puts $out [join [list $port $clock $side $delay [format %.4f [expr {max($credit, 0.0)}]]] "\t"]
}
sta::set_crpr_enabled 1
close $out
puts "handoff credits [llength $budgets] output budgets"

