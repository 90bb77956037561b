# rsf_station: the detailed route's last markers, routed again on the nets'
# own guides
#
# Reads the routed ECO's database (6_eco.odb), gives each cell within half a
# micron of a marker that the route left two more free sites at each side,
# legalizes those cells alone, clears the wires of every net that touches a
# moved cell and routes those nets again with the detailed router. No
# global route runs: each cleared net keeps the guide that the global route
# stage drew for it. A new global route drew them around the hot spot
# instead (station run 21: the same 39 nets routed clean, but setup went from
# -45.3 to -164.0 ps; runs/rsf_station_eco_stage.rst).
#
# The result is written as 6_markers.odb only if its route is clean and its
# extracted setup and hold are no worse than the ECO's; otherwise the ECO's
# database is written under that name unchanged, and the log says why.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/station/padding.tcl
source flow/routed.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

proc corner_timing {} {
    return [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
                 [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
}

read_db $build_dir/6_eco.odb
load_libraries
apply_vt_plan
pad_pin_dense_cells
set_kit_parasitics
refuse_empty_matches
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
puts "names: [rename_nets_apart_from_instances] nets renamed apart from the instance of the same name"

# The ECO's timing, from the extraction that it made of its written database
read_spef_corners $report_dir/eco_after.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/eco_after.spef
set before [corner_timing]
puts [format "markers before: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$before]

set snapshot [snapshot_block]
set markers [read_route_markers $report_dir/route_drc_final.rpt]
set dbu [$block getDbUnitsPerMicron]
set marker_cells {}
foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    set lx [expr {round(($x1 - 0.5) * $dbu)}]
    set ly [expr {round(($y1 - 0.5) * $dbu)}]
    set ux [expr {round(($x2 + 0.5) * $dbu)}]
    set uy [expr {round(($y2 + 0.5) * $dbu)}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        if {[$box xMax] < $lx || [$box xMin] > $ux || [$box yMax] < $ly || [$box yMin] > $uy} continue
        lappend marker_cells [$inst getName]
    }
}
set marker_cells [lsort -unique $marker_cells]
puts "markers: [llength $markers] markers in the route report, [llength $marker_cells] cells padded: $marker_cells"

if {[llength $markers] == 0} {
    puts "markers: the route left none, the ECO's database is kept"
    file copy -force $build_dir/6_eco.odb $build_dir/6_markers.odb
    exit
}
# The reroute is for a few markers. Station run 27's route left 120 in the
# scoreboard, whose 147 cells' nets took 3 minutes an iteration here (2,641
# violations, then 921 after 3 iterations and 335 after 8), so the stage
# was stopped and beyond 20 markers it keeps the ECO's database.
set marker_limit 20
if {[llength $markers] > $marker_limit} {
    puts "markers: [llength $markers] markers, over the stage's $marker_limit, the ECO's database is kept"
    file copy -force $build_dir/6_eco.odb $build_dir/6_markers.odb
    exit
}

# One name at a time: get_cells matches a bracketed name given alone, and
# none of those in a list
foreach name $marker_cells {
    set_placement_padding -instances [get_cells $name] -left 2 -right 2
}
legalize_edits $snapshot $marker_cells
clear_edited_nets $snapshot

# Every cleared net must still hold its guide, or the router has nothing to
# follow
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "markers: [llength $unguided] cleared nets have no guide: [lrange $unguided 0 9]"
}

global_connect
stop_unless_supplies_connected VDD VSS
detailed_route_clearing_pins -output_drc $report_dir/markers_drc.rpt -droute_end_iter 38 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "markers route: $violations violations"
write_db $build_dir/6_markers_try.odb

extract_to_spef $report_dir/markers_after.spef
read_spef_corners $report_dir/markers_after.spef
set after [corner_timing]
puts [format "markers after: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$after]
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/markers_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/markers_timing.rpt

# Setup may lose half a picosecond, as in the port stages: on station run 26
# a clean reroute of the scoreboard short read a few hundredths of a
# picosecond worse and was refused at 0.05 ps.
set worse [expr {[lindex $after 0] < [lindex $before 0] - 0.5 ||
                 min([lindex $after 2], [lindex $after 3]) < min(0.0, min([lindex $before 2], [lindex $before 3]))}]
if {$violations == 0 && !$worse} {
    file rename -force $build_dir/6_markers_try.odb $build_dir/6_markers.odb
    puts "markers: the rerouted database is kept"
} else {
    file delete $build_dir/6_markers_try.odb
    file copy -force $build_dir/6_eco.odb $build_dir/6_markers.odb
    puts "markers: the ECO's database is kept ($violations violations; timing [expr {$worse ? "worse" : "no worse"}])"
}
