# rsf_station: extracted parasitics of the repeater stage's database for the
# spacing stage
#
# A session of its own, which writes the SPEF and no database (see
# extract_to_spef in flow/routed.tcl).

source flow/common/libraries.tcl
source flow/routed.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_repeaters.odb
load_libraries [list ss]
set renamed [rename_nets_apart_from_instances]
extract_to_spef $report_dir/spacing_before.spef
puts "spacing extraction: $renamed nets renamed, $report_dir/spacing_before.spef written"
