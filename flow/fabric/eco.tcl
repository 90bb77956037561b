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
source flow/fabric/select_trees.tcl
source flow/fabric/timing.tcl
source flow/routed.tcl
source flow/fabric/hold_cells.tcl
set_thread_count $::env(THREADS)

# Register inputs that still miss hold after the repair (RSZ-0064) get a delay
# cell of their own beside the register, on the pin alone. An input whose
# setup slack is under min_setup_ps is left alone. The new cells are named
# from prefix, and their names are returned.
proc delay_cells_at_hold_misses {min_setup_ps prefix} {
    set block [ord::get_db_block]
    set added {}
    set paths [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 \
        -endpoint_path_count 1]
    set pins {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        lappend pins [get_full_name $pin]
    }
    foreach name [lsort -unique $pins] {
        set pin [get_pins $name]
        # get_property gives slack in the SDC's unit, ps
        set setup [get_property $pin slack_max]
        if {$setup < $min_setup_ps} {
            puts "hold misses: $name left, setup slack [format %.1f $setup] ps"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set index [llength $added]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        lappend added ${prefix}_$index
    }
    return $added
}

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

# Repair settings
# Clock gates are not cloned. Slew and capacitance take 15% of margin: on
# fabric run 11 the nets that this repair had changed came out of the route
# up to 7% over the slew limit (11 pins) and 11.5% over the capacitance limit
# (3 pins) at sign-off. Hold takes 10 ps of margin: the nets that the repair
# touches are timed on placement estimates, and on fabric run 11 hold at FF
# read +5.7 ps on them and -3.4 ps once extracted after the route. The
# select trees stay as placement built them through the electrical repair,
# and the HB delay cells serve hold alone.
allow_repair_vt

# Two rounds, the second on the extraction of the first's route
# The repair times the nets it changes on placement estimates. On fabric
# run 20 the first round took the cop_w_req_ready select paths from -49.3 to
# -9.5 ps on them, and they read -39.4 ps once routed and extracted, so the
# second round starts from what the route really gave.
foreach round {1 2} {
    if {$round == 2} {
        read_spef_corners $report_dir/eco_after.spef
        report_corner_timing eco_round2_before
    }
    set snapshot [snapshot_block]

    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
    keep_select_trees on_placement_estimates repair_design_with_scan_enable -slew_margin 15 -cap_margin 15
    report_corner_timing eco_design_repair
    on_placement_estimates repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
    report_corner_timing eco_setup_repair
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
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

    # Endpoints that the hold repair leaves (RSZ-0064) get a delay cell of
    # their own beside the register. On fabric run 20 four response queue
    # entries behind one cop_w_rsp_data input buffer stayed at -8.7 ps at SS.
    set added [delay_cells_at_hold_misses 50 hold_miss_round$round]
    puts "hold misses: [llength $added] delay cells added at their registers"
    if {[llength $added]} {
        report_corner_timing eco_hold_misses
    }

    legalize_edits $snapshot [concat $moved $added]
    clear_edited_nets $snapshot

    # Supplies of the new cells are joined before routing, as in the global
    # route stage
    global_connect
    stop_unless_supplies_connected VDD VSS
    stop_unless_vt_plan 28

    set violations [route_edits $report_dir 64]
    puts "eco route $round: $violations violations left"
    report_cell_summary eco

    write_db $build_dir/6_eco.odb

    # Figures after the round, from an extraction made once the database is
    # written
    extract_to_spef $report_dir/eco_after.spef
    read_spef_corners $report_dir/eco_after.spef
    report_corner_timing eco_after_round$round
}
puts "eco route: $violations violations left"
report_corner_timing eco_after
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_timing.rpt
