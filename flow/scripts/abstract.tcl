# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# The parent drives and loads these pins with its own cells, so the view
# carries neither the budget's driver nor its load. The stage's SDC names
# the driver in the slow library, which other corners lack, so those lines
# are left out.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set constraints [lsearch -all -inline -not [split [read $source] "\n"] {set_driving_cell *}]
close $source
set filtered $::env(OBJECTS_DIR)/abstract_$::env(VIEW_ROLE).sdc
set sink [open $filtered w]
puts $sink [join $constraints "\n"]
close $sink
read_sdc $filtered
set_load 0 [all_outputs]

# PARASITICS AND CLOCKS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $::env(VIEWS_DIR)
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_ROLE).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
