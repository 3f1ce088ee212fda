source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# MODES
# The flow times the functional mode alone, so scan shift has had no hold
# repair. Both modes are loaded here, each at both corners, so that hold
# buffers for shift never cost a functional path its setup.
set ::clock_tree_built 1
read_sdc -mode func $::env(LEVEL_SDC)

# The shift scenes must exist before their SDC is read, because its port
# delays count from the mean clock arrival in those scenes.
set_mode shift
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env(${corner}_LIB_FILES)
}
read_sdc -mode shift $::env(ECO_SDC)
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

proc extract_and_report {when} {
    set spef $::env(OBJECTS_DIR)/eco_$when.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    foreach scene [sta::scenes] {
        puts [format "ECO %s: %-8s setup WNS %7.1f ps  hold WNS %7.1f ps" $when [sta::Scene_name $scene] \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    report_checks -path_delay min -group_path_count 5 -format end -scene shift_BC
}

extract_and_report before

# REPAIR
# Cells that stand stay where they are: the repair moves none, and they are
# locked through legalization, so that only the new hold buffers, and any
# clock pad that the trim swaps, move and have their nets routed again.
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [[$inst getMaster] getName]
}
if {[info exists ::env(CLOCK_TRIM_TCL)]} {
    source $::env(CLOCK_TRIM_TCL)
}
remove_fillers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down -skip_cell_moves

set added {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name]} {
        lappend added $inst
    } elseif {[dict get $standing $name] ne [[$inst getMaster] getName]} {
        lappend added $inst
        incr resized
    }
}
puts "ECO added or resized [llength $added] cells, $resized of them resized"
set moving [lmap inst $added { $inst getName }]
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getName] ni $moving
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ROUTING
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO reroutes [dict size $touched] nets"
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_report after
write_db $::env(RESULTS_DIR)/5_route.odb
