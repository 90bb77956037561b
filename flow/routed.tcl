# Procedures shared by the stages of both levels that read a routed database

# A net named like its driving clock buffer (skew_*, clock_tree_*) reads
# back from SPEF without its inner nodes, so the clock would be timed without
# wires. The nets take the suffix that the finish stage gives them.
proc rename_nets_apart_from_instances {} {
    set renamed 0
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename "${name}_net"
            incr renamed
        }
    }
    return $renamed
}

# Extraction reorders every wire of the block (odb::orderWires), and that
# rewrite is not always geometry-preserving: a repair session that extracted
# its own routed database and then routed the edits started its detailed
# route at 685,549 violations (the station's ECO stage on station run 11), where the
# untouched database had one. So the SPEF comes from a session of its own
# that writes no database, and a session that routes only reads it.
proc extract_to_spef {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 ss
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
}

# Markers of a detailed-route report: a list of {x1 y1 x2 y2 sources}, in um
proc read_route_markers {report} {
    set markers {}
    set sources {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        if {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list $x1 $y1 $x2 $y2 [string trim $sources]]
            set sources {}
        }
    }
    close $handle
    return $markers
}

# The SPEF is read into each corner, since ASAP7 has one set of extraction
# rules and extracting into one process corner leaves the other without wires
proc read_spef_corners {spef {corners {ss ff}}} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# On a routed database repair_timing and repair_design time every net they
# change on trees read back from the stored guides, and after detailed
# routing those miss pins (RSZ-0074 on the station's
# u_response_queue/u_queue/head_load). A repair is therefore told that the
# design is unrouted, so it estimates the nets it changes from placement
# while every other net keeps its extracted parasitics. The tool's own
# design_is_routed is put back whether the repair succeeded or not.
proc on_placement_estimates {command args} {
    rename ::design_is_routed ::checked_design_is_routed
    proc ::design_is_routed {args} {return 0}
    est::set_parasitics_src placement
    catch {$command {*}$args} message options
    rename ::design_is_routed {}
    rename ::checked_design_is_routed ::design_is_routed
    return -options $options $message
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Each cell's master and place and each net's pins before the edits
proc snapshot_block {} {
    set block [ord::get_db_block]
    set masters [dict create]
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set locations [$inst getName] [$inst getLocation]
    }
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set connections [$net getName] [net_pins $net]
    }
    return [dict create masters $masters locations $locations connections $connections]
}

# A master of the same size and the same pin shapes as another, as the
# kit's Vt flavours of one cell are: a swap between them leaves the cell's
# place legal and its wires connected
proc master_pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc same_footprint {a b} {
    if {$a eq $b} {
        return 1
    }
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        return 0
    }
    return [expr {[master_pin_shapes $a] eq [master_pin_shapes $b]}]
}

# Whether a cell kept its master or took one of the same footprint
proc footprint_kept {masters inst} {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        return 0
    }
    set old [[ord::get_db] findMaster [dict get $masters $name]]
    return [same_footprint $old [$inst getMaster]]
}

# Cells on every path with less than guard ps of hold slack at the given
# scenes, so that a setup repair can be kept off them
proc hold_critical_cells {scenes guard} {
    set cells {}
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $guard \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set inst [[get_property $point pin] instance]
                if {$inst ne "NULL" && $inst ne ""} {
                    lappend cells [get_full_name $inst]
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# Puts each named cell whose master changed since the snapshot back on its
# old master. Returns how many were put back.
proc restore_masters {snapshot names} {
    set block [ord::get_db_block]
    set masters [dict get $snapshot masters]
    set restored 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL" || ![dict exists $masters [$inst getName]]} continue
        set old [dict get $masters [$inst getName]]
        if {[[$inst getMaster] getName] ne $old} {
            replace_cell [get_cells $name] $old
            incr restored
        }
    }
    return $restored
}

# Cells whose master changed to one of another footprint since the
# snapshot are put back on their old master. Returns how many were.
proc restore_other_footprints {snapshot} {
    set masters [dict get $snapshot masters]
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && ![footprint_kept $masters $inst]} {
            lappend names $name
        }
    }
    return [restore_masters $snapshot $names]
}

# Cells that are new, changed footprint or moved since the snapshot
proc footprint_changes {snapshot} {
    set masters [dict get $snapshot masters]
    set locations [dict get $snapshot locations]
    set changes {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![footprint_kept $masters $inst] || [dict get $locations $name] ne [$inst getLocation]} {
            lappend changes $name
        }
    }
    return $changes
}

# How many cells took another master since the snapshot
proc swapped_cells {snapshot} {
    set masters [dict get $snapshot masters]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr swapped
        }
    }
    return $swapped
}

# Cells that drive a clock net: clock buffers, clock gates and the clock
# inverters of the tree
proc clock_driving_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend cells [[$iterm getInst] getName]
            }
        }
    }
    return [lsort -unique $cells]
}

# Worst slack of the paths through a set of pins at one scene, or a large
# figure when there is none
proc pins_worst_slack {direction pins delay scene} {
    set paths [find_timing_paths -$direction $pins -path_delay $delay -scenes $scene \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

# Setup repair does not swap registers, so a register that still ends a
# failing path is offered its master's faster Vt flavours of the same
# footprint, in order. A swap stays only if the register's own endpoint
# gains setup slack and every path that it launches or ends keeps at least
# hold_floor ps of hold slack at each hold scene and does not turn a met
# setup check into a failing one. Returns the names of the swapped registers.
proc swap_late_registers {setup_scene hold_scenes hold_floor flavours} {
    set block [ord::get_db_block]
    set swapped {}
    # Each timing query frees the paths of the one before, so the failing
    # endpoints are taken as names first
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scenes $setup_scene -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set sta_inst [$pin instance]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
        lappend endpoints [list [get_full_name $sta_inst] [get_full_name $pin] [get_property $path slack]]
    }
    foreach endpoint $endpoints {
        lassign $endpoint name pin_name start_slack
        set pin [get_pins $pin_name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set cell [get_cells $name]
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem vt]} continue
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        set best_slack $start_slack
        set best_master [$master getName]
        set from_setup [pins_worst_slack from $cell max $setup_scene]
        foreach flavour $flavours {
            if {$flavour eq $vt} continue
            set candidate [[ord::get_db] findMaster ${stem}$flavour]
            if {$candidate eq "NULL" || ![same_footprint $master $candidate]} continue
            replace_cell $cell ${stem}$flavour
            set slack [pins_worst_slack to $pin max $setup_scene]
            set hold_ok 1
            foreach scene $hold_scenes {
                if {[pins_worst_slack from $cell min $scene] < $hold_floor ||
                    [pins_worst_slack to $inputs min $scene] < $hold_floor} {
                    set hold_ok 0
                }
            }
            set new_from_setup [pins_worst_slack from $cell max $setup_scene]
            if {$slack > $best_slack && $hold_ok && ($new_from_setup >= 0 || $new_from_setup >= $from_setup)} {
                set best_slack $slack
                set best_master ${stem}$flavour
            }
        }
        replace_cell $cell $best_master
        if {$best_master ne [$master getName]} {
            lappend swapped $name
            puts [format "eco registers: %s %s -> %s, setup slack %.1f -> %.1f ps" \
                $name [$master getName] $best_master $start_slack $best_slack]
        }
    }
    return $swapped
}

# Cells that kept their footprint and place are locked, so only new and
# resized cells, and those named in free, move
proc legalize_edits {snapshot {free {}}} {
    set block [ord::get_db_block]
    set masters [dict get $snapshot masters]
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {$name in $free} continue
        if {[footprint_kept $masters $inst]} {
            lappend unchanged $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Every net whose pins changed, or whose cells are new, resized or moved,
# loses its wires, so that the router draws it again. A cell swapped to a
# master of the same footprint keeps its nets' wires.
proc clear_edited_nets {snapshot} {
    set block [ord::get_db_block]
    set masters [dict get $snapshot masters]
    set locations [dict get $snapshot locations]
    set connections [dict get $snapshot connections]
    set added 0
    set resized 0
    set swapped 0
    set moved 0
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
            lappend touched $inst
        } elseif {![footprint_kept $masters $inst]} {
            incr resized
            lappend touched $inst
        } elseif {[dict get $locations $name] ne [$inst getLocation]} {
            incr moved
            lappend touched $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr swapped
        }
    }
    set cleared {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            lappend cleared $net
        }
    }
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend cleared $net
            }
        }
    }
    set rerouted 0
    foreach net [lsort -unique $cleared] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco edits: $added cells added, $resized resized, $swapped swapped in place, $moved moved, $rerouted routed nets cleared"
}

# The router can stop on a routed database with DRT-1231 (a pin without an
# access point), on a net that the edits did not touch (station ECO on run
# 15: u_scoreboard/count[7][1]/SI in the second iteration). The nets of that
# pin's cell then lose their wires too, and the route starts again, at most
# four times.
proc detailed_route_clearing_pins {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message options]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
            return -options $options $message
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $inst_name, which is not in the block"
        }
        # A clock net is cleared only when the same pin fails again with
        # its other nets cleared: on fabric run 11 the first retry took a
        # register tree's leaf net, whose new route moved hold at FF by
        # about 9 ps
        set key "[$inst getName]/$pin_name"
        set with_clocks [expr {[info exists failed_pins($key)]}]
        set failed_pins($key) 1
        set cleared {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            if {[$net getSigType] eq "CLOCK" && !$with_clocks} continue
            odb::dbWire_destroy [$net getWire]
            lappend cleared [$net getName]
        }
        puts "eco route: DRT-1231 at $key, attempt $attempt; nets cleared: $cleared"
    }
}

# Routes the cleared nets. global_route leaves nets that have wires alone,
# so it routes only those. It counts the routed nets' wires as blockages,
# so it finds overflow where the new nets crowd between them (149 gcell
# overflows on M2 to M4 after 50 iterations for 882 nets on station run 15),
# and the detailed router, which may move other nets' wires, is left to
# resolve it. If markers stay after end_iter iterations, the signal nets
# named at them lose their wires and are drawn again (on the station's run 16 route
# that made 26 markers 102, so the station's route stage no longer does it).
# Returns the number of violations left.
proc route_edits {report_dir end_iter {reroute_markers 1}} {
    set block [ord::get_db_block]
    global_route -congestion_iterations 50 -allow_congestion -verbose \
        -congestion_report_file $report_dir/eco_congestion.rpt
    detailed_route_clearing_pins \
        -output_drc $report_dir/eco_drc.rpt \
        -droute_end_iter $end_iter \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "eco route: $violations violations after the first route"
    if {$violations == 0 || !$reroute_markers} {
        return $violations
    }
    set marker_nets {}
    foreach marker [read_route_markers $report_dir/eco_drc.rpt] {
        foreach source [lindex $marker 4] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend marker_nets $name
            }
        }
    }
    # Clock nets keep their wires: the tree was balanced on them, and on
    # fabric run 11 redrawing the register trees' root nets here went with
    # hold at FF moving from +5.7 ps on estimates to -3.4 ps extracted
    set marker_nets [lsort -unique $marker_nets]
    set rerouted {}
    set clock_nets {}
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $name
            continue
        }
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
    }
    puts "eco route: [llength $rerouted] nets at the markers rerouted: $rerouted"
    puts "eco route: [llength $clock_nets] clock nets at the markers kept as drawn: $clock_nets"
    detailed_route_clearing_pins \
        -output_drc $report_dir/eco_drc_reroute.rpt \
        -droute_end_iter 16 \
        -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "eco route: $violations violations after the reroute"
    return $violations
}
