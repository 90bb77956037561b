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
# above the floor, or loses nothing where it was below it. The nets of the traded cells then lose their wires and are
# routed again on their own guides, as in the markers stage.
#
# The result is written as 6_ports.odb only if its route is clean and its
# extracted setup and hold are no worse than those of the markers stage's
# database; otherwise that database is written under the name unchanged, and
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

# The markers stage's database and its extraction go on unchanged
proc keep_markers_database {reason} {
    global build_dir report_dir
    file copy -force $build_dir/6_markers.odb $build_dir/6_ports.odb
    file copy -force $report_dir/ports_before.spef $report_dir/ports_after.spef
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
if {[llength $traded] == 0} {
    keep_markers_database "no chain traded"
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
detailed_route_clearing_pins -output_drc $report_dir/ports_drc.rpt -droute_end_iter 38 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "ports route: $violations violations"
write_db $build_dir/6_ports_try.odb

extract_to_spef $report_dir/ports_after.spef
read_spef_corners $report_dir/ports_after.spef
set after [corner_timing]
puts [format "ports after: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$after]
foreach port $traded {
    puts [format "ports after: %s setup %.1f ps, hold ss %.1f ps, ff %.1f ps" $port {*}[port_slacks $port]]
}
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/ports_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/ports_timing.rpt

set worse [expr {[lindex $after 0] < [lindex $before 0] - 0.05 ||
                 min([lindex $after 2], [lindex $after 3]) < min(0.0, min([lindex $before 2], [lindex $before 3]))}]
if {$violations == 0 && !$worse} {
    file rename -force $build_dir/6_ports_try.odb $build_dir/6_ports.odb
    puts "ports: the rerouted database is kept"
} else {
    file delete $build_dir/6_ports_try.odb
    keep_markers_database "$violations violations; timing [expr {$worse ? "worse" : "no worse"}]"
}
