# Swap every DFFHQN flop for the SDFH scan flop of the same drive and
# threshold. The reset synchronizers use DFFASRHQN, which has no scan twin,
# so they stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive threshold]} {
        lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$threshold"]
    }
}

foreach entry $flops {
    lassign $entry flop twin_name
    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

# Exceptions that named a replaced flop went with it, so read the
# constraints again now that every flop is back under its own name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::info FLW 901 "Scan swap: [llength $flops] flops now SDFH."
