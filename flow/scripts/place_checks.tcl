# CONSTRAINTS
# Every endpoint constrained, every register clocked, no combinational loop
set report $::env(REPORTS_DIR)/3_place_checks.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
if {[file size $report] > 0} {
    error "constraints leave gaps, see $report"
}

# PLACEMENT
set faults [check_placement -verbose]
if {$faults ne "" && $faults != 0} {
    error "placement is not legal: $faults"
}

# SUPPLY GRID
foreach net {VDD VSS} {
    check_power_grid -net $net
}
