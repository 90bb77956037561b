# Probe run by hand on station run 24 (not part of the flow): the drivers of
# the register clock pins over 60 ps at TT sized up on the routed database,
# a hold repair on the extracted parasitics, the changed nets routed again,
# and the result extracted. Writes build/probes/clock_drivers.odb and
# figures to its log; changes nothing under build/rsf_station.
#   mkdir -p build/probes
#   THREADS=8 openroad -no_init -exit runs/probes/clock_slew/clock_drivers.tcl

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/station/padding.tcl
source flow/routed.tcl
array set corner_tag {ss SS ff FF tt TT}
set_thread_count $::env(THREADS)

set design rsf_station
set report_dir build/probes
file mkdir $report_dir

read_db build/rsf_station/6_markers.odb
load_libraries {ss ff tt}
apply_vt_plan
pad_pin_dense_cells
set_kit_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
puts "names: [rename_nets_apart_from_instances] nets renamed"

# Register clock pins over 60 ps at TT, from a report with a 60 ps limit on
# every pin
proc register_clock_misses {report} {
    set_max_transition 60 [current_design]
    report_check_types -max_slew -violators -scenes tt -digits 1 > $report
    set_max_transition 320 [current_design]
    set pins {}
    set worst 0.0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+/CLK)\s+[\d.]+\s+([\d.]+)\s} $line -> pin slew] && [string match {*$_*} $pin]} {
            lappend pins $pin
            set worst [expr {max($worst, $slew)}]
        }
    }
    close $handle
    return [list $pins $worst]
}
proc timing {} {
    return [list [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ss -min] \
                 [sta::worst_slack -scene tt -min] [sta::worst_slack -scene ff -min]]
}

read_spef_corners build/rsf_station/reports/slew_before.spef {ss ff tt}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners build/rsf_station/reports/slew_before.spef {ss ff tt}
puts [format "probe before: setup ss %.1f ps, hold ss %.1f tt %.1f ff %.1f ps" {*}[timing]]
lassign [register_clock_misses $report_dir/clock_before.rpt] pins worst
puts "probe before: [llength $pins] register clock pins over 60 ps at TT, worst $worst ps"

set drivers {}
foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
}
set drivers [lsort -unique $drivers]
set snapshot [snapshot_block]
foreach name $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set new [string map {BUFx12f_ BUFx16f_ BUFx12_ BUFx16f_ ICGx5_ ICGx8DC_} $master]
    if {$new ne $master} {
        replace_cell $cell $new
        puts "probe: $name $master -> $new"
    }
}
puts [format "probe sized: setup ss %.1f ps, hold ss %.1f tt %.1f ff %.1f ps" {*}[timing]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
on_placement_estimates repair_timing -hold -hold_margin 5 -max_buffer_percent 2
puts [format "probe hold repaired (estimates on changed nets): setup ss %.1f ps, hold ss %.1f tt %.1f ff %.1f ps" {*}[timing]]
legalize_edits $snapshot
clear_edited_nets $snapshot
global_connect
set violations [route_edits $report_dir 30]
write_db $report_dir/clock_drivers.odb
extract_to_spef $report_dir/clock_drivers.spef
read_spef_corners $report_dir/clock_drivers.spef {ss ff tt}
puts [format "probe after: setup ss %.1f ps, hold ss %.1f tt %.1f ff %.1f ps, %d route violations" {*}[timing] $violations]
lassign [register_clock_misses $report_dir/clock_after.rpt] pins worst
puts "probe after: [llength $pins] register clock pins over 60 ps at TT, worst $worst ps"
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 1 > $report_dir/clock_drivers_timing.rpt
report_checks -path_delay min -scenes {ss tt ff} -group_path_count 10 -digits 1 >> $report_dir/clock_drivers_timing.rpt
