set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first because the first library sets the time unit (ps).
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
foreach macro_lib [split [string trim $::env(SYNTH_MACRO_LIBS)]] {
    read_liberty $macro_lib
}

# REGISTERS
# Keep every register under its RTL name, so that the scan swap, the crossing
# constraints and the equivalence check all see the flops that the RTL writes.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend parameters -blackbox $box
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# MAPPING
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv

write_netlist -flat $netlist
