source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# START
set standing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# SPARE GROUPS
# The plan gives each spare its site, where the filler left room and the
# routing leaves its own shapes and an M2 track over each input free. The
# inputs of a group go to its tie cells and the outputs stay open.
source $::env(SPARE_PLAN)
set spares {}
foreach group $spare_groups {
    lassign $group name cells
    set members {}
    foreach cell $cells {
        lassign $cell kind master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set inst [odb::dbInst_create $block $master spare_${name}_$kind]
        $inst setOrient [dict get {N R0 FS MX} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set members $kind $inst
        lappend spares $inst
    }
    set index -1
    foreach kinds $spare_tie_groups {
        incr index
        if {![dict exists $members tie$index]} continue
        set net [odb::dbNet_create $block spare_${name}_tie${index}_net]
        foreach iterm [[dict get $members tie$index] getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach kind $kinds {
            if {![dict exists $members $kind]} continue
            foreach iterm [[dict get $members $kind] getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
        }
    }
}
check_placement

filler_placement $::env(FILL_CELLS)
global_connect

# FIGURES
set moved 0
set resized 0
foreach {name entry} $standing {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spares: $name of release 1.3 is gone" }
    lassign $entry master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set kinds {}
foreach inst $spares { dict incr kinds [[$inst getMaster] getName] }
puts "Spare figures"
puts [format "  spare cells %d in %d groups, cells of release 1.3 moved %d, resized %d" \
    [llength $spares] [llength $spare_groups] $moved $resized]
dict for {master count} $kinds { puts [format "  %-26s %4d" $master $count] }
if {$moved || $resized} { error "spares: cells of release 1.3 moved or resized" }

write_def $::env(SPARE_PLACED_DEF)
