# rsf_station hand-off views at one corner: SPEF, Liberty, and at ss the LEF, netlist and SDC

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set view_dir $build_dir/views
set corner $::env(CORNER)
file mkdir $view_dir

# The kit's typical Liberty serves the top's typical view
set corner_tag(tt) TT

# A session holds one corner, because with both loaded every model takes the
# slow corner's clock-to-output and hides hold at the top.
read_db $build_dir/6_final.odb
load_libraries [list $corner]
set_kit_parasitics

# ASAP7 has one set of extraction rules, so each corner's SPEF comes from it
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $view_dir/${design}_$corner.spef

# The SDC takes its port budgets from the register nearest the mean clock
# arrival, so the wires are read before it; it sets loads, so the SPEF is
# read again after it
read_spef $view_dir/${design}_$corner.spef
set ::clock_tree_built 1
set ::writing_timing_model 1
read_sdc constraints/$design.func.sdc
read_spef $view_dir/${design}_$corner.spef

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps, mean clock arrival %.1f ps" \
    $corner $setup_wns $hold_wns [mean_clock_arrival clk]]

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

if {$corner eq "ss"} {
    write_partition_lef $view_dir/$design.lef
    write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $view_dir/$design.v
    file copy -force constraints/$design.func.sdc $view_dir/$design.func.sdc
    file copy -force constraints/$design.shift.sdc $view_dir/$design.shift.sdc
}
