# Scan insertion by odb: flop swap before placement, stitch after it

# dbInst swapMaster refuses masters with other pins, so each flop is
# rebuilt on the scan master under its own name, on the same nets.
proc swap_scan_flops {function_cell scan_cell enable_port} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $scan_cell]
    if {$scan_master eq "NULL"} {
        error "scan swap: no master $scan_cell"
    }
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        error "scan swap: $enable_port drives nothing"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $function_cell} continue
        set name [$inst getName]
        set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            [$inst findITerm $pin] disconnect
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    }

    set left 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master findMTerm SI] eq "NULL"} {
            incr left
            puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
        }
    }
    if {$left} {
        error "scan swap: $left flops left without scan"
    }
    puts "scan swap: $swapped flops now $scan_cell"
    return $swapped
}

# Flops are cut into horizontal bands of equal count, band k from the south
# for chain k, and each band is chained west to east. SDFHx1 has only QN, so
# every stage inverts the shifted data.
#
# Each chain ends at the flop nearest its scan output pin, taken out of the
# bands before they are cut: the scan output is a timed output in the
# functional mode too. Chain 0's band lies west of the register files, so
# its east end was a flop 122 um from its pin, and the station's arc to
# scan_out[0] (617.3 ps at SS) missed the top's output budget by 3.0 ps
# (fabric run 18). Shift runs at 100 MHz, so the long wire moves into the
# chain at no cost to it.
proc stitch_scan_chains {chain_count in_port out_port} {
    global scan_out_buffer_cell
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flop_count [llength $flops]
    if {$flop_count < $chain_count} {
        error "scan stitch: only $flop_count scan flops"
    }

    set chain_ends {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set out_term [$block findBTerm "${out_port}\[$k\]"]
        lassign [$out_term getFirstPinLocation] ok pin_x pin_y
        if {!$ok} {
            error "scan stitch: ${out_port}\[$k\] has no placed pin"
        }
        set nearest -1
        set nearest_distance 0
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [lindex $flops $i] inst x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest < 0 || $distance < $nearest_distance} {
                set nearest $i
                set nearest_distance $distance
            }
        }
        lappend chain_ends [lindex $flops $nearest]
        set flops [lreplace $flops $nearest $nearest]
        puts [format "scan stitch: chain %d ends at %s, %.1f um from its pin" $k \
            [[lindex $chain_ends end 0] getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
    }
    set band_count [llength $flops]

    set by_height [lsort -integer -index 2 $flops]
    for {set k 0} {$k < $chain_count} {incr k} {
        set first [expr {$k * $band_count / $chain_count}]
        set last [expr {($k + 1) * $band_count / $chain_count - 1}]
        set chain [lsort -integer -index 1 [lrange $by_height $first $last]]
        lappend chain [lindex $chain_ends $k]

        set in_term [$block findBTerm "${in_port}\[$k\]"]
        set out_term [$block findBTerm "${out_port}\[$k\]"]
        set shift_net [$in_term getNet]
        if {$shift_net eq "NULL"} {
            set shift_net [odb::dbNet_create $block "${in_port}\[$k\]"]
            $in_term connect $shift_net
        }
        foreach flop $chain {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $shift_net
            set shift_net [[$inst findITerm QN] getNet]
        }

        # The RTL ties the scan outputs low. The chain takes the place of the
        # tie, at the port or at the input of its port buffer.
        set out_net [$out_term getNet]
        set port_buffer [port_buffer_of $out_net]
        if {$port_buffer ne ""} {
            set buffer_input [port_buffer_input $port_buffer]
            set tie_net [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $shift_net
        } else {
            # A tied output gets no port buffer, so one is added here: the
            # chain's last flop must not drive the port's wire
            set tie_net $out_net
            if {$out_net ne "NULL"} {
                $out_term disconnect
            }
            set port_net [odb::dbNet_create $block "${out_port}_buffered_$k"]
            $out_term connect $port_net
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer_cell] "${out_port}_buffer_$k"]
            [$buffer findITerm A] connect $shift_net
            [$buffer findITerm Y] connect $port_net
            set pin_box [[lindex [$out_term getBPins] 0] getBBox]
            $buffer setLocation [$pin_box xMin] [$pin_box yMin]
            $buffer setPlacementStatus PLACED
        }
        if {$tie_net ne "NULL"} {
            remove_unloaded_ties $tie_net
        }
        puts "scan stitch: chain $k, [llength $chain] flops"
    }
}

# The buffer that drives a port's net alone, if buffer_ports put one there
proc port_buffer_of {net} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return ""
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

proc port_buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "scan stitch: [$inst getName] has no input"
}

proc remove_unloaded_ties {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
