# Lane input registers beside their pins (station placement)

# Each input port that reaches its register through single-load buffers or
# inverters
# has that chain moved towards its pin: the register goes 3 to 20.5 um
# inside the edge, in eight columns taken in turn along the pins so that
# the registers do not pile up at the edge, and the buffers stand between
# the register and the pin, at the pin's height. Detailed placement
# legalizes them later. Returns the number of registers moved.
proc lane_inputs_to_edge {patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left [$core xMin]
    set right [$core xMax]
    set columns 8
    set first [expr {round(3.0 * $dbu)}]
    set step [expr {round(2.5 * $dbu)}]

    # Chains from the pin inwards
    set chains {}
    set missed {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set port [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set match 1 }
        }
        if {!$match} continue
        lassign [$bterm getFirstPinLocation] ok pin_x pin_y
        set chain {}
        set register ""
        set net [$bterm getNet]
        while {$register eq ""} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match *DFF* $master]} {
                set register $inst
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend chain $inst
                set net [[$inst findITerm Y] getNet]
            } else {
                break
            }
        }
        if {$register eq ""} {
            lappend missed $port
            continue
        }
        lappend chains [list [expr {2 * $pin_x < $left + $right ? "west" : "east"}] $pin_y $chain $register]
    }

    set moved 0
    foreach side {west east} {
        set rank 0
        foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $chains $side]] {
            lassign $entry side pin_y chain register
            set depth [expr {$first + ($rank % $columns) * $step}]
            set cells [concat $chain [list $register]]
            set count [llength $cells]
            set index 0
            foreach inst $cells {
                set offset [expr {$count == 1 ? $depth : $dbu / 2 + ($depth - $dbu / 2) * $index / ($count - 1)}]
                set width [[$inst getMaster] getWidth]
                set x [expr {$side eq "west" ? $left + $offset : $right - $offset - $width}]
                set y [expr {min($pin_y, [$core yMax] - [[$inst getMaster] getHeight])}]
                $inst setLocation [expr {round($x)}] [expr {round($y)}]
                $inst setPlacementStatus PLACED
                incr index
            }
            incr rank
            incr moved
        }
    }
    puts "lane inputs: $moved registers moved beside their pins, [llength $missed] ports reach theirs through logic ([join [lrange $missed 0 5] {, }])"
    return $moved
}
