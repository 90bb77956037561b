# rsf_fabric fanout round on the ECO's database
#
# The ECO's repairs build the cop_req_ready select trees on placement
# estimates, and on fabric run 20 one BUFx24 there drove 62 loads over
# 9 x 36 um, a net that read about 100 ps at SS extracted where the estimates
# put the whole path at +6.9 ps. This round limits the fanout of every other
# net to 20 loads and repairs setup on the ECO's extraction again. On fabric
# run 25 the same round also split the select trees, with HB delay cells among
# its fanout buffers, and its setup repair then put two buffers behind each
# port buffer, which took the select paths from -44.8 to -73.6 ps. So the
# select trees are kept as the ECO left them and the HB cells stay barred
# until the hold repair.
#
# The select endpoints with under 20 ps of setup slack on the ECO's
# extraction get a later clock: a delay buffer between their leaf net and
# their clock pins. A lane output register is
# placed at the station pin that it drives, up to 129 um from the select
# gate in front of it, and its outgoing path has over 190 ps of setup slack
# (runs/rsf_fabric_26_select_skew.rst). Scan inputs of the delayed flops
# that an undelayed flop drives get a hold cell, since shift mode times them
# and the functional repair does not. The round then repairs hold, routes
# the changed nets and writes 6_eco_fanout.odb.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
source flow/fabric/timing.tcl
source flow/routed.tcl
source flow/fabric/hold_cells.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports

read_db $build_dir/6_eco.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set renamed [rename_nets_apart_from_instances]
puts "names: $renamed nets renamed apart from the instance of the same name"

# Extracted parasitics of the ECO's route, read around the SDC as in the ECO
read_spef_corners $report_dir/eco_after.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/eco_after.spef
report_corner_timing eco_fanout_before

# H-tree kept as drawn
foreach inst [$block getInsts] {
    if {[string match clock_tree_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

# Select trees
# The repeaters from each cop_*_req_ready port to the select gates, and
# their nets, which the electrical repair leaves as drawn
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

set select_nets {}
set select_cells {}
foreach port {cop_w_req_ready cop_e_req_ready} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend select_nets [plain_name $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend select_cells [plain_name $inst]
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "select trees: [llength $select_cells] repeaters and [llength $select_nets] nets"

# Select endpoints for a later clock
# Lane output registers (D) and the clock gates of the request queues' four
# entries (ENA) with under 20 ps of setup slack at SS on the ECO's
# extraction. The head register's gates are left out, since the head drives
# cop_*_req_data and a later head clock is spent on the output budget (an
# HB1xp67 there took cop_w_req_data[90] to -31.1 ps in a trial on run 25). The repairs below time
# what they change on placement estimates, which on the first version of this
# round read the select paths 20 ps or more better than its extraction did,
# so the choice is made on the extraction, before any repair.
proc cut_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cut_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [cut_groups [lrange $sorted $half end] $size]]
}

set late_sinks [dict create]
set late_count 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^(u_end_west\.c?c?w_out_(data\[\d+\]|valid|cls)_reg|east_c?c?w_(data\[\d+\]|valid|cls)_reg)$} $name]} {
        set pin D
    } elseif {[regexp {^u_end_(west|east)\.u_request_queue\.g_entry\[\d\]\.u_gate\.u_icg} $name]} {
        set pin ENA
    } else {
        continue
    }
    set slack [pins_worst_slack to [get_pins $name/$pin] max ss]
    if {$slack >= 20} continue
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] ok x y
    dict lappend late_sinks [[$clock_pin getNet] getName] \
        [list $name/CLK [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $slack]
    incr late_count
}

# Repair, with the ECO's margins
set_max_fanout 20 [current_design]
allow_repair_vt
set snapshot [snapshot_block]
set_dont_touch [get_nets $select_nets]
set_dont_touch [get_cells $select_cells]
on_placement_estimates repair_design_with_scan_enable -slew_margin 15 -cap_margin 15
report_corner_timing eco_fanout_design_repair

# The setup repair may size the select gates, which reconnects their pins
unset_dont_touch [get_nets $select_nets]
unset_dont_touch [get_cells $select_cells]

# Each leaf net's chosen sinks are cut by place into groups of at most 8,
# and each group gets a BUFx2 at its centre, about 26 ps at SS on
# estimates. A group whose worst sink misses by more than 15 ps gets a
# second BUFx2 behind the first.
set delay_cells {}
dict for {net_name sinks} $late_sinks {
    foreach group [cut_groups $sinks 8] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        set worst [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 3}]]
        set stages [expr {$worst < -15 ? 2 : 1}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
                            -load_pins [get_pins [lmap sink $group {lindex $sink 0}]] \
                            -location [list $x $y] -buffer_name useful_skew -net_name useful_skew_net]
            set buffer [sta::sta_to_db_inst $buffer]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            lappend delay_cells $buffer
        }
    }
}
foreach buffer $delay_cells {
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            est::estimate_parasitic_net [get_nets [plain_name [$iterm getNet]]]
        }
    }
}
sta::delays_invalid
puts "useful skew: [llength $delay_cells] delay buffers for $late_count select endpoints on [dict size $late_sinks] leaf nets"
report_corner_timing eco_fanout_useful_skew

on_placement_estimates repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
report_corner_timing eco_fanout_setup_repair

# Scan inputs of the delayed flops
# Every flop behind a delay buffer, directly or through clock gates and
# buffers, is delayed. Where an undelayed cell drives such a flop's scan input, an
# HB1xp67 goes in front of that input: shift runs at 100 MHz, so the cell
# costs nothing there, and the functional mode does not time the pin.
set delayed {}
foreach buffer $delay_cells {
    set pending [list [[$buffer findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                && [$inst findITerm GCLK] eq "NULL"} {
                dict set delayed [$inst getName] 1
            } elseif {[$inst findITerm GCLK] ne "NULL"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
}
set scan_holds 0
foreach name [dict keys $delayed] {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set source [[$scan_in getNet] getFirstOutput]
    if {$source ne "NULL" && [dict exists $delayed [[$source getInst] getName]]} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins [plain_name $inst]/SI] \
        -buffer_name hold_scan -net_name hold_scan_net
    incr scan_holds
}
puts "useful skew: [dict size $delayed] flops delayed, $scan_holds scan inputs given a hold cell"

# Hold, with the delay cells allowed again
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
on_placement_estimates repair_timing -hold -hold_margin 10 -max_buffer_percent 3
report_corner_timing eco_fanout_hold_repair
set moved [hold_cells_to_loads 10 20]
puts "hold cells: [llength $moved] moved beside their loads"

legalize_edits $snapshot $moved
clear_edited_nets $snapshot
global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_vt_plan 28

set violations [route_edits $report_dir 64]
puts "eco fanout route: $violations violations left"
report_cell_summary eco_fanout

write_db $build_dir/6_eco_fanout.odb

extract_to_spef $report_dir/eco_fanout_after.spef
read_spef_corners $report_dir/eco_fanout_after.spef
report_corner_timing eco_fanout_after
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/eco_fanout_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/eco_fanout_timing.rpt
