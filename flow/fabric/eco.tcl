# rsf_fabric timing ECO on the routed database, against the routed station's views

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
source flow/fabric/timing.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/6_route.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Names
# A net named like its driving clock buffer (skew_*, clock_tree_*) reads
# back from SPEF without its inner nodes, so the clock would be timed without
# wires. The nets take the suffix that the finish stage gives them.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
    }
}

# Extracted parasitics
# ASAP7 has one set of extraction rules. The SPEF is read into each corner,
# since extracting into one process corner leaves the other without wires.
proc extract_both_corners {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 ss
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# The SDC takes its port budgets from the register nearest the mean clock
# arrival, so it is read once the wires are in the timer, and the SPEF again
# after it for the loads that it sets
extract_both_corners $report_dir/eco_before.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
foreach corner {ss ff} {
    read_spef -corner $corner $report_dir/eco_before.spef
}
report_corner_timing eco_before

# H-tree kept as drawn
foreach inst [$block getInsts] {
    if {[string match clock_tree_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

# Snapshot
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
}

# Repair
# On a routed database repair_timing times every net it changes on trees
# read back from the stored guides, and after detailed routing those miss
# pins (RSZ-0074 on the station's u_response_queue/u_queue/head_load). The
# repair is therefore told the design is unrouted, so it estimates the nets it changes
# from placement while every other net keeps its extracted parasitics.
proc repair_on_placement_estimates {args} {
    rename ::design_is_routed ::checked_design_is_routed
    proc ::design_is_routed {args} {return 0}
    est::set_parasitics_src placement
    catch {repair_timing {*}$args} message options
    rename ::design_is_routed {}
    rename ::checked_design_is_routed ::design_is_routed
    return -options $options $message
}

allow_repair_vt
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_on_placement_estimates -setup -setup_margin 2
report_corner_timing eco_setup_repair
repair_on_placement_estimates -hold -hold_margin 5 -max_buffer_percent 3
report_corner_timing eco_hold_repair

# Legalization
# Cells that kept their master and place are locked, so only new and
# resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute
# Every net whose pins changed, or whose cells changed or moved, loses its
# wires, so the router draws it again from the new guides.
set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        lappend touched $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        lappend touched $inst
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        lappend touched $inst
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco edits: $added cells added, $resized resized, $rerouted nets to reroute"

# Supplies of the new cells are joined before routing, as in the global
# route stage
global_connect

# global_route leaves nets that have wires alone, so it routes exactly the
# nets cleared above
global_route -congestion_iterations 50 -verbose
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "detailed_route left $violations violations ($report_dir/eco_drc.rpt)"
}
stop_unless_vt_plan 28

extract_both_corners $report_dir/eco_after.spef
report_corner_timing eco
report_cell_summary eco

write_db $build_dir/6_eco.odb
