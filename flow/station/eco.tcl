# rsf_station ECO on the routed database: setup repair by Vt swaps
#
# Reads the routed database and the SPEF that the extraction stage wrote from
# it in a session of its own, repairs setup on those parasitics by swapping
# cells between the kit's Vt flavours of one cell, and writes 6_eco.odb.
#
# Such a swap keeps the cell's size and pin shapes, so the cell keeps its
# place, every net keeps its wires, and the extracted parasitics that the
# repair reads stay those of the result. The stage changes no wire, and it
# stops if any net would need routing again. Buffering, sizing and rerouting
# are left out: on station runs 19 and 21 every repair that changed nets
# (wire, gain and hold buffers, resized drivers) was judged on placement
# estimates of those nets, and their new routes came out 50 to 260 ps slower
# extracted; rerouting only the 39 nets at the route's 5 markers took setup
# from -45.3 to -164.0 ps (runs/rsf_station_eco_stage.rst). So the markers
# stay as the route left them.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/routed.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_route.odb
load_libraries
apply_vt_plan
set_kit_parasitics
refuse_empty_matches

set block [ord::get_db_block]
set renamed [rename_nets_apart_from_instances]
puts "names: $renamed nets renamed apart from the instance of the same name"

proc report_corner_timing {stage} {
    set figures [list \
        [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
        [sta::worst_slack -scene ss -min] [sta::total_negative_slack -scene ss -min] \
        [sta::worst_slack -scene ff -min] [sta::total_negative_slack -scene ff -min]]
    puts [format "timing %s: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, TNS %.1f ps, hold ff WNS %.1f ps, TNS %.1f ps" \
        $stage {*}$figures]
    return $figures
}

# Extracted parasitics
# The SDC takes its port budgets from the register nearest the mean clock
# arrival, so it is read once the wires are in the timer, and the SPEF again
# after it for the loads that it sets.
read_spef_corners $report_dir/eco_before.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/eco_before.spef
set before [report_corner_timing eco_before]
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_before_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_before_timing.rpt

set snapshot [snapshot_block]

# Guard
# A faster cell on a hold path takes hold slack: the same swaps without a
# guard took hold at FF from +1.2 to -17.3 ps on station run 21. Every cell
# on a path with under hold_guard ps of hold slack at either corner is held
# out, and so is every cell that drives a clock net (clock buffers and
# clock gates), since a swap there moves clock arrivals that the tree
# balanced and that the port budgets are counted from.
set hold_guard 25.0
set guarded [hold_critical_cells {ss ff} $hold_guard]
set clock_drivers [clock_driving_cells]
puts "eco guard: [llength $guarded] cells on paths with under $hold_guard ps of hold slack and [llength $clock_drivers] clock drivers held out"
set guarded [lsort -unique [concat $guarded $clock_drivers]]

# Setup repair by Vt swaps
# The repair moves nothing but Vt: no buffering, sizing, pin swap or clock
# gate clone. The Vt swap move does not heed set_dont_touch, so a guarded
# cell that the repair swapped, and a cell swapped to a master of another
# footprint, are put back on their own masters after each round.
#
# The repair re-estimates the nets at each swapped cell from placement (it
# stops with a segmentation fault when run on the routed database as it
# is), and those estimates read faster than the extracted nets. Since a
# swap keeps every wire, the SPEF read again after each round gives the
# extracted timing of the swapped design, and the next round starts from it.
allow_repair_vt
for {set round 1} {$round <= 3} {incr round} {
    on_placement_estimates repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "vt_swap" \
        -skip_pin_swap -skip_gate_cloning -skip_last_gasp
    report_corner_timing eco_setup_repair_$round
    set restored [restore_masters $snapshot $guarded]
    set refitted [restore_other_footprints $snapshot]
    puts "eco guard: round $round, $restored guarded cells and $refitted cells of another footprint put back on their own masters"
    read_spef_corners $report_dir/eco_before.spef
    report_corner_timing eco_setup_repair_${round}_extracted
}

# Registers still at the end of a failing path: the setup repair does not
# swap registers, and the flow keeps them on RVT
set registers [swap_late_registers ss {ss ff} 5.0 {L SL}]
puts "eco registers: [llength $registers] registers swapped"
read_spef_corners $report_dir/eco_before.spef
report_corner_timing eco_register_swaps
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_repair_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_repair_timing.rpt

# Every change must have kept its footprint and place, so that no net
# needs routing again
set changes [footprint_changes $snapshot]
if {[llength $changes] > 0} {
    error "eco: [llength $changes] cells changed footprint or place: [lrange $changes 0 19]"
}
puts "eco edits: [swapped_cells $snapshot] cells swapped in place, no net rerouted"
stop_unless_vt_plan 28
report_cell_summary eco

write_db $build_dir/6_eco.odb

# Figures after the ECO, from an extraction made once the database is written
extract_to_spef $report_dir/eco_after.spef
read_spef_corners $report_dir/eco_after.spef
set after [report_corner_timing eco_after]
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_timing.rpt
puts [format "eco: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps before the edits (extracted)" \
    [lindex $before 0] [lindex $before 1] [expr {min([lindex $before 2], [lindex $before 4])}]]
puts [format "eco: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps after the edits (extracted)" \
    [lindex $after 0] [lindex $after 1] [expr {min([lindex $after 2], [lindex $after 4])}]]
