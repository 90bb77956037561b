# rsf_fabric clock: H-tree to the stations and register trees for the top's own flops

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/fabric/views.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/4_place.odb
load_libraries
read_station_liberty
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
read_strict_sdc constraints/$design.func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Stations and their clock pins
# Rows are told apart by height and ordered west to east, so that each row falls into a
# west pair and an east pair.
set stations {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsf_station"} continue
    set box [[$inst findITerm clk] getBBox]
    lappend stations [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $stations] != 8} {
    error "H-tree: [llength $stations] stations, not 8"
}
set by_height [lsort -integer -index 2 $stations]
set rows [list south [lsort -integer -index 1 [lrange $by_height 0 3]] north [lsort -integer -index 1 [lrange $by_height 4 7]]]

proc pin_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc midpoint {a b} {
    return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

# H-tree buffers
# Each node of the tree gets a BUFx16f at the point midway between the two points that it
# feeds, in the channels: the fabric centre, the centres of the west and east halves, and
# the channel between the stations of each pair at the height of their clock pins. A root
# buffer in the port strip just below the clock port takes the trunk, so that the port
# drives no long wire. They are SLVT: with RVT the taps came 360 to 362 ps after the port
# at the slow corner (the port alone 97 ps into the 100 um trunk), which with the
# stations' 181 to 271 ps inside put their latest flops over the 595 ps limit.
set tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tree_buffers {}
set tree_nets {}
proc tree_buffer {name point input_net} {
    global block tree_master tree_buffers tree_nets
    set inst [odb::dbInst_create $block $tree_master $name]
    set width [$tree_master getWidth]
    set height [$tree_master getHeight]
    $inst setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend tree_buffers $inst
    lappend tree_nets $net
    return $net
}

set pair_points {}
foreach {row members} $rows {
    foreach {first second} {0 1 2 3} side {west east} {
        set a [lindex $members $first]
        set b [lindex $members $second]
        dict set pair_points $side $row [list [midpoint [lrange $a 1 2] [lrange $b 1 2]] [list [lindex $a 0] [lindex $b 0]]]
    }
}
set half_points {}
foreach side {west east} {
    dict set half_points $side [midpoint [lindex [dict get $pair_points $side north] 0] [lindex [dict get $pair_points $side south] 0]]
}
set centre_point [midpoint [dict get $half_points west] [dict get $half_points east]]

set port_point [pin_point [lindex [[$block findBTerm clk] getBPins] 0]]
set root_point [list [lindex $port_point 0] [expr {[[$block getDieArea] yMax] - round(2.7 * $dbu)}]]
set root_net [tree_buffer clock_tree_root $root_point $clock_net]
set centre_net [tree_buffer clock_tree_centre $centre_point $root_net]
foreach side {west east} {
    set half_net [tree_buffer clock_tree_$side [dict get $half_points $side] $centre_net]
    foreach row {north south} {
        lassign [dict get $pair_points $side $row] point pair
        set pair_net [tree_buffer clock_tree_${side}_$row $point $half_net]
        foreach station $pair {
            set pin [$station findITerm clk]
            $pin disconnect
            $pin connect $pair_net
        }
    }
}
foreach inst $tree_buffers {
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    puts [format "H-tree: %s at (%.1f, %.1f) um drives %s" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads]
}

# Clock gate clones
# Each end-station queue entry has one gate for its whole bank. A clone of the gate, on
# ICGx3, takes each group of at most 16 nearby flops and sits among them, so the gated
# flops hang at the leaves of the register tree like the others.
set gate_group_size 16
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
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
    set index 0
    foreach group [split_sinks $sinks $gate_group_size] {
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

# Register trees
# The top's flops sit in the two end-station columns, apart from the reset registers
# beside the nodes. Each column gets a tree of its own, rooted at the column's centre and
# fed from the H-tree's node of that half, so that both columns see the same path. The
# reset registers between the columns share a third tree, fed from the port. Clock gates
# are sinks like the flops, and each drives its few flops directly.
set west_edge [tcl::mathfunc::min {*}[lmap station $stations {[[lindex $station 0] getBBox] xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap station $stations {[[lindex $station 0] getBBox] xMax}]]
# End-station registers that meet a station's edge pins may sit up to 2 um inside the
# stations' span, in the mouth of the channel between the rows.
proc region_of {inst} {
    global west_edge east_edge dbu
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set mouth [expr {2 * $dbu}]
    return [expr {$x < $west_edge + $mouth ? "west" : ($x > $east_edge - $mouth ? "east" : "middle")}]
}

set sinks {west {} east {} middle {}}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $tree_buffers $inst] >= 0} continue
    $iterm disconnect
    dict lappend sinks [region_of $inst] $iterm
}

set register_roots {}
foreach region {west east middle} {
    set x 0
    set y 0
    foreach iterm [dict get $sinks $region] {
        lassign [pin_point $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set count [llength [dict get $sinks $region]]
    if {$region eq "middle"} {
        set point $centre_point
        set feed $root_net
    } else {
        set point [list [expr {$x / $count}] [expr {$y / $count}]]
        set feed [[[lindex $tree_buffers [lsearch -exact [lmap inst $tree_buffers {$inst getName}] clock_tree_$region]] findITerm Y] getNet]
    }
    set net [tree_buffer clock_registers_$region $point $feed]
    dict set register_roots $region [lindex $tree_buffers end]
    set tree_buffers [lrange $tree_buffers 0 end-1]
    set tree_nets [lrange $tree_nets 0 end-1]
    foreach iterm [dict get $sinks $region] {
        $iterm connect $net
    }
    puts "register tree $region: $count sinks, fed from [$feed getName]"
}
detailed_placement
foreach inst $tree_buffers {
    $inst setPlacementStatus FIRM
}

# The register trees are LVT. With RVT their flops came 24 ps after the
# stations' at the slow corner with no delay buffer added (fabric run 5),
# so the balance below could not reach the target from beneath, and every
# budget into a station, counted from the top's mean, lost those 24 ps.
clock_tree_synthesis \
    -clk_nets [lmap region {west east middle} {expr {"clock_registers_$region"}}] \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -dont_use_dummy_load \
    -repair_clock_nets

# Flops that the tree builder left on a root net join the nearest leaf
proc tree_leaves {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(SDFH|ICG)} $master_name]} {
                set drives_flops 1
            } elseif {[string match BUF* $master_name]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        if {$drives_flops && $net ne $root_net} {
            lappend leaves [list $net {*}[pin_point [$net getFirstOutput]]]
        }
    }
    return $leaves
}

foreach region {west east middle} {
    set root_net [[[dict get $register_roots $region] findITerm Y] getNet]
    set leaves [tree_leaves $root_net]
    set moved 0
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [pin_point $iterm] pin_x pin_y
        set best [lindex [lsort -real -index 0 [lmap leaf $leaves {
            list [expr {abs([lindex $leaf 1] - $pin_x) + abs([lindex $leaf 2] - $pin_y)}] [lindex $leaf 0]
        }]] 0 1]
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    puts "register tree $region: [llength $leaves] leaf nets, $moved sinks moved from the root to a leaf"
}

# The middle tree's seven reset registers lie up to 160 um apart, and the tree builder
# split them into two leaves by count, not by place: on fabric run 10 reset_east_n_reg at
# (330, 100) um hung on the leaf at (215, 100) um beside the two registers at x = 170 um,
# 115 um from its driver while the other leaf sat 45 um away. That leg made it the latest
# port register (430.8 ps against a mean of 382.4 ps, port skew 48.4 ps) and put 105.9 ps
# of slew on it. Each middle-tree register therefore hangs on the leaf whose driver is
# nearest.
set middle_leaves [tree_leaves [[[dict get $register_roots middle] findITerm Y] getNet]]
set regrouped {}
foreach leaf $middle_leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [pin_point $iterm] pin_x pin_y
        set nearest [lindex [lsort -real -index 0 [lmap other $middle_leaves {
            list [expr {abs([lindex $other 1] - $pin_x) + abs([lindex $other 2] - $pin_y)}] [lindex $other 0]
        }]] 0 1]
        if {$nearest ne [lindex $leaf 0]} {
            lappend regrouped [list $iterm $nearest]
        }
    }
}
foreach move $regrouped {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
    puts "register tree middle: [[$iterm getInst] getName] moved to the nearest leaf, [$net getName]"
}
puts "register tree middle: [llength $regrouped] sinks moved to a nearer leaf"

# A leaf that gave sinks away keeps its driver where the tree builder put it,
# at the middle of its old sinks: on fabric run 14 the leaf left with
# reset_n1_n_reg and reset_s1_n_reg (x = 171 um, 136 um apart) kept its
# driver at (216, 101) um, 45 um east of both, and their clock slew read
# 74.1 ps at TT against 60 ps. Each middle leaf's driver therefore goes to
# the middle of the sinks that it drives, and is legalized from there.
foreach leaf [tree_leaves [[[dict get $register_roots middle] findITerm Y] getNet]] {
    set net [lindex $leaf 0]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_point $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr count
    }
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set new_x [expr {$x / $count - [$box getDX] / 2}]
    set new_y [expr {$y / $count - [$box getDY] / 2}]
    lassign [$driver getLocation] old_x old_y
    $driver setPlacementStatus PLACED
    $driver setLocation $new_x $new_y
    puts [format "register tree middle: %s moved from (%.1f, %.1f) to the middle of its %d sinks at (%.1f, %.1f) um" \
        [$driver getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] $count \
        [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
}
detailed_placement

# Clock arrival at one pin, by corner, in ps
proc pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Internal latency of the stations
# The station's Liberty gives its clock tree as min and max clock tree path arcs on clk,
# and the timer adds them to the tap. Its flops are taken midway between the two.
proc station_latency {corner} {
    global station_views
    set handle [open $station_views/rsf_station_$corner.lib]
    set text [read $handle]
    close $handle
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {![regexp $pattern $text -> path($kind)]} {
            error "no ${kind}_clock_tree_path on clk in rsf_station_$corner.lib"
        }
    }
    return [list [expr {($path(min) + $path(max)) / 2}] $path(min) $path(max)]
}

# Clock arrivals of the top's flops by region, and of the station taps
proc clock_summary {corner} {
    global stations
    set taps [lmap station $stations {pin_arrival [[lindex $station 0] getName]/clk $corner}]
    set summary [list taps [list [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] \
        [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]]]
    set times {west {} east {} middle {}}
    dict for {pin by_corner} [lindex [::clock_arrival::measure clk] 1] {
        dict lappend times [region_of [sta::sta_to_db_inst [$pin instance]]] [sta::time_sta_ui [dict get $by_corner $corner]]
    }
    set all {}
    dict for {region values} $times {
        lappend all {*}$values
        dict set summary $region [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    dict set summary registers [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all]]
    return $summary
}

# Balance against the stations
# The top's flops must see the clock when the stations' flops do, at the tap plus the
# internal latency. Delay buffers go in front of a register root until the mean arrival
# of its flops comes within half a buffer (15 ps) of that at the slow corner.
# The SDC takes its port budgets from the register nearest the mean clock
# arrival when it is read, so the wires are in the timer first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc add_delay_buffer {root name} {
    global block delay_master
    set input [$root findITerm A]
    set net [$input getNet]
    set inst [odb::dbInst_create $block $delay_master $name]
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    lassign [$root getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Calibration on extraction
# Placement estimates put the clock later than extraction does. In fabric
# run 6 the taps came at 225.4 ps estimated and 164.3 ps extracted, and the
# top's registers at 440.9 ps and 351.2 ps (mean, ss), so a balance on
# estimates left the top's flops 46 ps ahead of the stations' and the flat
# skew at 145.8 ps. A global-route estimate does not close the gap (taps
# +7.9 ps, registers +14 to +23 ps against placement, tried on run 6's
# placement), so the balance corrects both estimates by their differences.
# The H-tree and the register trees are built the same way in each run.
set offset {taps -61.1 west -89.7 east -89.7 middle -89.7}

lassign [station_latency ss] latency path_min path_max
puts [format "station latency ss: %.1f ps (clock tree path %.1f to %.1f ps)" $latency $path_min $path_max]
set delay_count {west 0 east 0 middle 0}
while {1} {
    set summary [clock_summary ss]
    set target [expr {[lindex [dict get $summary taps] 2] + [dict get $offset taps] + $latency}]
    set added 0
    foreach region {west east middle} {
        set mean [expr {[lindex [dict get $summary $region] 2] + [dict get $offset $region]}]
        puts [format "balance %s: %d delay buffers, mean %.1f ps, target %.1f ps" $region \
            [dict get $delay_count $region] $mean $target]
        if {$mean < $target - 15 && [dict get $delay_count $region] < 20} {
            add_delay_buffer [dict get $register_roots $region] clock_registers_${region}_delay[dict get $delay_count $region]
            dict incr delay_count $region
            incr added
        }
    }
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# Tree figures
# Until the flat check runs on the routed station, the stations' flops are counted at the
# tap plus the clock tree path of their Liberty view.
foreach corner {ss ff} {
    set summary [clock_summary $corner]
    lassign [dict get $summary taps] tap_low tap_high tap_mean
    lassign [dict get $summary registers] register_low register_high register_mean count
    lassign [station_latency $corner] latency path_min path_max
    set low [expr {min($register_low, $tap_low + $path_min)}]
    set high [expr {max($register_high, $tap_high + $path_max)}]
    puts [format "clock %s: taps %.1f to %.1f ps (spread %.1f ps), top registers %.1f to %.1f ps, mean %.1f ps over %d" \
        $corner $tap_low $tap_high [expr {$tap_high - $tap_low}] $register_low $register_high $register_mean $count]
    foreach region {west east middle} {
        lassign [dict get $summary $region] region_low region_high region_mean
        puts [format "clock %s %s: %.1f to %.1f ps, mean %.1f ps" $corner $region $region_low $region_high $region_mean]
    }
    puts [format "clock %s, top only with stations from their Liberty: insertion %.1f ps, skew %.1f ps" \
        $corner $high [expr {$high - $low}]]
}
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_stage_timing tree $report_dir/cts_tree_timing.rpt

global_connect
write_db $build_dir/5_1_tree.odb
