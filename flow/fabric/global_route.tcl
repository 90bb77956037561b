# rsf_fabric global routing, repair on its parasitics, and the H-tree's own route guides

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
source flow/fabric/select_trees.tcl
source flow/fabric/timing.tcl
source flow/fabric/hold_cells.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/5_cts.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
# The SDC takes its port budgets from the register nearest the mean clock
# arrival when it is read, so the wires are in the timer first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# Layers
# Signals and clock on M2 to M7; M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing global_route_before_repair: setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]

# Repair on route parasitics
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match clock_tree_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}
# The select trees stay as placement built them, and the HB delay cells
# serve hold alone
allow_repair_vt
global_route -start_incremental
keep_select_trees repair_design_with_scan_enable
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 8
# Delay cells that the tree stage and this repair put part-way along long
# nets go beside their loads, and hold is repaired again for what that
# takes back. On the placement estimates of this stage's database (fabric
# run 17 before the move) that took cop_w_rsp_data[155] from -55.3 to
# +15.0 ps and cop_e_rsp_data[156] from -40.3 to +48.3 ps, with hold at FF
# from +7.0 to +1.5 ps (runs/rsf_fabric_17_hold_cells.rst).
set moved [hold_cells_to_loads 10 20]
puts "hold cells: [llength $moved] moved beside their loads"
detailed_placement
repair_timing -hold -hold_margin 5 -max_buffer_percent 8
set moved [hold_cells_to_loads 10 20]
puts "hold cells: [llength $moved] moved beside their loads after the second hold repair"
detailed_placement
# The incremental route of the repaired nets can end with a little overflow
# that it cannot clear (2 on M2 after the end stations' cop_req_ready
# selects were added), so the design is then routed again in full, which
# must end without overflow
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair.rpt
global_route -congestion_iterations 50 -verbose -congestion_report_file $report_dir/congestion_final.rpt
estimate_parasitics -global_routing
check_placement -verbose
stop_unless_vt_plan 28

# H-tree guides
# The router's own guides for the H-tree nets are replaced by straight runs on M6
# (horizontal) and M7 (vertical) through the points of the tree, with a stack of guides
# down to each pin, so that the detailed router draws the tree as planned.
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# The gcell span that holds a coordinate
proc gcell {lines value} {
    set index [expr {max(0, [lsearch -sorted -integer -bisect $lines $value])}]
    set high [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : [lindex $lines end]}]
    return [list [lindex $lines $index] $high]
}

proc guide {net layer_name x0 y0 x1 y1 {via_name ""}} {
    global tech grid_x grid_y
    set layer [$tech findLayer $layer_name]
    set via [expr {$via_name eq "" ? $layer : [$tech findLayer $via_name]}]
    lassign [gcell $grid_x [expr {min($x0, $x1)}]] left
    lassign [gcell $grid_x [expr {max($x0, $x1)}]] - right
    lassign [gcell $grid_y [expr {min($y0, $y1)}]] bottom
    lassign [gcell $grid_y [expr {max($y0, $y1)}]] - top
    odb::dbGuide_create $net $layer $via [odb::new_Rect $left $bottom $right $top] 0
}

proc pin_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_level {iterm} {
    set level 9
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set level [expr {min($level, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
    return $level
}

proc guide_tree_net {net} {
    global tech
    set driver [$net getFirstOutput]
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [list {*}[pin_point $iterm] [pin_level $iterm]]
    }
    foreach bterm [$net getBTerms] {
        lappend points [list {*}[pin_point [lindex [$bterm getBPins] 0]] 5]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lassign [expr {$driver eq "NULL" ? [lindex $points 0] : [pin_point $driver]}] trunk_x trunk_y

    $net clearGuides
    if {$width >= $height} {
        guide $net M6 [tcl::mathfunc::min {*}$xs] $trunk_y [tcl::mathfunc::max {*}$xs] $trunk_y
        foreach point $points {
            lassign $point x y
            guide $net M7 $x $y $x $trunk_y
        }
    } else {
        guide $net M7 $trunk_x [tcl::mathfunc::min {*}$ys] $trunk_x [tcl::mathfunc::max {*}$ys]
        foreach point $points {
            lassign $point x y
            guide $net M6 $x $y $trunk_x $y
        }
    }

    # Via stacks from each pin's layer up to M7
    foreach point $points {
        lassign $point x y level
        for {set l $level} {$l < 7} {incr l} {
            set lower [[$tech findRoutingLayer $l] getName]
            set upper [[$tech findRoutingLayer [expr {$l + 1}]] getName]
            guide $net $lower $x $y $x $y $upper
            guide $net $upper $x $y $x $y $lower
        }
    }
    return [expr {$width >= $height ? "M6" : "M7"}]
}

set guided {}
foreach net [$block getNets] {
    set name [$net getName]
    if {$name eq "clk" || [string match clock_tree_* $name]} {
        lappend guided "$name [guide_tree_net $net]"
    }
}
puts "H-tree guides: [llength $guided] nets, [join $guided {, }]"

global_connect
stop_unless_supplies_connected VDD VSS

# report_stage_timing estimates from placement, so the route figures are taken here
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing global_route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
report_corner_timing global_route
# Reset paths: from the port into each node's register, and on to the node
set reset_slacks {}
foreach pin [get_pins {reset_*_n_reg/D u_station_*/rst_n}] {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    lappend reset_slacks [format "%s %.1f" [get_full_name $pin] [get_property $path slack]]
}
puts "reset setup slack (ps): [join $reset_slacks {, }]"

report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/grt_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 >> $report_dir/grt_timing.rpt
report_cell_summary global_route

write_db $build_dir/6_1_global_route.odb
