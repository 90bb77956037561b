# rsf_station clock tree and timing repair at both corners

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/station/padding.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/4_place.odb
load_libraries
apply_vt_plan
pad_pin_dense_cells
set_kit_parasitics
refuse_empty_matches
read_sdc constraints/$design.func.sdc

set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

# Scan enable tree
estimate_parasitics -placement
repair_design_with_scan_enable

# Clock gate clones
# A gate that drives a whole bank gets a tree of its own below it, so its
# CLK pin sits 130 ps ahead of the flops and its enable loses that much.
# Each gate is cloned once for every group of at most 24 nearby flops, on
# ICGx5, so a clone drives its group without a buffer.
set gate_group_size 24
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_sinks [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clone_count 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [split_sinks $sinks $gate_group_size]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            incr clone_count
        }
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: [llength $gates] gates, $clone_count clones of at most $gate_group_size flops"
detailed_placement

# Gates and register files off the tree
# The tree builder gives macros and clock gates trees of their own, which
# clock them well before the flops. Their clock pins are taken off clk here
# and hung on the register tree once it is built.
set hung_pins {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeregfile_128x64"} {
        set pins {rclk wclk}
    } elseif {[string match ICG* $master_name]} {
        set pins {CLK}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        lappend hung_pins $iterm
        $iterm disconnect
    }
}

# Register tree
# BUFx12 on RVT, like the flops. The stock clusters of 20 flops over 50 um
# left 78 um of wire a sink and 130 ps in each leaf buffer here, so the
# clusters are kept to 12 flops within 20 um.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -dont_use_dummy_load \
    -repair_clock_nets

# Gates and register files on the register tree
# Leaves are tree buffers that drive flops, found from the clk port down. A
# gate joins the nearest leaf buffer's input instead, one buffer ahead, which
# makes up for its own delay to its flops. A register file's two clock pins
# load 25 fF each, so on a leaf net they slowed that leaf's flops past the
# 60 ps clock slew limit (station run 26: the lane output registers above
# the register files). Each register file therefore gets a leaf buffer of
# its own on the nearest leaf's branch net, which clocks it at the level of
# the flops.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match {SDFH*} [$master getName]]} {
            set drives_flops 1
        } elseif {[string match BUF* [$master getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    set driver [$net getFirstOutput]
    if {$drives_flops && $driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
        set parent [[[$driver getInst] findITerm A] getNet]
        lappend leaves [list $net $parent [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set parents {}
foreach leaf $leaves {
    if {[lindex $leaf 1] ni $parents} {
        lappend parents [lindex $leaf 1]
    }
}
puts "hung clock pins: [llength $leaves] leaf nets below [llength $parents] branch nets"

set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set regfile_nets {}
array set taken {}
array set regfile_taken {}
foreach iterm $hung_pins {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set is_gate [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    if {!$is_gate && [dict exists $regfile_nets [$inst getName]]} {
        $iterm connect [dict get $regfile_nets [$inst getName]]
        continue
    }
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net parent x y
        if {$is_gate && [info exists taken($parent)] && $taken($parent) >= 8} continue
        if {!$is_gate && [info exists regfile_taken($parent)] && $regfile_taken($parent) >= 2} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "hung clock pins: no room left for [$inst getName]"
    }
    lassign $best net parent x y
    if {$is_gate} {
        $iterm connect $parent
        incr taken($parent)
        continue
    }

    # Register file leaf beside the nearest leaf buffer, so that the branch
    # net keeps its wire and the new buffer drives the way to the macro
    incr regfile_taken($parent)
    set name "clkbuf_regfile_[dict size $regfile_nets]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block $name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $leaf_net
    dict set regfile_nets [$inst getName] $leaf_net
}
puts "hung clock pins: [llength $hung_pins] gate and register file clock pins on the register tree, [dict size $regfile_nets] register files on leaf buffers of their own"

detailed_placement
estimate_parasitics -placement

# Budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# Clock gates short of enable time
# A gate's clock comes one tree level ahead of its flops, and repair never
# resizes the gate, whose setup is 79 ps on RVT. A gate with under 25 ps of
# enable slack goes to SLVT (about 45 ps), with its clones, which share its
# enable. Its flops then come early, and the alignment below delays the
# gate's clock pin, which the enable gains too.
set fast_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set short_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx5_ASAP7_75t_R"} continue
    if {[get_property [sta::find_pin "[$inst getName]/ENA"] slack_max] >= 25.0} continue
    lappend short_gates [regsub {_clone[0-9]+$} [$inst getName] ""]
}
set fast_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx5_ASAP7_75t_R"} continue
    if {[regsub {_clone[0-9]+$} [$inst getName] ""] ni $short_gates} continue
    $inst swapMaster $fast_gate
    lappend fast_gates [$inst getName]
}
puts "clock gates on SLVT: [llength $fast_gates] ([join $fast_gates {, }])"
estimate_parasitics -placement

write_db $build_dir/5_1_tree.odb

# Insertion and skew at the registers, each corner
set latencies [lindex [::clock_arrival::measure clk] 1]
foreach corner {ss ff} {
    set times {}
    dict for {pin by_corner} $latencies {
        lappend times [sta::time_sta_ui [dict get $by_corner $corner]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
        $corner $low $high [mean_clock_arrival clk $corner] [expr {$high - $low}] [llength $times]]
}
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_stage_timing tree $report_dir/cts_tree_timing.rpt

# Register alignment and useful skew
# Sign-off holds the registers on port paths within 5% of the period (42 ps)
# of the mean clock arrival, from which every budget counts, at each corner,
# and the fabric's skew over every flop of both levels is held to 100 ps,
# where the tree alone spread the station's flops over 97 ps at ss (169 to
# 266 ps). A register that comes more than 25 ps early gets a chain of
# buffers on its clock pin, about 18 ps each at ss and four at most, which
# brings it toward the mean. A flop that misses setup because its clock comes early, and
# whose own outputs have slack to give, gets the same, as far as 25 ps past
# the mean: the engine request check was the case, its flop clocked 40 ps
# before the mean with 370 ps of SLVT logic behind it.
proc delay_clock_pin {inst count tag} {
    global block skew_master
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    $clock_pin disconnect
    for {set k 0} {$k < $count} {incr k} {
        set name "skew_${tag}_$k"
        set buffer [odb::dbInst_create $block $skew_master $name]
        set delayed [odb::dbNet_create $block $name]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $delayed
    }
    $clock_pin connect $net
}

# With "align", only the port registers are moved, before timing repair;
# with "setup", only the flops that still miss setup after a repair pass.
proc useful_skew {kind} {
    global block skew_master skew_index
    set skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set step 18.0
    set mean [mean_clock_arrival clk ss]
    set arrival {}
    dict for {pin by_corner} [lindex [::clock_arrival::measure clk] 1] {
        dict set arrival [get_full_name [$pin instance]] [sta::time_sta_ui [dict get $by_corner ss]]
    }

    # Registers on port paths
    set port_registers {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        lappend port_registers [get_full_name [$pin instance]]
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        lappend port_registers [get_full_name [$pin instance]]
    }
    set port_registers [lsort -unique $port_registers]

    # Setup misses at flops, taken before any edit
    set misses {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }

    set delayed {}
    set late 0
    set port_count 0
    if {$kind eq "align"} {
        # A clock gate whose flops all come early moves them together, which
        # also gives its enable the time; its flops take that as credit
        set credit {}
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set latest -inf
            set flops {}
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set flop [string map {\\\[ \[ \\\] \]} [[$iterm getInst] getName]]
                if {![dict exists $arrival $flop]} continue
                lappend flops $flop
                set latest [expr {max($latest, [dict get $arrival $flop])}]
            }
            if {![llength $flops] || $mean - $latest <= 25.0} continue
            set count [expr {min(4, int(round(($mean - $latest) / $step)))}]
            set gate [string map {\\\[ \[ \\\] \]} [$inst getName]]
            dict set delayed $gate $count
            foreach flop $flops {
                dict set credit $flop [expr {$count * $step}]
            }
        }
        set gate_count [dict size $delayed]
        dict for {name time} $arrival {
            if {[dict exists $credit $name]} {
                set time [expr {$time + [dict get $credit $name]}]
            }
            set early [expr {$mean - $time}]
            set on_port [expr {[lsearch -exact -sorted $port_registers $name] >= 0}]
            if {$early < -30.0} {
                incr late $on_port
                continue
            }
            if {$early <= 25.0} continue
            dict set delayed $name [expr {min(4, int(round($early / $step)))}]
            incr port_count $on_port
        }
    }
    if {$kind eq "align"} {
        set misses {}
    }
    foreach miss $misses {
        lassign $miss pin_name slack
        set pins [get_pins -quiet $pin_name]
        if {[llength $pins] != 1} continue
        set name [get_full_name [$pins instance]]
        set cell [get_full_name [get_property [$pins instance] liberty_cell]]
        set lib_pin [get_property $pins lib_pin_name]
        if {[string match */SDFH* $cell] && $lib_pin eq "D" && [dict exists $arrival $name]} {
            set output_slack [get_property [get_pins $name/QN] slack_max]
            set latest [dict get $arrival $name]
        } elseif {[string match */ICG* $cell] && $lib_pin eq "ENA"} {
            # A clock gate moves all its flops: their latest clock and
            # their least output slack bound the delay
            set output_slack inf
            set latest -inf
            set gated_net [[[sta::sta_to_db_inst [$pins instance]] findITerm GCLK] getNet]
            foreach iterm [$gated_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set flop [string map {\\\[ \[ \\\] \]} [[$iterm getInst] getName]]
                if {![dict exists $arrival $flop]} continue
                set latest [expr {max($latest, [dict get $arrival $flop])}]
                set output_slack [expr {min($output_slack, [get_property [get_pins $flop/QN] slack_max])}]
            }
            if {$latest == -inf} continue
        } else {
            continue
        }
        set room [expr {$mean + 25.0 - $latest}]
        set bound [expr {min($output_slack - 15.0, $room)}]
        set count [expr {min(4, int(ceil((-$slack + 3.0) / $step)), int(floor($bound / $step)))}]
        if {$count < 1} continue
        if {![dict exists $delayed $name] || [dict get $delayed $name] < $count} {
            dict set delayed $name $count
            puts [format "useful skew: %s, setup slack %.1f ps, output slack %.1f ps, latest register clock %.1f ps against a mean of %.1f ps, %d buffers" \
                $name $slack $output_slack $latest $mean $count]
        }
    }
    if {![info exists skew_index]} {
        set skew_index 0
    }
    set buffers 0
    dict for {name count} $delayed {
        delay_clock_pin [sta::sta_to_db_inst [get_cells $name]] $count $skew_index
        incr skew_index
        incr buffers $count
    }
    if {$kind eq "align"} {
        puts "useful skew align: $gate_count clock gates whose flops all come over 25 ps early"
    }
    puts [format "useful skew %s: mean %.1f ps at ss, %d port registers among those over 25 ps early, %d port registers over 30 ps late; %d registers and gates delayed by %d buffers" \
        $kind $mean $port_count $late [dict size $delayed] $buffers]
}
useful_skew align
detailed_placement
estimate_parasitics -placement
set latencies [lindex [::clock_arrival::measure clk] 1]
foreach corner {ss ff} {
    set times {}
    dict for {pin by_corner} $latencies {
        lappend times [sta::time_sta_ui [dict get $by_corner $corner]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s aligned: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
        $corner $low $high [mean_clock_arrival clk $corner] [expr {$high - $low}] [llength $times]]
}

# Port registers after alignment
# Sign-off holds each register on a port path within 42 ps of the mean
# clock arrival at each corner.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    lappend port_registers [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    lappend port_registers [get_full_name [$pin instance]]
}
set port_registers [lsort -unique $port_registers]
foreach corner {ss ff} {
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {pin by_corner} $latencies {
        set name [get_full_name [$pin instance]]
        if {[lsearch -exact -sorted $port_registers $name] < 0} continue
        incr count
        set offset [expr {[sta::time_sta_ui [dict get $by_corner $corner]] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
    }
    puts [format "port registers %s: %d, furthest %+.1f ps from the mean of %.1f ps (%s)" \
        $corner $count $worst $mean $worst_name]
}

# Timing repair at both corners
# The lane and descriptor inputs own their hold through a -60 ps minimum
# delay, so most hold buffers sit behind those ports. HB1 and HB2 are freed
# for that, each standing for a few BUFx2. HB4 stays barred: placed at a
# port it drove the long wire to the descriptor flops with 190 ps at ss.
allow_repair_vt
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
estimate_parasitics -placement
useful_skew setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
repair_timing -setup -setup_margin 2
detailed_placement
check_placement -verbose
stop_unless_vt_plan 28

# Hold buffer share
set hold_area 0.0
set hold_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_count
}
puts [format "hold buffers: %d cells, %.1f um2" $hold_count $hold_area]

global_connect
stop_unless_supplies_connected VDD VSS
stop_unless_constrained

report_stage_timing cts $report_dir/cts_timing.rpt
report_cell_usage -file $report_dir/cts_cells.rpt
report_cell_summary cts
report_clock_skew -digits 1 >> $report_dir/cts_skew.rpt

write_db $build_dir/5_cts.odb
