# rsf_station detailed routing

source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_1_global_route.odb
load_libraries
set_kit_parasitics

set_routing_layers -signal M2-M5 -clock M4-M5
# This build refuses -bottom_routing_layer (DRT-0509), so the layers are
# left to the global route guides, as at the top
# Antennas
# The kit's technology gives no antenna rule on any layer and its libraries
# no diode cell, so there is nothing to repair. The stage stops if a rule
# ever appears, so that repair is added rather than skipped unseen.
proc stop_unless_no_antenna_rules {} {
    set ruled {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
            lappend ruled [$layer getName]
        }
    }
    set diodes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                lappend diodes [$master getName]
            }
        }
    }
    if {[llength $ruled] || [llength $diodes]} {
        error "antenna rules on {$ruled}, diode cells {$diodes}: add antenna repair to this stage"
    }
    puts "antennas: no rule on any layer and no diode cell in the kit, no repair"
}
stop_unless_no_antenna_rules

detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

write_db $build_dir/6_route.odb
