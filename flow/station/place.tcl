# rsf_station placement with scan

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/station/padding.tcl
source flow/common/scan.tcl
source flow/station/lane_inputs.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/3_pdn.odb
load_libraries
apply_vt_plan
pad_pin_dense_cells
set_kit_parasitics
refuse_empty_matches
read_sdc constraints/$design.func.sdc

set_routing_layers -signal M2-M5 -clock M4-M5

# Scan flops
# Clock gates already have SE on scan_en from the RTL.
swap_scan_flops $scan_flop_function_cell $scan_flop_cell scan_en

# Constant drivers, one beside each load
foreach {cell port} [list $tie_high_cell H $tie_low_cell L] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# One tie for each register file's write mask
# Its 64 wmask_in pins, all held high, would otherwise take a tie each and
# 64 of the tracks out of the top of its pin channel.
set block [ord::get_db_block]
set merged 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set shared ""
    foreach iterm [$inst getITerms] {
        if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set tie [$net getFirstOutput]
        if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne $tie_high_cell} continue
        if {$shared eq ""} {
            set shared $net
            continue
        }
        if {$net eq $shared} continue
        $iterm disconnect
        $iterm connect $shared
        incr merged
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $net
        }
    }
}
puts "ties: $merged write-mask ties merged into one per register file"

# Port buffers and fanout trees
# Nets of high fanout get trees by gain before placement, so the placer sees
# them; repair after placement otherwise strings buffers along the loads.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design_with_scan_enable -pre_placement -buffer_gain 4.0

# Global placement
# The target density lies below what the free rows allow, so the placer
# spreads the cells evenly over every row (GPL-0302), as a station bound by
# its wiring wants.
global_placement -timing_driven -routability_driven -density 0.60 -skip_io

# Lane input registers beside their pins
# The placer puts the slot registers among their loads, up to the far side
# of the station from their pins, and the hold repair then puts its delay
# cells on the long port net (station run 24: wb_in_data[82], -27.5 ps at
# sign-off). On run 24's power grid this move took the global route stage
# from -25.8 to -24.7 ps and its TNS from -150.0 to -79.5 ps, with no lane
# input left among its worst paths (probe E3 in
# runs/rsf_station_port_buffers.rst). Moving the lane outputs as well put the
# crossing into the insertion path (probes E1 and E2).
lane_inputs_to_edge {eb_in_* wb_in_*}

# Scan chains, west to east
stitch_scan_chains 8 scan_in scan_out
write_db $build_dir/4_1_global_place.odb


# Electrical repair
estimate_parasitics -placement
repair_design_with_scan_enable

# Legal placement
detailed_placement

# Timing repair, the only step that may use SLVT
allow_repair_vt
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
stop_unless_vt_plan 28

# Checks for CI
global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_macros_legal
stop_unless_constrained

# Timing at placement
report_stage_timing place $report_dir/place_timing.rpt
report_cell_usage -file $report_dir/place_cells.rpt
report_cell_summary place

write_db $build_dir/4_place.odb
