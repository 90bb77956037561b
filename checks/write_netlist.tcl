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
# Verilator refuses an instance that shares its name with a wire, as the
# flows' clock buffers do (clock_tree_*, skew_*). For simulation only
# (CHECK_RENAME_APART=1), such wires get a suffix in this session, which is
# never saved; timing keeps the names, which the SPEF uses.
set renamed 0
set block [ord::get_db_block]
if {[info exists ::env(CHECK_RENAME_APART)] && $::env(CHECK_RENAME_APART)} {
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename "${name}_net"
            incr renamed
        }
    }
}
puts "netlist: $renamed wires renamed apart from instances of the same name"

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist: [[ord::get_db_block] getName] from $odb in $netlist"
