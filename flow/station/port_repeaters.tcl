# rsf_station: repeaters on the long output port nets of the routed database
#
# The placer puts most lane output registers, and their port buffers beside
# them, away from the edge that their ports sit on, so the port buffer
# drives a wire across the station: on station run 25, after the routed
# ECO, u_eb_lane/out_data[57] missed its output budget by 17.9 ps, with its
# port buffer output1586 (BUFx10) taking 25.9 ps and the wire to the east
# edge 156.3 ps (44.5 fF; 469 ps of transition at the port). The wire's
# delay grows with the square of its length, so a repeater half-way takes
# part of it back.
#
# For each output port that misses or nearly misses its budget on the
# extracted wires, and whose net runs from one cell to the port alone over
# more than min_distance um, a repeater of the driver's own master goes
# half-way between the driver and the pin. The new and the split nets are
# then routed on new global routes, since the split net's guide no longer
# fits it, and the rest of the design keeps its wires.
#
# The result is written as 6_repeaters.odb only if its route has no more
# markers than the port chain stage's database and its extracted setup and
# hold are no worse than that database's; otherwise that database is written under the name unchanged, and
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

# Output ports that miss setup are read. With every port under 10 ps on
# station run 25's database (34 nets across the station's middle), the
# first iteration of the detailed route stood at 1,524 violations after
# eight minutes on four threads, and the try was stopped there.
set setup_bound 0.0
# and get a repeater when their driver stands this far from the pin, in um
set min_distance 40.0

proc corner_timing {} {
    return [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
                 [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
}

proc keep_ports_database {reason} {
    global build_dir
    file copy -force $build_dir/6_ports.odb $build_dir/6_repeaters.odb
    puts "repeaters: the port chain stage's database is kept ($reason)"
    exit
}

read_db $build_dir/6_ports.odb
load_libraries
apply_vt_plan
pad_pin_dense_cells
set_kit_parasitics
refuse_empty_matches
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "names: [rename_nets_apart_from_instances] nets renamed apart from the instance of the same name"

read_spef_corners $report_dir/ports_after.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/ports_after.spef
set before [corner_timing]
puts [format "repeaters before: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$before]

# Route markers that the port chain stage's database brought with it
set count_file $report_dir/ports_violations.txt
if {![file exists $count_file]} {
    error "repeaters: $count_file is missing"
}
set input_violations [string trim [read [open $count_file]]]
puts "repeaters: the port chain stage's database has $input_violations route markers"
# The detailed router works on every marker of the database in each of its
# iterations, and this stage's guard cannot tell them from its own. On
# station run 26 its route ended with two markers where its input had one,
# and on station run 27 (120 markers after the route, 18 after the port
# chain stage) the port chain stage's ten iterations took 4 to 7 minutes
# each, so the stage keeps an input that holds any marker.
if {$input_violations > 0} {
    keep_ports_database "$input_violations route markers in its input"
}

set snapshot [snapshot_block]
set planned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]
    set slack [pins_worst_slack to [get_ports $port] max ss]
    if {$slack >= $setup_bound} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {[llength $drivers] != 1 || $loads > 0} {
        puts "repeaters: $port, [llength $drivers] drivers and $loads cell loads, left"
        continue
    }
    set driver [lindex $drivers 0]
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
        lassign [[$driver getInst] getLocation] dx dy
    }
    lassign [$bterm getFirstPinLocation] ok px py
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    set master [[[$driver getInst] getMaster] getName]
    if {$distance < $min_distance} {
        puts [format "repeaters: %s, setup %.1f ps, driver %s %.1f um from the pin, left" $port $slack [[$driver getInst] getName] $distance]
        continue
    }
    lappend planned [list $port [$net getName] $master [expr {($dx + $px) / 2.0 / $dbu}] [expr {($dy + $py) / 2.0 / $dbu}] $slack $distance]
}

set index 0
set added {}
foreach plan $planned {
    lassign $plan port net_name master x y slack distance
    set name "port_repeater_$index"
    insert_buffer -net [get_nets $net_name] -buffer_cell $master -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"
    lappend added $name
    puts [format "repeaters: %s, setup %.1f ps, driver %.1f um from the pin: %s (%s) at (%.1f, %.1f) um" \
        $port $slack $distance $name $master $x $y]
    incr index
}
puts "repeaters: [llength $added] repeaters on output port nets"
if {[llength $added] == 0} {
    keep_ports_database "no output port net to split"
}

legalize_edits $snapshot
clear_edited_nets $snapshot
global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_vt_plan 28
# Ten iterations, as in the port chain stage. The nets at the markers are
# not rerouted, since those may be the input's own: on station run 26 that
# second pass redrew the two scoreboard nets of the input's short and ended
# with two markers where the input had one.
set violations [route_edits $report_dir 10 0]
puts "repeaters route: $violations violations"
write_db $build_dir/6_repeaters_try.odb

extract_to_spef $report_dir/repeaters_after.spef
read_spef_corners $report_dir/repeaters_after.spef
set after [corner_timing]
puts [format "repeaters after: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$after]
foreach plan $planned {
    set port [lindex $plan 0]
    puts [format "repeaters after: %s setup %.1f ps (%.1f ps before)" $port \
        [pins_worst_slack to [get_ports $port] max ss] [lindex $plan 5]]
}
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/repeaters_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/repeaters_timing.rpt

# Setup may lose half a picosecond: the rerouted nets' neighbours move by
# that much once extracted. On station run 26 the port chain stage's clean
# reroute took hold at FF from -19.0 to -1.2 ps and was refused at a
# tolerance of 0.05 ps, since setup went from -27.9 to -28.0 ps on
# eb_out_data[55], a port that the repeater stage repairs next.
set worse [expr {[lindex $after 0] < [lindex $before 0] - 0.5 ||
                 min([lindex $after 2], [lindex $after 3]) < min(0.0, min([lindex $before 2], [lindex $before 3]))}]
if {$violations <= $input_violations && !$worse} {
    file rename -force $build_dir/6_repeaters_try.odb $build_dir/6_repeaters.odb
    puts "repeaters: the rerouted database is kept"
} else {
    file delete $build_dir/6_repeaters_try.odb
    keep_ports_database "$violations violations; timing [expr {$worse ? "worse" : "no worse"}]"
}
