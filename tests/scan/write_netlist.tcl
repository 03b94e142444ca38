# Flat netlist of a placed or routed database, without physical-only cells

read_db $::env(SCAN_ODB)

# Taps, fill and decap have no signal pins and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
