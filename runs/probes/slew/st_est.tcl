# Probe run by hand on station run 24 (runs/rsf_station_slew_stage.rst); not part of the flow
source flow/common/libraries.tcl
source flow/routed.tcl
set_thread_count 4
read_db build/rsf_station/6_1_global_route.odb
load_libraries {ss ff}
apply_vt_plan
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
set ::clock_tree_built 1
read_sdc constraints/rsf_station.shift.sdc
global_route -guide_file /tmp/st.guide -congestion_iterations 0 -allow_congestion
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set_max_transition 150 [current_design]
report_check_types -max_slew -violators -scenes ss > build/probes/st_est_grt150.rpt
