# rsf_fabric placement with scan

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/fabric/views.tcl
source flow/fabric/select_trees.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/3_pdn.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
read_strict_sdc constraints/$design.func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7

# Scan flops
# Clock gates already have SE on scan_en from the RTL.
swap_scan_flops $scan_flop_function_cell $scan_flop_cell scan_en

# Global placement
# The stations are fixed, and soft blockages keep the channels free.
global_placement -timing_driven -routability_driven -density 0.60 -skip_io

# Reset registers
# Each node's register goes beside the loads of its reset net: the station's rst_n pin, or
# the node register of an end station. The rst_n port has 420 ps of budget, so a register
# may lie at most reset_reach from the port. One whose node is further away waits in the
# channel between the rows at that distance, and its own net covers the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set port_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set reset_reach [expr {400 * $dbu}]

foreach node {n0 n1 n2 n3 s0 s1 s2 s3 west east} {
    set net [$block findNet reset_${node}_n]
    if {$net eq "NULL"} {
        error "reset register: no net reset_${node}_n"
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance > $reset_reach} {
        set y $centre_y
        set x [expr {$port_x + $reset_reach - abs($centre_y - $port_y)}]
    }

    # The flop and the inverter that synthesis put after its QN move together
    set cells {}
    set driven $net
    while {1} {
        set driver [$driven getFirstOutput]
        if {$driver eq "NULL" || [llength [[$driver getInst] getITerms]] > 8} {
            error "reset register: no plain driver chain on reset_${node}_n"
        }
        set inst [$driver getInst]
        $inst setLocation $x $y
        lappend cells [$inst getName]
        if {[[$inst getMaster] isSequential]} break
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set driven [$iterm getNet]
            }
        }
    }
    puts [format "reset register: %s at (%.1f, %.1f) um, %.0f um from rst_n, %d loads" \
        [join $cells " and "] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}] $loads]
}

# Select registers beside their select gates, before the chains are
# stitched by place
place_registers_beside_selects

# Scan chains 16 to 19
# The top's flops are cut into four bands of equal count from the south, and each band is
# chained west to east, from scan_in[k] on the west edge to scan_out[k] on the east.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lappend flops [list $inst {*}[$inst getLocation]]
}
set flop_count [llength $flops]
set by_height [lsort -integer -index 2 $flops]
for {set band 0} {$band < 4} {incr band} {
    set chain [expr {16 + $band}]
    set first [expr {$band * $flop_count / 4}]
    set last [expr {($band + 1) * $flop_count / 4 - 1}]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set shift_net [$in_port getNet]
    if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $shift_net
    }
    set length 0
    foreach flop [lsort -integer -index 1 [lrange $by_height $first $last]] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $shift_net
        set shift_net [[$inst findITerm QN] getNet]
        incr length
    }

    # The RTL ties the chain's output low
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $shift_net
    if {$tie_net ne "NULL"} {
        remove_unloaded_ties $tie_net
    }
    puts "scan stitch: chain $chain, $length flops"
}
write_db $build_dir/4_1_global_place.odb

# Port buffers, the select trees and electrical repair
buffer_ports -inputs -outputs
build_select_trees
estimate_parasitics -placement
keep_select_trees repair_design_with_scan_enable

# Legal placement
detailed_placement

# Timing repair, the only step that may use SLVT
allow_repair_vt
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
stop_unless_vt_plan 28

# Checks for CI
global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_macros_legal
stop_unless_constrained

# Timing at placement
report_stage_timing place $report_dir/place_timing.rpt
report_cell_usage -file $report_dir/place_cells.rpt
report_cell_summary place

write_db $build_dir/4_place.odb
