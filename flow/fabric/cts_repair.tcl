# rsf_fabric timing repair at both corners on the built clock tree

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
source flow/fabric/select_trees.tcl
source flow/fabric/timing.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/5_1_tree.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
# The SDC takes its port budgets from the register nearest the mean clock
# arrival when it is read, so the wires are in the timer first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The H-tree and the register roots stay as built. Supplies are joined first, because
# global_connect passes over dont_touch instances.
global_connect
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Repair
# The select trees stay as placement built them. The HB delay cells are
# freed for hold alone, where one stands for several BUFx2.
allow_repair_vt
estimate_parasitics -placement
keep_select_trees repair_design_with_scan_enable
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 8
detailed_placement
repair_timing -setup -setup_margin 2
detailed_placement
check_placement -verbose
stop_unless_vt_plan 28

# Hold buffer share
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "hold buffers: %d cells, %.1f um2, %.1f%% of the cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]

global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_constrained

estimate_parasitics -placement
report_corner_timing cts
report_stage_timing cts $report_dir/cts_timing.rpt
report_cell_usage -file $report_dir/cts_cells.rpt
report_cell_summary cts
report_clock_skew -digits 1 >> $report_dir/cts_skew.rpt

write_db $build_dir/5_cts.odb
