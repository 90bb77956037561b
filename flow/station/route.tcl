# rsf_station detailed routing

source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_1_global_route.odb
load_libraries
set_kit_parasitics

set_routing_layers -signal M2-M5 -clock M4-M5
# This build refuses -bottom_routing_layer (DRT-0509), so the layers are
# left to the global route guides, as at the top
# Antennas
# No rule and no diode in the kit: the guard stops the stage if one appears
source flow/antenna.tcl
stop_unless_no_antenna_rules

# The report of the last route is kept as route_drc_final.rpt for the ECO
# stage, so that a report of an earlier run is never read as this one's
file delete -force $report_dir/route_drc_reroute.rpt $report_dir/route_drc_final.rpt

# A marker report every four iterations shows where markers stay while the
# router still runs
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter 38 \
    -verbose 1

# Stuck markers
# Station run 15 kept two M2 shorts in the scoreboard from iteration 36 to
# 46, and those iterations ran on one thread, one of them for 22 minutes. So
# the route stops after 38 iterations, the nets named at each marker lose
# their wires, and the router draws them again from their guides.
set marker_nets {}
if {[file exists $report_dir/route_drc.rpt]} {
    set handle [open $report_dir/route_drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                    lappend marker_nets $name
                }
            }
        }
    }
    close $handle
} elseif {[drt::detailed_route_num_drvs] > 0} {
    error "detailed_route left [drt::detailed_route_num_drvs] violations and no report"
}
set marker_nets [lsort -unique $marker_nets]
# The reroute can end worse than the route it started from: on station run
# 16 the 18 nets at 26 markers came back with 102. So the first route is
# written first, and it stays the stage's result unless the reroute ends
# with fewer markers.
set first_count [drt::detailed_route_num_drvs]
set kept first
if {[llength $marker_nets] > 0} {
    write_db $build_dir/6_route_first.odb
    set block [ord::get_db_block]
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: [llength $marker_nets] nets at the markers rerouted: $marker_nets"
    detailed_route \
        -output_drc $report_dir/route_drc_reroute.rpt \
        -droute_end_iter 16 \
        -verbose 1
    set reroute_count [drt::detailed_route_num_drvs]
    if {$reroute_count < $first_count} {
        set kept reroute
    }
    puts "route: $first_count markers after the first route, $reroute_count after the reroute; the $kept one is kept"
}

# The router writes no report when it ends without markers
set last_report [expr {$kept eq "reroute" ? "route_drc_reroute.rpt" : "route_drc.rpt"}]
if {[file exists $report_dir/$last_report]} {
    file copy -force $report_dir/$last_report $report_dir/route_drc_final.rpt
} else {
    close [open $report_dir/route_drc_final.rpt w]
}

if {$kept eq "reroute" || [llength $marker_nets] == 0} {
    write_db $build_dir/6_route.odb
} else {
    file copy -force $build_dir/6_route_first.odb $build_dir/6_route.odb
}
file delete -force $build_dir/6_route_first.odb
