# rsf_fabric timing ECO on the routed database, against the routed station's views
#
# Reads the routed database and the SPEF that the extraction stage wrote from
# it in a session of its own, repairs slew, capacitance, setup and hold on
# those parasitics with the stations' final views, legalizes the new and
# resized cells, clears the nets that they touch, routes them again and
# writes 6_eco.odb.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
source flow/fabric/timing.tcl
source flow/routed.tcl
source flow/fabric/hold_cells.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_route.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
# The same layers and track adjustments as the global route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

set block [ord::get_db_block]
set renamed [rename_nets_apart_from_instances]
puts "names: $renamed nets renamed apart from the instance of the same name"

# Extracted parasitics
# The SDC takes its port budgets from the register nearest the mean clock
# arrival, so it is read once the wires are in the timer, and the SPEF again
# after it for the loads that it sets
read_spef_corners $report_dir/eco_before.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/eco_before.spef
report_corner_timing eco_before
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_before_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_before_timing.rpt

# H-tree kept as drawn
foreach inst [$block getInsts] {
    if {[string match clock_tree_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

set snapshot [snapshot_block]

# Repair, with the global route stage's setup margin; clock gates are not
# cloned
allow_repair_vt
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
# Slew and capacitance take 15% of margin for the same reason: on fabric
# run 11 the nets that this repair had changed came out of the route up to
# 7% over the slew limit (11 pins) and 11.5% over the capacitance limit
# (3 pins) at sign-off
on_placement_estimates repair_design_with_scan_enable -slew_margin 15 -cap_margin 15
report_corner_timing eco_design_repair
on_placement_estimates repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
report_corner_timing eco_setup_repair
# Hold takes 10 ps of margin: the nets that the repair touches are timed on
# placement estimates, and on fabric run 11 hold at FF read +5.7 ps on them
# and -3.4 ps once extracted after the route
on_placement_estimates repair_timing -hold -hold_margin 10 -max_buffer_percent 3
report_corner_timing eco_hold_repair
# Delay cells part-way along long nets go beside their loads, as in the
# global route stage, and hold is repaired again for what that takes back
set moved [hold_cells_to_loads 10 20]
puts "hold cells: [llength $moved] moved beside their loads"
if {[llength $moved]} {
    on_placement_estimates repair_timing -hold -hold_margin 10 -max_buffer_percent 3
    set more [hold_cells_to_loads 10 20]
    puts "hold cells: [llength $more] moved beside their loads after the second hold repair"
    set moved [lsort -unique [concat $moved $more]]
    report_corner_timing eco_hold_cells
}

legalize_edits $snapshot $moved
clear_edited_nets $snapshot

# Supplies of the new cells are joined before routing, as in the global
# route stage
global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_vt_plan 28

set violations [route_edits $report_dir 64]
puts "eco route: $violations violations left"
report_cell_summary eco

write_db $build_dir/6_eco.odb

# Figures after the ECO, from an extraction made once the database is written
extract_to_spef $report_dir/eco_after.spef
read_spef_corners $report_dir/eco_after.spef
report_corner_timing eco_after
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_timing.rpt
