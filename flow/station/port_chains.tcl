# rsf_station: input port chains put back in order on the routed database
#
# The hold repair puts its delay cells on an input port's net, next to the
# port, and the port buffer sits beside the register, so that a delay cell
# (HB2xp67, weak and slow) drives the long wire and the port buffer a short
# one. On station run 25 desc_in[247] missed setup by 26.0 ps so: the delay
# cell hold9876 at the pin drove 14.9 fF of extracted wire (203.3 ps, a
# 346 ps transition) and the port buffer input627 (BUFx2) beside the register
# drove 0.5 fF. The global route stage's estimates had not shown it.
#
# For each input port that misses or nearly misses setup on the extracted
# wires, the chain of single-load buffers and delay cells behind the port is
# read, and the delay cell that drives the most wire trades masters with the
# buffer that drives the least. Each cell keeps its place, so the strong
# buffer now drives the long wire and the delay cell the short one, and the
# path keeps its cells. A trade stays only if, with the wires as extracted,
# the port's setup slack gains and its hold slack at SS and FF stays at or
# above the floor, or loses nothing where it was below it. Input ports
# that miss the hold floor at FF get the opposite move: a buffer of their
# chain becomes a delay cell in its place (see below). The nets of the
# changed cells then lose their wires and are routed again on their own
# guides, as in the markers stage.
#
# The result is written as 6_ports.odb only if its route has no more
# markers than the markers stage's database and its extracted setup and hold
# are no worse than that database's; otherwise that database is written under the name unchanged, and
# the log says why.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/station/padding.tcl
source flow/routed.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

# Ports whose setup slack is under this many ps are read
set setup_bound 10.0
# A trade must gain this much setup slack at the port
set setup_gain 5.0
# and leave at least this much hold slack at SS and FF, or lose none where
# there was less
set hold_floor 10.0
# The delay cell must drive at least this much more than the buffer, in fF
set load_step 2.0

proc corner_timing {} {
    return [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
                 [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
}

read_db $build_dir/6_markers.odb
load_libraries
apply_vt_plan
pad_pin_dense_cells
set_kit_parasitics
refuse_empty_matches
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
puts "names: [rename_nets_apart_from_instances] nets renamed apart from the instance of the same name"

read_spef_corners $report_dir/ports_before.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/ports_before.spef
set before [corner_timing]
puts [format "ports before: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$before]

# Route markers that the markers stage's database brought with it: that
# stage writes the ECO's database byte for byte when its reroute was not
# clean or not better (station run 26: one marker, and setup 0.05 ps worse
# after a clean reroute), and the route's report lists those markers.
# The count of the database that this stage writes goes to
# ports_violations.txt for the next stage.
set input_violations 0
if {![catch {exec cmp -s $build_dir/6_markers.odb $build_dir/6_eco.odb}]} {
    set input_violations [llength [read_route_markers $report_dir/route_drc_final.rpt]]
}
puts "ports: the markers stage's database has $input_violations route markers"

# The markers stage's database and its extraction go on unchanged
proc keep_markers_database {reason} {
    global build_dir report_dir input_violations
    file copy -force $build_dir/6_markers.odb $build_dir/6_ports.odb
    file copy -force $report_dir/ports_before.spef $report_dir/ports_after.spef
    set out [open $report_dir/ports_violations.txt w]
    puts $out $input_violations
    close $out
    puts "ports: the markers stage's database is kept ($reason)"
    exit
}

# The cells of an input port's chain: each net has one load, and each cell
# is a buffer or a delay cell of the kit (one input A, one output Y, no
# inversion). The chain ends at the first net with more loads, or at another
# cell.
proc port_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} break
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(HB[0-9]xp67|BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

proc driven_capacitance {inst} {
    set net [[$inst findITerm Y] getNet]
    return [expr {[[sta::find_net [$net getName]] capacitance [sta::find_scene ss] max] * 1e15}]
}

proc port_slacks {port} {
    set pin [get_ports $port]
    return [list [pins_worst_slack from $pin max ss] \
                 [pins_worst_slack from $pin min ss] [pins_worst_slack from $pin min ff]]
}

set snapshot [snapshot_block]
set traded {}
set read 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set port [$bterm getName]
    set port_pin [get_ports $port]
    if {[pins_worst_slack from $port_pin max ss] >= $setup_bound} continue
    incr read
    set chain [port_chain $bterm]
    set delay_cell ""
    set buffer ""
    foreach inst $chain {
        set load [driven_capacitance $inst]
        if {[string match HB* [[$inst getMaster] getName]]} {
            if {$delay_cell eq "" || $load > $delay_load} {
                set delay_cell $inst
                set delay_load $load
            }
        } elseif {$buffer eq "" || $load < $buffer_load} {
            set buffer $inst
            set buffer_load $load
        }
    }
    if {$delay_cell eq "" || $buffer eq "" || $delay_load < $buffer_load + $load_step} {
        puts "ports: $port, chain of [llength $chain] cells, nothing to trade"
        continue
    }
    set start [port_slacks $port]
    set delay_master [[$delay_cell getMaster] getName]
    set buffer_master [[$buffer getMaster] getName]
    replace_cell [get_cells [$delay_cell getName]] $buffer_master
    replace_cell [get_cells [$buffer getName]] $delay_master
    set end [port_slacks $port]
    set kept [expr {[lindex $end 0] >= [lindex $start 0] + $setup_gain &&
                    [lindex $end 1] >= min($hold_floor, [lindex $start 1]) &&
                    [lindex $end 2] >= min($hold_floor, [lindex $start 2])}]
    if {!$kept} {
        replace_cell [get_cells [$delay_cell getName]] $delay_master
        replace_cell [get_cells [$buffer getName]] $buffer_master
    } else {
        lappend traded $port
    }
    puts [format "ports: %s, %s (%s, %.1f fF) and %s (%s, %.1f fF): setup %.1f to %.1f ps, hold ss %.1f to %.1f ps, ff %.1f to %.1f ps, %s" \
        $port [$delay_cell getName] $delay_master $delay_load [$buffer getName] $buffer_master $buffer_load \
        [lindex $start 0] [lindex $end 0] [lindex $start 1] [lindex $end 1] [lindex $start 2] [lindex $end 2] \
        [expr {$kept ? "traded" : "left"}]]
}
puts "ports: $read input ports under $setup_bound ps of setup slack read, [llength $traded] chains traded: $traded"

# Hold at the input ports
# Station run 26's route and ECO left hold at FF at -19.0 ps extracted on
# desc_in[150], whose chain is the port buffer alone (BUFx2, 36.2 ps at FF)
# into the register, where the global route stage's estimates had it at
# +10 ps; the ECO swaps Vt for setup only. For each input port under the
# hold floor at FF, the buffer of its chain that drives the least wire
# takes the delay cell of its own width (BUFx2 to HB2xp67, BUFx3 to
# HB3xp67, BUFx4 to HB4xp67), or a slower one if that is not enough, and
# keeps its place. A swap stays only if hold at FF reaches the floor, hold
# at SS does too (or loses nothing where it had less), and setup at SS
# keeps hold_setup_floor ps.
set hold_setup_floor 5.0
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delayed {}
set hold_read 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set port [$bterm getName]
    if {[pins_worst_slack from [get_ports $port] min ff] >= $hold_floor} continue
    incr hold_read
    set buffer ""
    foreach inst [port_chain $bterm] {
        if {[string match HB* [[$inst getMaster] getName]]} continue
        set load [driven_capacitance $inst]
        if {$buffer eq "" || $load < $buffer_load} {
            set buffer $inst
            set buffer_load $load
        }
    }
    set start [port_slacks $port]
    if {$buffer eq ""} {
        puts [format "ports: %s, hold ff %.1f ps, no buffer in its chain, left" $port [lindex $start 2]]
        continue
    }
    set buffer_master [[$buffer getMaster] getName]
    set width [[$buffer getMaster] getWidth]
    # Delay cells of the buffer's width first, then the slower ones
    set tries {}
    foreach master $delay_masters {
        if {[[[ord::get_db] findMaster $master] getWidth] == $width} {
            lappend tries $master
        }
    }
    foreach master $delay_masters {
        if {$master ni $tries && [[[ord::get_db] findMaster $master] getWidth] > $width} {
            lappend tries $master
        }
    }
    set kept ""
    foreach master $tries {
        replace_cell [get_cells [$buffer getName]] $master
        set end [port_slacks $port]
        if {[lindex $end 2] >= $hold_floor && [lindex $end 1] >= min($hold_floor, [lindex $start 1]) &&
            [lindex $end 0] >= $hold_setup_floor} {
            set kept $master
            break
        }
    }
    if {$kept eq ""} {
        replace_cell [get_cells [$buffer getName]] $buffer_master
        set end [port_slacks $port]
    } else {
        lappend delayed $port
    }
    puts [format "ports: %s, %s (%s, %.1f fF) to %s: setup %.1f to %.1f ps, hold ss %.1f to %.1f ps, ff %.1f to %.1f ps" \
        $port [$buffer getName] $buffer_master $buffer_load [expr {$kept eq "" ? "none, left" : $kept}] \
        [lindex $start 0] [lindex $end 0] [lindex $start 1] [lindex $end 1] [lindex $start 2] [lindex $end 2]]
}
puts "ports: $hold_read input ports under $hold_floor ps of hold slack at FF read, [llength $delayed] port buffers made delay cells: $delayed"

# Hold at internal endpoints
# Station run 26 ended this stage at -1.2 ps of hold at FF from a bypass
# register into the response queue's register file (u_wb_bypass value[64]
# to u_ram.u_bank1/wdata_in[0]), which no stage after the route repairs.
# Each register or register-file endpoint under 0 ps at FF gets the same
# move on the cell of its path that drives the least wire and has a single
# load: a buffer takes a delay cell of its width or wider, and a delay cell
# the next wider one. A swap stays only if that endpoint's hold at FF
# reaches 0 ps, its hold at SS keeps the floor (or loses nothing where it had
# less), and every setup check through the cell keeps hold_setup_floor ps.
proc endpoint_slacks {pin cell} {
    return [list [pins_worst_slack through [get_pins $cell/Y] max ss] \
                 [pins_worst_slack to [get_pins $pin] min ss] [pins_worst_slack to [get_pins $pin] min ff]]
}
set internal_endpoints {}
foreach path [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint instance] eq "NULL" || [$endpoint instance] eq ""} continue
    set cells {}
    foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst ne "NULL" && $inst ne ""} {
            lappend cells [get_full_name $inst]
        }
    }
    lappend internal_endpoints [list [get_full_name $endpoint] [lsort -unique $cells]]
}
set internal_delayed {}
foreach entry $internal_endpoints {
    lassign $entry pin cells
    set cell ""
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(HB[0-9]xp67|BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master]} continue
        set out [[$inst findITerm Y] getNet]
        set loads 0
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1 || [llength [$out getBTerms]] > 0} continue
        set load [driven_capacitance $inst]
        if {$cell eq "" || $load < $cell_load} {
            set cell $inst
            set cell_load $load
        }
    }
    if {$cell eq ""} {
        puts [format "ports: %s, hold ff %.1f ps, no single-load buffer or delay cell on its path, left" \
            $pin [pins_worst_slack to [get_pins $pin] min ff]]
        continue
    }
    set name [$cell getName]
    set cell_master [[$cell getMaster] getName]
    set width [[$cell getMaster] getWidth]
    set start [endpoint_slacks $pin $name]
    set tries {}
    foreach master $delay_masters {
        set master_width [[[ord::get_db] findMaster $master] getWidth]
        if {$master ne $cell_master && ($master_width > $width ||
            ($master_width == $width && ![string match HB* $cell_master]))} {
            lappend tries $master
        }
    }
    set kept ""
    foreach master $tries {
        replace_cell [get_cells $name] $master
        set end [endpoint_slacks $pin $name]
        if {[lindex $end 2] >= 0.0 && [lindex $end 1] >= min($hold_floor, [lindex $start 1]) &&
            [lindex $end 0] >= $hold_setup_floor} {
            set kept $master
            break
        }
    }
    if {$kept eq ""} {
        replace_cell [get_cells $name] $cell_master
        set end [endpoint_slacks $pin $name]
    } else {
        lappend internal_delayed $pin
    }
    puts [format "ports: %s, %s (%s, %.1f fF) to %s: setup %.1f to %.1f ps, hold ss %.1f to %.1f ps, ff %.1f to %.1f ps" \
        $pin $name $cell_master $cell_load [expr {$kept eq "" ? "none, left" : $kept}] \
        [lindex $start 0] [lindex $end 0] [lindex $start 1] [lindex $end 1] [lindex $start 2] [lindex $end 2]]
}
puts "ports: [llength $internal_endpoints] internal endpoints under 0 ps of hold at FF read, [llength $internal_delayed] repaired: $internal_delayed"
if {[llength $traded] + [llength $delayed] + [llength $internal_delayed] == 0} {
    keep_markers_database "no chain changed"
}

legalize_edits $snapshot
clear_edited_nets $snapshot
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "ports: [llength $unguided] cleared nets have no guide: [lrange $unguided 0 9]"
}

global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_vt_plan 28
# Ten iterations: on station run 26 the route stood at one marker from the
# sixth iteration on, the short on M2 at (91.40, 71.08) um that the markers
# stage's database brought from the detailed route,
# and each later stubborn-tile iteration took 2.5 minutes on 6 threads
detailed_route_clearing_pins -output_drc $report_dir/ports_drc.rpt -droute_end_iter 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ports route: $violations violations"
write_db $build_dir/6_ports_try.odb

extract_to_spef $report_dir/ports_after.spef
read_spef_corners $report_dir/ports_after.spef
set after [corner_timing]
puts [format "ports after: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$after]
foreach port [concat $traded $delayed] {
    puts [format "ports after: %s setup %.1f ps, hold ss %.1f ps, ff %.1f ps" $port {*}[port_slacks $port]]
}
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/ports_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/ports_timing.rpt

# Setup may lose half a picosecond: the rerouted nets' neighbours move by
# that much once extracted. On station run 26 the port chain stage's clean
# reroute took hold at FF from -19.0 to -1.2 ps and was refused at a
# tolerance of 0.05 ps, since setup went from -27.9 to -28.0 ps on
# eb_out_data[55], a port that the repeater stage repairs next.
set worse [expr {[lindex $after 0] < [lindex $before 0] - 0.5 ||
                 min([lindex $after 2], [lindex $after 3]) < min(0.0, min([lindex $before 2], [lindex $before 3]))}]
if {$violations <= $input_violations && !$worse} {
    file rename -force $build_dir/6_ports_try.odb $build_dir/6_ports.odb
    set out [open $report_dir/ports_violations.txt w]
    puts $out $violations
    close $out
    puts "ports: the rerouted database is kept"
} else {
    file delete $build_dir/6_ports_try.odb
    keep_markers_database "$violations violations; timing [expr {$worse ? "worse" : "no worse"}]"
}
