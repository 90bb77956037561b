# rsf_fabric hold window round on the fanout round's database
#
# The ECO's hold repair works to 10 ps of margin but can stop short of it
# (RSZ-0064). On fabric run 27 it left four response queue entries behind
# cop_e_rsp_data[157] at +0.5 to +1.4 ps at FF with about 198 ps of setup
# slack at SS, and the flat check, which counts the port budgets from the
# mean clock arrival over both levels' registers (4.4 ps earlier at FF than
# the top's own), read -3.9 ps there. This round gives every register input
# with under hold_margin_ps of hold slack at any corner and at least
# min_setup_ps of setup slack an HB1xp67 of its own beside the register, on
# the pin alone, routes the new nets and writes 6_eco_hold.odb.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
source flow/fabric/timing.tcl
source flow/routed.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
set hold_margin_ps 10.0
set min_setup_ps 50.0

read_db $build_dir/6_eco_fanout.odb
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

# Extracted parasitics of the fanout round's route, read around the SDC as in
# the ECO
read_spef_corners $report_dir/eco_fanout_after.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/eco_fanout_after.spef
report_corner_timing eco_hold_before

# Register inputs inside the hold margin with setup slack to spare
set snapshot [snapshot_block]
set paths [find_timing_paths -path_delay min -slack_max $hold_margin_ps \
    -group_path_count 100000 -endpoint_path_count 1]
set pins {}
foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend pins [get_full_name $pin]
}
set added {}
set kept 0
foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    # get_property gives slack in the SDC's unit, ps
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $min_setup_ps} {
        puts [format "hold window: %s left, hold %.1f ps, setup %.1f ps" $name $hold $setup]
        incr kept
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set index [llength $added]
    set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_window_$index -net_name hold_window_net_$index]
    set cell [sta::sta_to_db_inst $cell]
    puts [format "hold window: %s, hold %.1f ps, setup %.1f ps, %s" $name $hold $setup [$cell getName]]
    lappend added [$cell getName]
}
puts "hold window: [llength $added] delay cells added, $kept inputs left for their setup slack"
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            est::estimate_parasitic_net [get_nets [string map {\\ ""} [[$iterm getNet] getName]]]
        }
    }
}
sta::delays_invalid
report_corner_timing eco_hold_cells

legalize_edits $snapshot $added
clear_edited_nets $snapshot
global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_vt_plan 28

set violations [route_edits $report_dir 64]
puts "eco hold route: $violations violations left"
report_cell_summary eco_hold

write_db $build_dir/6_eco_hold.odb

extract_to_spef $report_dir/eco_hold_after.spef
read_spef_corners $report_dir/eco_hold_after.spef
report_corner_timing eco_hold_after
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_hold_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_hold_timing.rpt
