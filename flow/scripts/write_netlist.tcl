foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Taps and fill have no function, so the netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} [$master getType]] >= 0} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
