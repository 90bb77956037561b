# Logic netlist of a database, without taps, fill and decap

set odb $::env(CHECK_ODB)
set netlist $::env(CHECK_NETLIST)
if {![file exists $odb]} {
    error "no database $odb"
}
read_db $odb

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist: [[ord::get_db_block] getName] from $odb in $netlist"
