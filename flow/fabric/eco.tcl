# rsf_fabric timing ECO on the routed database, against the routed station's views

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
source flow/fabric/timing.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_route.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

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
report_corner_timing eco_before

# Edits
# The H-tree stays as drawn. Only new and resized cells may move: the rest is
# locked around the legalization, then placed again.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match clock_tree_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}
set before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend before $inst
    }
}
allow_repair_vt
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
global_route -start_incremental
# On the station's routed database (run 11) this stops with RSZ-0074, no
# tree from the global routes of u_response_queue/u_queue/head_load, with or
# without -skip_buffering; the stage is not used until that is solved.
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin 5 -max_buffer_percent 3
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

extract_both_corners $report_dir/eco_after.spef
report_corner_timing eco
report_cell_summary eco

write_db $build_dir/6_eco.odb
