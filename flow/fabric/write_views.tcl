# rsf_fabric hand-off views at one corner: SPEF, and at ss the netlist and SDC

source flow/common/libraries.tcl
source flow/fabric/views.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set view_dir $build_dir/views
set corner $::env(CORNER)
file mkdir $view_dir

# The kit's typical Liberty serves the typical view
set corner_tag(tt) TT

# One corner a session, as for the station's views
read_db $build_dir/6_final.odb
load_libraries [list $corner]
read_station_liberty [list $corner]
set_kit_parasitics

# ASAP7 has one set of extraction rules, so every corner's SPEF comes from it
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $view_dir/${design}_$corner.spef

# The SDC takes its port budgets from the register nearest the mean clock
# arrival, so the wires are read before it; it sets loads, so the SPEF is
# read again after it
read_spef $view_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef $view_dir/${design}_$corner.spef

puts [format "views %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, mean clock arrival %.1f ps" \
    $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [mean_clock_arrival clk]]
report_checks -path_delay max -group_path_count 20 -digits 1 > $view_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $view_dir/hold_$corner.rpt

# The project's flat checks read the slow corner's netlist and SPEF beside the database
if {$corner eq "ss"} {
    file copy -force $view_dir/${design}_$corner.spef $build_dir/6_final.spef
    write_verilog $view_dir/$design.v
    file copy -force constraints/$design.func.sdc $view_dir/$design.func.sdc
    file copy -force constraints/$design.shift.sdc $view_dir/$design.shift.sdc
}
