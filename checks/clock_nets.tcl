# Clock network of one database from its clk port, read by checks/clock_tree.tcl

set odb $::env(CHECK_ODB)
if {![file exists $odb]} {
    error "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "[$block getName] has no clk net"
}

# Buffers, inverters and clock gates are passed through; flops, register
# files and hardened blocks are the sinks
set buffers 0
set gates 0
set sinks 0
set widest 0
set widest_net ""
set pending [list [$port getNet]]
set visited {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
            incr sinks
            continue
        }
        if {[regexp {^(BUF|CKINV|INV|HB)} [$master getName]]} {
            incr buffers
        } elseif {[regexp {^ICG} [$master getName]]} {
            incr gates
        } else {
            puts "TREE logic [$inst getName] [$master getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
puts "TREE design [$block getName]"
puts "TREE buffers $buffers gates $gates sinks $sinks nets [dict size $visited]"
puts "TREE widest $widest $widest_net"
