# Probe run by hand on station run 24 (runs/rsf_station_slew_stage.rst); not part of the flow
source flow/common/libraries.tcl
source flow/routed.tcl
array set corner_tag {ss SS ff FF tt TT}
set_thread_count 4
read_db build/rsf_station/6_final.odb
load_libraries {ss tt ff}
apply_vt_plan
set_kit_parasitics
set block [ord::get_db_block]
read_spef -corner ss build/signoff/rsf_station/parasitics/SS.spef
read_spef -corner tt build/signoff/rsf_station/parasitics/TT.spef
read_spef -corner ff build/signoff/rsf_station/parasitics/FF.spef
set ::clock_tree_built 1
read_sdc constraints/rsf_station.shift.sdc
# SE pins over slew
set n 0
set nets {}
unset_case_analysis [get_ports scan_en]
set_max_transition 150 [current_design]
report_check_types -max_slew -violators -scenes ss > build/probes/st_ext150.rpt
