# Checks that stop a stage, and the timing summary of each stage

# While an SDC is read, a get_* pattern that matches nothing stops the run
# unless the command says -quiet, so no constraint can silently fall away.
# Outside read_sdc the commands behave as usual, since the tools' own procs
# rely on empty matches.
proc refuse_empty_matches {} {
    set ::reading_sdc 0
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::matched_$command] ne ""} continue
        rename ::$command ::matched_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::matched_COMMAND {*}$args]
            if {$::reading_sdc && "-quiet" ni $args} {
                check_each_pattern COMMAND $args $found
            }
            return $found
        }]
    }
    if {[info commands ::unchecked_read_sdc] eq ""} {
        rename ::read_sdc ::unchecked_read_sdc
        proc ::read_sdc {args} {
            set ::reading_sdc 1
            catch {::unchecked_read_sdc {*}$args} message options
            set ::reading_sdc 0
            return -options $options $message
        }
    }
}

proc check_each_pattern {command arguments found} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        if {$argument in {-filter -of_objects -hsc -libraries}} {
            lappend options $argument [lindex $arguments [incr i]]
        } elseif {[string match -* $argument]} {
            lappend options $argument
        } else {
            lappend patterns {*}$argument
        }
    }
    if {[llength $patterns] == 0} {
        if {[llength $found] == 0} {
            error "$command $arguments matches nothing"
        }
        return
    }
    foreach pattern $patterns {
        if {[llength [::matched_$command {*}$options -quiet $pattern]] == 0} {
            error "$command $pattern matches nothing"
        }
    }
}

# Every endpoint constrained, every register clocked, no loop
proc stop_unless_constrained {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or badly clocked logic (listed above)"
    }
    puts "check_setup: clean"
}

# Macros placed, fixed, on the grid, inside the core and apart
proc stop_unless_macros_legal {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name lies off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0} {
        lappend faults "no macro is placed"
    }
    foreach fault $faults {
        puts "macro: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] macro placement faults"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Every supply pin on its net, and each net one connected grid
proc stop_unless_supplies_connected {power ground} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? $power : $ground}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr loose
                if {$loose <= 10} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
            }
        }
    }
    if {$loose} {
        error "$loose supply pins are not on their nets"
    }
    foreach net [list $power $ground] {
        check_power_grid -net $net
    }
    puts "supplies: every pin on $power or $ground, both grids connected"
}

# Share of cells on each Vt; SLVT must stay under its cap
proc stop_unless_vt_plan {slvt_cap_pct} {
    array set count {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            incr count($vt)
            incr total
        }
    }
    set shares {}
    foreach {vt name} {R RVT L LVT SL SLVT} {
        dict set shares $name [expr {100.0 * $count($vt) / max($total, 1)}]
    }
    puts [format "vt: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" \
        [dict get $shares RVT] [dict get $shares LVT] [dict get $shares SLVT] $total]
    if {[dict get $shares SLVT] >= $slvt_cap_pct} {
        error "SLVT is [format %.1f [dict get $shares SLVT]]% of the cells, at or over $slvt_cap_pct%"
    }
}

# Standard cells, their area and the utilization of the core
proc report_cell_summary {stage} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set fixed_area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            set fixed_area [expr {$fixed_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "cells %s: %d standard cells, %.1f um2, utilization %.1f%% with macros and taps" \
        $stage $cells $cell_area [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
}

# Setup at the slow corner, hold at the fast one
proc report_stage_timing {stage report_file} {
    estimate_parasitics -placement
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        $stage $setup_wns $setup_tns $hold_wns]
    report_checks -path_delay max -scenes ss -group_path_count 20 \
        -fields {slew cap fanout} -digits 1 > $report_file
    report_checks -path_delay min -scenes ff -group_path_count 5 \
        -digits 1 >> $report_file
    return [list $setup_wns $setup_tns $hold_wns]
}
