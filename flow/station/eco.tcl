# rsf_station timing ECO on the routed database

source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_route.odb
load_libraries
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_routing_layers -signal M2-M5 -clock M4-M5

# Extracted parasitics, as sign-off sees them
# ASAP7 has one set of extraction rules. The SPEF is read into each corner,
# since extracting into one process corner leaves the other without wires.
proc extract_both_corners {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 ss
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
extract_both_corners $report_dir/eco_before.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Edits
# Only new and resized cells may move: the rest is locked around the
# legalization, then placed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend before $inst
    }
}
allow_repair_vt
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
global_route -start_incremental
# On the station's routed database (run 11) this stops with RSZ-0074, no
# tree from the global routes of u_response_queue/u_queue/head_load, with or
# without -skip_buffering; the stage is not used until that is solved.
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
foreach inst $before {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $before {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -verbose 1
stop_unless_vt_plan 28
global_connect

puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps before the edits (extracted)" $setup_before $hold_before]
report_cell_summary eco

write_db $build_dir/6_eco.odb
