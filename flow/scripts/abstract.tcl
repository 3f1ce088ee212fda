# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# PARASITICS
# Read ahead of the constraints, since the port budgets of the mode's own
# constraints are taken from the clock arrivals of this layout.
source $::env(PLATFORM_DIR)/setRC.tcl
set extracted [file exists $::env(RESULTS_DIR)/$stage.spef]
if {$extracted} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# CONSTRAINTS
# The parent drives and loads these pins with its own cells, so the view
# carries neither the budget's driver nor its load. The stage's SDC names
# the driver in the slow library, which other corners lack, so those lines
# are left out. VIEW_SDC, when set, names the constraints of another mode.
set view_sdc [expr {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne "" ? $::env(VIEW_SDC) : "$::env(RESULTS_DIR)/$stage.sdc"}]
set source [open $view_sdc]
set constraints [lsearch -all -inline -not [split [read $source] "\n"] {set_driving_cell *}]
close $source
set filtered $::env(OBJECTS_DIR)/abstract_$::env(VIEW_NAME).sdc
set sink [open $filtered w]
puts $sink [join $constraints "\n"]
close $sink
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
read_sdc $filtered
set_load 0 [all_outputs]

# CLOCKS
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
if {$extracted} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
}

# VIEWS
file mkdir $::env(VIEWS_DIR)
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
