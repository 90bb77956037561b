# rsf_station global routing and repair on its parasitics

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/station/padding.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/5_cts.odb
load_libraries
apply_vt_plan
pad_pin_dense_cells
set_kit_parasitics
refuse_empty_matches

# The SDC takes its port budgets from the register nearest the mean clock
# arrival when it is read, so the wires must be in the timer by then. Read
# with no parasitics, it took a register 19 ps from the mean at ff (station
# run 11), and hold at the inputs read 30 ps better in the flow than at sign-off.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# Layers
# Signals and clock stay on M2 to M5, under the top's M6 and M7.
set_routing_layers -signal M2-M5 -clock M4-M5
# The horizontal layers keep a fifth of their tracks back and the vertical
# ones a quarter. At 0.25 on every layer, station run 14 ended its 50 extra
# iterations with 49 gcells over by one track, all of them horizontal and all
# in the columns of the strap pairs' via stacks at x = 85 to 88 um, above the
# macro row; a three-iteration probe on that tree database left 805
# overflows at 0.25 and 517 with M2 and M4 at 0.20.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25

# report_stage_timing estimates from placement, so the figures here are
# taken on the global routes
proc report_route_timing {stage report_file} {
    estimate_parasitics -global_routing
    set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup_wns $setup_tns $hold_wns]
    report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_file
    report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 >> $report_file
}

# Overflow stops the stage here, with the map in the congestion report.
# Run 11 converged after 24 extra iterations; station run 13, whose
# register arrays were mapped word by word, did not within 65.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $report_dir/congestion.rpt
report_route_timing global_route_before_repair $report_dir/grt_before_repair_timing.rpt

# Repair on route parasitics
allow_repair_vt
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold buffers are timed from placement estimates for the nets they change,
# while every other net keeps its global-route parasitics. With the global
# routes as the source, each buffer rerouted the dirty nets with the full
# maze router, one thread: on station run 14 the hold repair (659 endpoints)
# had not left its first pass after 55 minutes. The routes of the changed
# nets are made once, at the end of the incremental route.
est::set_parasitics_src placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
# The incremental route of the changed nets may end with overflow where
# the hold buffers crowd (station run 16, with the pin-dense cells padded,
# stopped here with GRT-0116 after 612 hold buffers, where the whole route
# had none). Its map is kept in the report, and detailed routing resolves it.
global_route -end_incremental -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/congestion_repair.rpt
# The hold buffers were timed from placement estimates. On their global
# routes, weak hold cells at the lane input ports drove long wires (station
# run 14: HB2xp67 into 25.8 fF, 607 ps slew, setup -245.1 ps at
# wb_in_data[81]). A second pass on the global routes repairs slew and setup
# again, keeping the hold buffers. On run 14's tree database it took setup
# from -245.1 ps to -71.3 ps; that probe had no legalization after the pass
# and stopped at check_placement (DPL-0011, 21 cells).
estimate_parasitics -global_routing
report_route_timing global_route_after_hold $report_dir/grt_after_hold_timing.rpt
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/congestion_repair2.rpt
# That pass resizes hold buffers too: on station run 18 it took hold at FF
# from +4.7 ps to -8.6 ps on the descriptor inputs (desc_in[155], a hold
# buffer swapped to BUFx2 on SLVT). A last hold pass, timed as the first,
# restores the margin before detailed routing.
report_route_timing global_route_after_setup $report_dir/grt_after_setup_timing.rpt
global_route -start_incremental
est::set_parasitics_src placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/congestion_repair3.rpt
check_placement -verbose
stop_unless_vt_plan 28

global_connect
stop_unless_supplies_connected VDD VSS

report_route_timing global_route $report_dir/grt_timing.rpt
report_cell_summary global_route

write_db $build_dir/6_1_global_route.odb
