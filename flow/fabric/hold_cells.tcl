# Hold delay cells beside the pins that they drive (fabric global route and ECO stages)
#
# The hold repair puts a delay cell part-way along a long net, so that the
# weak cell drives tens of um of wire: on fabric run 16 an HB4xp67 on
# cop_w_rsp_data[155] drove 32 um at a 215.7 ps transition and took 219.6 ps
# extracted (runs/rsf_fabric_17_hold_cells.rst).

# Hold delay cells that stand far from the pins that they drive are moved
# beside those pins, so that the stronger driver ahead of them takes the long
# wire and the delay cell drives a short one. A cell whose loads spread over
# more than max_spread um stays. Chains are followed back by repeating the
# pass. Returns the names of the moved cells.
proc hold_cells_to_loads {min_distance max_spread} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved_now 0
        foreach inst [$block getInsts] {
            if {![string match hold* [$inst getName]]} continue
            if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
            set out [$inst findITerm Y]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            set xs {}
            set ys {}
            foreach iterm [[$out getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] ok x y
                if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [[$out getNet] getBTerms] {
                lassign [$bterm getFirstPinLocation] ok x y
                lappend xs $x
                lappend ys $y
            }
            if {[llength $xs] == 0} continue
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
            if {$spread > $max_spread} continue
            set cx [expr {([lindex $xs end] + [lindex $xs 0]) / 2}]
            set cy [expr {([lindex $ys end] + [lindex $ys 0]) / 2}]
            lassign [$inst getLocation] x y
            set master [$inst getMaster]
            set x_mid [expr {$x + [$master getWidth] / 2}]
            set y_mid [expr {$y + [$master getHeight] / 2}]
            set distance [expr {(abs($x_mid - $cx) + abs($y_mid - $cy)) / double($dbu)}]
            if {$distance <= $min_distance} continue
            $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend moved [$inst getName]
            incr moved_now
        }
        if {$moved_now == 0} break
    }
    return [lsort -unique $moved]
}
