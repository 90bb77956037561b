# rsf_fabric floorplan and scan targets, held against the placed database

set placed_odb build/rsf_fabric/4_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set placed_odb $::env(CHECK_ODB)
}

set misses 0
proc verdict {item ok detail} {
    global misses
    if {$ok} {
        puts "PASS  $item: $detail"
    } else {
        puts "MISS  $item: $detail"
        incr misses
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $placed_odb"

# Stations
set missing {}
foreach row {n s} {
    for {set column 0} {$column < 4} {incr column} {
        set inst [$block findInst u_station_$row$column]
        if {$inst eq "NULL"} {
            lappend missing u_station_$row$column
        } else {
            set station($row$column) $inst
        }
    }
}
verdict stations [expr {[llength $missing] == 0}] "8 planned, missing: [expr {[llength $missing] ? $missing : "none"}]"
if {[llength $missing]} {
    puts "\nfloorplan check: $misses MISSES"
    exit 1
}

# Rows: north R0, south mirrored about X, so that the macros of both rows face the centre line
foreach row {n s} wanted {R0 MX} {
    set wrong {}
    for {set column 0} {$column < 4} {incr column} {
        set inst $station($row$column)
        if {[$inst getOrient] ne $wanted || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    set name [expr {$row eq "n" ? "north row" : "south row"}]
    verdict $name [expr {[llength $wrong] == 0}] "$wanted and fixed, exceptions: [expr {[llength $wrong] ? $wrong : "none"}]"
}
set north_low [[$station(n0) getBBox] yMin]
set south_high [[$station(s0) getBBox] yMax]
verdict "row order" [expr {$north_low > $south_high}] \
    [format "north row from y %.2f, south row up to y %.2f" [um $north_low] [um $south_high]]

# Channels: between neighbours in a row, and between the rows, at most 12 um
set channels {}
set worst 0
set narrowest 1e9
set uneven {}
foreach row {n s} {
    for {set column 0} {$column < 3} {incr column} {
        set west [$station($row$column) getBBox]
        set east [$station($row[expr {$column + 1}]) getBBox]
        set gap [expr {[$east xMin] - [$west xMax]}]
        lappend channels [format "%.2f" [um $gap]]
        set worst [expr {max($worst, $gap)}]
        set narrowest [expr {min($narrowest, $gap)}]
        if {[$east yMin] != [$west yMin]} {
            lappend uneven [$station($row$column) getName]
        }
    }
}
verdict "row alignment" [expr {[llength $uneven] == 0}] "[llength $uneven] stations at another y than their east neighbour $uneven"
for {set column 0} {$column < 4} {incr column} {
    set gap [expr {[[$station(n$column) getBBox] yMin] - [[$station(s$column) getBBox] yMax]}]
    lappend channels [format "%.2f" [um $gap]]
    set worst [expr {max($worst, $gap)}]
    set narrowest [expr {min($narrowest, $gap)}]
}
verdict channels [expr {$worst <= 12000 && $narrowest > 0}] "widths $channels um, limit 12"

# Lane pins of neighbours face each other
set skewed {}
foreach row {n s} {
    for {set column 0} {$column < 3} {incr column} {
        set west $station($row$column)
        set east $station($row[expr {$column + 1}])
        foreach {out in} {eb_out_valid eb_in_valid wb_in_valid wb_out_valid eb_out_data[0] eb_in_data[0]} {
            set out_box [[$west findITerm $out] getBBox]
            set in_box [[$east findITerm $in] getBBox]
            if {[$out_box yMin] != [$in_box yMin]} {
                lappend skewed "[$west getName]/$out"
            }
        }
    }
}
verdict "lane pins" [expr {[llength $skewed] == 0}] "[llength $skewed] lane pins off their neighbour's y [lrange $skewed 0 3]"

# End-station columns
# The west end's cells have their centres west of the stations and the east end's east
# of them, in columns of about 25 um. Registers that meet a station's edge pins may sit
# up to 2 um into the mouth of the channel between the rows.
set west_edge [[$station(n0) getBBox] xMin]
set east_edge [[$station(n3) getBBox] xMax]
set mouth 2000
foreach side {west east} {
    set count 0
    set astray {}
    foreach inst [$block getInsts] {
        if {![string match u_end_$side.* [$inst getName]]} continue
        incr count
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($side eq "west" && $centre > $west_edge + $mouth) || ($side eq "east" && $centre < $east_edge - $mouth)} {
            lappend astray [$inst getName]
        }
    }
    set width [expr {$side eq "west" ? $west_edge - [$die xMin] : [$die xMax] - $east_edge}]
    verdict "$side column" [expr {$count > 0 && [llength $astray] == 0 && abs($width - 25000) <= 2000}] \
        [format "%.2f um wide, %d cells, %d outside it %s" [um $width] $count [llength $astray] [lrange $astray 0 2]]
}

# Utilization
# Cells, taps and stations over the core, and the end-station columns on their own,
# which hold most of the top's logic and must stay routable.
set macro_area 0
set cell_area 0
set column_area(west) 0
set column_area(east) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    if {[$box xMax] <= $west_edge} {
        set column_area(west) [expr {$column_area(west) + $area}]
    } elseif {[$box xMin] >= $east_edge} {
        set column_area(east) [expr {$column_area(east) + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= 85.0}] \
    [format "%.1f%% of the core (stations %.1f%%, cells %.1f%%), at most 85" $utilization \
        [expr {100.0 * $macro_area / $core_area}] [expr {100.0 * $cell_area / $core_area}]]
foreach side {west east} {
    set width [expr {$side eq "west" ? $west_edge - [$core xMin] : [$core xMax] - $east_edge}]
    set density [expr {100.0 * $column_area($side) / (double($width) * [$core dy])}]
    verdict "$side column utilization" [expr {$density <= 60.0}] [format "%.1f%%, at most 60" $density]
}

# Keep-outs: soft blockages over the channels, and no row under a station
set blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr blocked
    }
}
set covered {}
foreach row [$block getRows] {
    set row_box [box_list [$row getBBox]]
    foreach key [array names station] {
        if {[overlaps $row_box [box_list [$station($key) getBBox]]]} {
            lappend covered [$station($key) getName]
        }
    }
}
verdict "keep-outs" [expr {$blocked == 7 && [llength $covered] == 0}] \
    "$blocked soft channel blockages of 7, [llength [lsort -unique $covered]] stations over rows"

# Pins
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list {*}[box_list $box] [[$box getTechLayer] getName]]
}

proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    lassign $box x0 y0 x1 y1
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    return inside
}

set sides {
    west {cop_w_* desc_n_in* desc_s_in* rst_n scan_en scan_in*}
    east {cop_e_* desc_n_out* desc_s_out* scan_out*}
}
set layers {north M5 south M5 west M4 east M4}
for {set cluster 0} {$cluster < 8} {incr cluster} {
    set inst [expr {$cluster < 4 ? $station(n$cluster) : $station(s[expr {$cluster - 4}])}]
    set side [expr {$cluster < 4 ? "north" : "south"}]
    set box [$inst getBBox]
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match eng${cluster}_* $name]} continue
        incr count
        set pin [pin_of $name]
        if {$pin eq "" || [edge_of $pin] ne $side || [lindex $pin 4] ne [dict get $layers $side] ||
            [lindex $pin 0] < [$box xMin] || [lindex $pin 2] > [$box xMax]} {
            lappend wrong $name
        }
    }
    verdict "pins eng$cluster" [expr {$count == 331 && [llength $wrong] == 0}] \
        "$count on the $side edge over [$inst getName], [llength $wrong] elsewhere [lrange $wrong 0 3]"
}
foreach {side patterns} $sides {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr count
        set pin [pin_of $name]
        if {$pin eq "" || [edge_of $pin] ne $side || [lindex $pin 4] ne [dict get $layers $side]} {
            lappend wrong $name
        }
    }
    verdict "pins $side" [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count on [dict get $layers $side], [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

set clock_pin [pin_of clk]
if {$clock_pin eq ""} {
    verdict "clock port" 0 "clk has no pin"
} else {
    lassign $clock_pin x0 y0 x1 y1 layer
    set offset [expr {($x0 + $x1) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
    verdict "clock port" [expr {[edge_of $clock_pin] eq "north" && abs($offset) <= 1000}] \
        [format "%s edge on %s, %.3f um from the middle" [edge_of $clock_pin] $layer [um $offset]]
}

# Routing layers: signals M2 to M7 above M1 pin access, supply on M8 and M9
set tech [ord::get_db_tech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set low_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [$wire getShapes]
    foreach shape $shapes {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
            lappend high [$net getName]
        }
    }
}
verdict "signal layers" [expr {$top_layer eq "M7" && [$block getMinRoutingLayer] <= 2 && [llength $high] == 0}] \
    "$low_layer to $top_layer, [llength [lsort -unique $high]] nets above M7"

set supply_layers {}
set strap_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers "$name:[[$box getTechLayer] getName]"
            }
        }
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend strap_layers "$name:[[$box getTechLayer] getName]"
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set strap_layers [lsort -unique $strap_layers]
set straps_ok [expr {[lsearch $strap_layers VDD:M8] >= 0 && [lsearch $strap_layers VDD:M9] >= 0 &&
                     [lsearch $strap_layers VSS:M8] >= 0 && [lsearch $strap_layers VSS:M9] >= 0}]
verdict "supply layers" [expr {$supply_layers eq {VDD:M9 VSS:M9} && $straps_ok}] \
    "pins on $supply_layers, straps on [lsort -unique [lmap item $strap_layers {lindex [split $item :] 1}]]"

# Scan chains
# Each chain is traced from its scan input through repeaters to SI pins or station scan
# inputs, and on from each flop's QN or the station's scan output.
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Loads of a shift net past repeaters: {flop INST}, {station INST BIT} or {port NAME}
proc shift_loads {net} {
    set found {}
    set visited {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> bit] && [[$inst getMaster] isBlock]} {
                lappend found [list station $inst $bit]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
    } elseif {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
        lappend plain_flops [$inst getName]
    }
}
verdict "scan flops" [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops at the top, [llength $plain_flops] without scan [lrange $plain_flops 0 3]"

# Scan enable
# Both modes set scan_en by case analysis, which decides the flops' mode only while every
# SE comes from scan_en through buffers alone.
set reached {}
set pending [list [[$block findBTerm scan_en] getNet]]
set visited {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            if {[string match INV* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend pending [$out getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            dict set reached [$inst getName] 1
        }
    }
}
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $reached [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
verdict "scan enable" [expr {[llength $loose] == 0 && [dict size $reached] > 0}] \
    "[dict size $reached] SE pins on scan_en, [llength $loose] scan flops elsewhere [lrange $loose 0 3]"

# Chains 0 to 15 pass through one row of stations, west to east; 16 to 19 through the top's flops
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 20} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        verdict "chain $chain" 0 "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$start getNet]
    set path {}
    set flops 0
    set end ""
    set fault ""
    while {1} {
        set loads [shift_loads $net]
        set steps [lsearch -all -inline -not -index 0 $loads port]
        set ports {}
        foreach load [lsearch -all -inline -index 0 $loads port] {
            if {[string match scan_out* [lindex $load 1]]} {
                lappend ports [lindex $load 1]
            }
        }
        if {[llength $steps] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0]
            break
        }
        if {[llength $steps] != 1} {
            set fault "[llength $steps] scan loads and [llength $ports] scan outputs after step [llength $path]"
            break
        }
        lassign [lindex $steps 0] kind inst bit
        if {$kind eq "flop"} {
            if {[dict exists $on_chain [$inst getName]]} {
                set fault "[$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr flops
            lappend path flop
            set net [[$inst findITerm QN] getNet]
        } else {
            lappend path [$inst getName]/$bit
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        }
        if {$net eq "NULL"} {
            set fault "the chain stops after step [llength $path]"
            break
        }
    }
    if {$chain < 16} {
        set row [expr {$chain < 8 ? "n" : "s"}]
        set bit [expr {$chain % 8}]
        set expected [list u_station_${row}0/$bit u_station_${row}1/$bit u_station_${row}2/$bit u_station_${row}3/$bit]
        verdict "chain $chain" [expr {$fault eq "" && $path eq $expected && $end eq "scan_out\[$chain\]"}] \
            "scan_in\[$chain\] through [lsort -unique [lmap step $path {lindex [split $step /] 0}]] to [expr {$end eq "" ? "nowhere" : $end}] $fault"
    } else {
        lappend lengths $flops
        set only_flops [expr {[lsort -unique $path] eq "flop"}]
        verdict "chain $chain" [expr {$fault eq "" && $only_flops && $flops > 0 && $end eq "scan_out\[$chain\]"}] \
            "scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}] through $flops top flops $fault"
    }
}
verdict "chain cover" [expr {[dict size $on_chain] == $scan_flops}] \
    "[dict size $on_chain] of $scan_flops top scan flops on chains 16 to 19, lengths $lengths"

puts ""
if {$misses} {
    puts "floorplan check: $misses MISSES"
    exit 1
}
puts "floorplan check: all items pass"
exit 0
