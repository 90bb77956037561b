# Station timing view at one corner from its clock-tree database, for the top until the
# routed station's views exist

source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set corner_tag(tt) TT
set view_dir build/rsf_fabric/station_cts
file mkdir $view_dir

# One corner a session, so that the fast view keeps its own clock-to-output
read_db build/rsf_station/5_cts.odb
load_libraries [list $corner]
set_kit_parasitics
set ::clock_tree_built 1
set ::writing_timing_model 1
# The SDC takes its port budgets from the register nearest the mean clock
# arrival when it is read, so the wires are in the timer first
estimate_parasitics -placement
read_sdc constraints/rsf_station.func.sdc
puts [format "station view %s: mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]
write_timing_model -library_name rsf_station_$corner -cell_name rsf_station $view_dir/rsf_station_$corner.lib

# The outline and pins are those of the placed abstract
if {$corner eq "ss"} {
    file copy -force build/rsf_station/abstract/rsf_station.lef $view_dir/rsf_station.lef
}
