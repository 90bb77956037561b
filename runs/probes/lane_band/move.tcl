# Lane port registers and their buffer chains moved into a band along their pin edge (probe E)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set band_columns [expr {[info exists ::env(BAND_COLUMNS)] ? $::env(BAND_COLUMNS) : 8}]
set band_step [expr {[info exists ::env(BAND_STEP)] ? $::env(BAND_STEP) : 2.5}]
set band_start 3.0
set patterns [split $::env(MOVE_PORTS) ,]

proc chain_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name]}]
}
proc is_register {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match *DFF* $name] || [string match SDF* $name]}]
}
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Chains, from the pin inwards
set chains {}
set missed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $port]} { set match 1 } }
    if {!$match} continue
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set side [expr {$pin_x < ($core_left + $core_right) / 2 ? "west" : "east"}]
    set chain {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        while {$driver ne "NULL"} {
            set inst [$driver getInst]
            set out [output_net $inst]
            if {[llength [loads_of $out]] + [llength [$out getBTerms]] != 1} break
            if {[is_register $inst]} { lappend chain $inst; break }
            if {![chain_cell $inst]} break
            lappend chain $inst
            set input [lindex [single_input $inst] 0]
            set driver [[$input getNet] getFirstOutput]
        }
    } else {
        set loads [loads_of $net]
        while {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[is_register $inst]} { lappend chain $inst; break }
            if {![chain_cell $inst]} break
            lappend chain $inst
            set loads [loads_of [output_net $inst]]
        }
    }
    if {[llength $chain] == 0 || ![is_register [lindex $chain end]]} {
        incr missed
        if {$missed <= 5} { puts "move: $port has no register chain" }
        continue
    }
    lappend chains [list $side $pin_y $port $chain]
}

# Columns by pin order along each edge
set moved 0
set registers 0
foreach side {west east} {
    set edge_chains [lsort -real -index 1 [lsearch -all -inline -index 0 $chains $side]]
    set rank 0
    foreach entry $edge_chains {
        lassign $entry side pin_y port chain
        set depth [expr {$band_start + ($rank % $band_columns) * $band_step}]
        set count [llength $chain]
        set index 0
        foreach inst $chain {
            set offset [expr {$count == 1 ? $depth : 0.5 + ($depth - 0.5) * $index / ($count - 1)}]
            set x [expr {$side eq "west" ? $core_left + $offset : $core_right - $offset}]
            set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
            if {$side eq "east"} { set x [expr {$x - $width}] }
            set y [expr {max($core_bottom, min($core_top - 0.3, $pin_y))}]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            incr index
            incr moved
        }
        incr registers
        incr rank
    }
}
puts "move: $missed ports without a chain"
puts "move: $moved cells in [llength $chains] chains ($registers registers)"
