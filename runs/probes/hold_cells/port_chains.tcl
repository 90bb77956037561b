# Input port chains: the first cell swapped to a buffer of the chain and put at the pin, the delay cells beside the load (probes F5 and F6)
proc port_chains_to_ends {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set swapped 0
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set chain {}
        set current $net
        while {1} {
            set loads {}
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            set name [[$inst getMaster] getName]
            if {![string match BUF* $name] && ![string match HB* $name]} break
            lappend chain $inst
            set current [[$inst findITerm Y] getNet]
            if {$current eq "NULL"} break
        }
        if {[llength $chain] < 2} continue
        set sink [lindex $loads 0]
        if {[llength $loads] != 1} continue
        # Strongest buffer to the front
        set first [lindex $chain 0]
        if {[string match HB* [[$first getMaster] getName]]} {
            set best ""
            foreach inst [lrange $chain 1 end] {
                if {[string match BUF* [[$inst getMaster] getName]]} { set best $inst; break }
            }
            if {$best eq ""} continue
            set master_first [$first getMaster]
            set master_best [$best getMaster]
            $first swapMaster $master_best
            $best swapMaster $master_first
            incr swapped
        }
        # First cell at the pin, the rest at the load
        lassign [$bterm getFirstPinLocation] ok px py
        set master [$first getMaster]
        set px [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $px))}]
        set py [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $py))}]
        $first setLocation $px $py
        $first setPlacementStatus PLACED
        lassign [$sink getAvgXY] ok sx sy
        if {!$ok} { lassign [[$sink getInst] getLocation] sx sy }
        foreach inst [lrange $chain 1 end] {
            if {![string match hold* [$inst getName]] && ![string match HB* [[$inst getMaster] getName]]} continue
            $inst setLocation $sx $sy
            $inst setPlacementStatus PLACED
        }
        incr moved
    }
    puts "port chains: $moved chains placed at their ends, $swapped first cells swapped to a buffer"
}
