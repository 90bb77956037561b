# rsf_station: slew repair on the routed database's extracted parasitics
#
# Reads the marker-free routed database (6_markers.odb) and the SPEF that
# the slew extraction stage wrote from it in a session of its own, repairs
# the slew and capacitance misses that the extracted wires show, routes the
# changed nets, and writes 6_slew.odb.
#
# The global route stage repairs slew on its own estimates, and those read
# low: on station run 24 every pin read under 320 ps at global route, while
# 72 pins were over it extracted (up to 394.7 ps at the error-log clock
# gates' SE pins, estimated at 225.0 ps). The kit's wire figures per um
# match the extraction; the routed nets carry about 0.9 vias per um of wire
# at 17 ohm a via, and the nets in the response queue's register-file corner
# detour up to twice their length (runs/rsf_station_slew_stage.rst).
#
# The stage is out of the default build (make STATION_SLEW=1 runs it): on
# station run 24's database its guard kept none of the five settings below.
#
# The result is kept only if its route is clean, its extracted setup and
# hold are no worse than before, and fewer pins miss their slew limit;
# otherwise the marker stage's database is written under this stage's name
# unchanged, and the log says why.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/station/padding.tcl
source flow/routed.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_markers.odb
load_libraries
apply_vt_plan
pad_pin_dense_cells
set_kit_parasitics
refuse_empty_matches
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
puts "names: [rename_nets_apart_from_instances] nets renamed apart from the instance of the same name"

# Slew and capacitance misses at either corner, with the scan enable's case
# lifted, since its net is timed in neither mode otherwise
proc electrical_misses {} {
    unset_case_analysis [get_ports scan_en]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return [list $slew $cap]
}

proc corner_timing {} {
    return [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
                 [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
}

read_spef_corners $report_dir/slew_before.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/slew_before.spef
set before [corner_timing]
set misses_before [electrical_misses]
puts [format "slew before: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$before]
puts "slew before: [lindex $misses_before 0] slew and [lindex $misses_before 1] capacitance misses (extracted)"
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/slew_before.rpt
set_case_analysis 0 [get_ports scan_en]

if {[lindex $misses_before 0] + [lindex $misses_before 1] == 0} {
    puts "slew: nothing to repair, the marker stage's database is kept"
    file copy -force $build_dir/6_markers.odb $build_dir/6_slew.odb
    exit
}

# Repair
# Every net that the repair does not change keeps its extracted parasitics;
# the nets that it changes are estimated from placement (on_placement_estimates).
# Hold delay cells stay barred, as in the Vt plan, and SLVT is allowed as in
# every repair.
# A faster net takes hold slack. On station run 24's database:
# - with 10% margins the repair took hold at FF from +1.2 to -6.5 ps
#   extracted (eb_in_data[156], whose hold buffer it sized up from HB2xp67
#   to BUFx2), and setup from -27.3 to -25.7 ps;
# - set_dont_touch on the cells of paths with under 25 ps of hold slack
#   stopped it where it buffered a net with such a load (RSZ-3006 on the
#   scan enable);
# - with those cells put back on their masters after the repair and 25% and
#   20% margins, its 49 buffers and 54 resized cells took setup to -49.4 ps
#   and hold at FF to -9.3 ps (eb_in_data[80], whose port net it buffered);
# - with 10% margins and a hold repair after it, the hold repair's delay
#   cells stood at the lane input ports and drove the wire across the
#   station (wb_in_data[1]: HB2xp67, 250.9 ps), and setup went to -192.5 ps.
# - set_dont_touch on the nets of paths with under 10 ps of hold slack left
#   the repair's edits as they were (29 resized, 19 buffers in 36 nets) and
#   hold at FF at -27.3 ps on its estimates.
# So every hold delay cell (the hold repair's hold* cells) and every cell on
# a path with under hold_guard ps of hold slack at either corner is put back
# on its own master after the repair, and every other edit stays, at 10%
# margins.
set hold_guard 25.0
set guarded [hold_critical_cells {ss ff} $hold_guard]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend guarded [$inst getName]
    }
}
set guarded [lsort -unique $guarded]
puts "slew guard: [llength $guarded] hold cells and cells on paths with under $hold_guard ps of hold slack keep their masters"
set snapshot [snapshot_block]
allow_repair_vt
unset_case_analysis [get_ports scan_en]
on_placement_estimates repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set restored [restore_masters $snapshot $guarded]
puts "slew guard: $restored guarded cells put back on their own masters"
set timing [corner_timing]
puts [format "slew repaired (estimates on changed nets): setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$timing]
legalize_edits $snapshot
clear_edited_nets $snapshot
stop_unless_vt_plan 28
global_connect
stop_unless_supplies_connected VDD VSS
set violations [route_edits $report_dir 30]
write_db $build_dir/6_slew_try.odb

# Extracted figures of the written database
extract_to_spef $report_dir/slew_after.spef
read_spef_corners $report_dir/slew_after.spef
set after [corner_timing]
set misses_after [electrical_misses]
puts [format "slew after: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$after]
puts "slew after: [lindex $misses_after 0] slew and [lindex $misses_after 1] capacitance misses (extracted)"
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/slew_after.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/slew_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/slew_timing.rpt
report_cell_summary slew

set worse [expr {[lindex $after 0] < [lindex $before 0] - 0.05 ||
                 min([lindex $after 2], [lindex $after 3]) < min(0.0, min([lindex $before 2], [lindex $before 3]))}]
set fewer [expr {[lindex $misses_after 0] + [lindex $misses_after 1] < [lindex $misses_before 0] + [lindex $misses_before 1]}]
if {$violations == 0 && !$worse && $fewer} {
    file rename -force $build_dir/6_slew_try.odb $build_dir/6_slew.odb
    puts "slew: the repaired database is kept"
} else {
    file delete $build_dir/6_slew_try.odb
    file copy -force $build_dir/6_markers.odb $build_dir/6_slew.odb
    puts "slew: the marker stage's database is kept ($violations route violations; timing [expr {$worse ? "worse" : "no worse"}]; misses [expr {$fewer ? "fewer" : "not fewer"}])"
}
