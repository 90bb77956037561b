# rsf_fabric fanout round on the ECO's database
#
# The ECO's repairs time what they change on placement estimates, and on
# fabric run 20 one BUFx24 of a cop_req_ready select tree drove 62 loads over
# 9 x 36 um, a net that read about 100 ps at SS extracted where the estimates
# put the whole path at +6.9 ps. This round limits the fanout of every net
# to 20 loads and repairs setup on the ECO's extraction again. The select
# trees are kept as placement built them (no node over 12 loads), and the HB
# delay cells stay barred until the hold repair: on fabric run 25 this round
# split those trees with HB cells among its fanout buffers, and its setup
# repair then put two buffers behind each port buffer, which took the select
# paths from -44.8 to -73.6 ps (runs/rsf_fabric_26_select_skew.rst). The
# round then repairs hold, routes the changed nets and writes
# 6_eco_fanout.odb.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
source flow/fabric/select_trees.tcl
source flow/fabric/timing.tcl
source flow/routed.tcl
source flow/fabric/hold_cells.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports

read_db $build_dir/6_eco.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set renamed [rename_nets_apart_from_instances]
puts "names: $renamed nets renamed apart from the instance of the same name"

# Extracted parasitics of the ECO's route, read around the SDC as in the ECO
read_spef_corners $report_dir/eco_after.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/eco_after.spef
report_corner_timing eco_fanout_before

# H-tree kept as drawn
foreach inst [$block getInsts] {
    if {[string match clock_tree_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

# Repair, with the ECO's margins
set_max_fanout 20 [current_design]
allow_repair_vt
set snapshot [snapshot_block]
keep_select_trees on_placement_estimates repair_design_with_scan_enable -slew_margin 15 -cap_margin 15
report_corner_timing eco_fanout_design_repair
on_placement_estimates repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
report_corner_timing eco_fanout_setup_repair

# Hold, with the delay cells allowed again
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
on_placement_estimates repair_timing -hold -hold_margin 10 -max_buffer_percent 3
report_corner_timing eco_fanout_hold_repair
set moved [hold_cells_to_loads 10 20]
puts "hold cells: [llength $moved] moved beside their loads"

legalize_edits $snapshot $moved
clear_edited_nets $snapshot
global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_vt_plan 28

set violations [route_edits $report_dir 64]
puts "eco fanout route: $violations violations left"
report_cell_summary eco_fanout

write_db $build_dir/6_eco_fanout.odb

extract_to_spef $report_dir/eco_fanout_after.spef
read_spef_corners $report_dir/eco_fanout_after.spef
report_corner_timing eco_fanout_after
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_fanout_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_fanout_timing.rpt
