# rsf_fabric power grid: rails, M5 to M7 mesh, M8 and M9 from the bumps

source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

set design rsf_fabric
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
file mkdir $build_dir/reports

read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep-outs while the grid is drawn
# M6 straps stay off each station's north and south margins, where its own
# straps end and its pin wires run: a via array on a strap end there reached
# past it onto the station's signal wires. They also stay clear of each
# station's clock pin, where the tree lands from M6, and M5 stays away from
# the top's clock port.
set keep_outs {}
proc keep_out {layer_name x_min y_min x_max y_max} {
    global keep_outs
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend keep_outs [odb::dbObstruction_create [ord::get_db_block] $layer $x_min $y_min $x_max $y_max]
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set station_margin [expr {round(2.66 * $dbu)}]
set stations {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsf_station"} continue
    lappend stations $inst
    set box [$inst getBBox]
    keep_out M6 [$box xMin] [expr {[$box yMin] - 100}] [$box xMax] [expr {[$box yMin] + $station_margin}]
    keep_out M6 [$box xMin] [expr {[$box yMax] - $station_margin}] [$box xMax] [expr {[$box yMax] + 100}]
    set clock [[$inst findITerm clk] getBBox]
    keep_out M6 [expr {[$clock xMin] - 1000}] [expr {[$clock yMin] - 1000}] \
        [expr {[$clock xMax] + 1000}] [expr {[$clock yMax] + 1000}]
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [$clock_pin getBBox]
keep_out M5 [expr {[$clock_box xMin] - 1000}] [expr {[$clock_box yMin] - 5000}] \
    [expr {[$clock_box xMax] + 1000}] [$die yMax]

# Top grid
# M1 and M2 rails feed the top's rows. M5 straps lift them to an M6 and M7
# mesh that also crosses the stations. M8 and M9 spread the supply from the
# bumps (below).
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# In the channels and end columns, a pair every 5.4 um. Above and below the
# stations, in the port strips, each of a station's own strap pairs goes on
# at its x, between the engine pins, which the station keeps clear of those
# columns. pdngen stops both kinds at the stations' obstructions.
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set station_columns {}
foreach inst $stations {
    lappend station_columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set station_columns [lsort -unique -integer -index 0 $station_columns]
set free_columns {}
set x [$die xMin]
foreach column $station_columns {
    lappend free_columns [list $x [lindex $column 0]]
    set x [lindex $column 1]
}
lappend free_columns [list $x [$die xMax]]
set pair_width 0.312
foreach column $free_columns {
    lassign $column x_min x_max
    set first [expr {0.012 + 0.048 * ceil(([microns $x_min] + 0.5 - 0.012) / 0.048)}]
    set count [expr {int(floor(([microns $x_max] - 0.5 - $pair_width - $first) / 5.4)) + 1}]
    if {$count < 1} continue
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset [expr {$first - [microns [[$block getCoreArea] xMin]]}] -number_of_straps $count
}
set continued 0
foreach column $station_columns {
    set inst {}
    foreach candidate $stations {
        if {[[$candidate getBBox] xMin] == [lindex $column 0]} {
            set inst $candidate
            break
        }
    }
    set spans {}
    foreach net {VDD VSS} {
        foreach geometry [[$inst findITerm $net] getGeometries] {
            set shape [lindex $geometry 1]
            if {[[lindex $geometry 0] getName] ne "M5"} continue
            lappend spans [list [$shape xMin] [$shape xMax] $net]
        }
    }
    set spans [lsort -unique -integer -index 0 $spans]

    # The station's straps come in pairs, VSS to the west, and go on as
    # pairs: pdngen drops a lone strap that it finds too close to another
    # net's strap, though it draws a pair at the same spacing.
    for {set k 0} {$k + 1 < [llength $spans]} {incr k} {
        lassign [lindex $spans $k] ground_min ground_max ground_net
        lassign [lindex $spans [expr {$k + 1}]] power_min power_max power_net
        if {$ground_net ne "VSS" || $power_net ne "VDD" || $power_max - $power_min != $ground_max - $ground_min} continue
        add_pdn_stripe -grid top -layer M5 -width [microns [expr {$ground_max - $ground_min}]] \
            -spacing [microns [expr {$power_min - $ground_max}]] -pitch [microns [$die dx]] \
            -offset [microns [expr {($ground_min + $ground_max) / 2 - [[$block getCoreArea] xMin]}]] \
            -number_of_straps 1
        incr continued 2
        incr k
    }
}
puts "pdn: $continued station strap columns go on through the port strips"

add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 3.0
# M8 and M9 carry the supply from the bumps across the die. The
# specification's drop estimate takes about 40% of each of them for each
# rail; one 1.6 um strap of each rail every 20 um on M8 and every 40 um on
# M9 gave 8% and 4%, and fabric runs 10 and 11 read 27 to 57 mV of drop in
# the top's own grid (11.9% at the stations). The straps are now a pair
# every 5.6 um on M8 (29% a rail) and every 8 um on M9 (20% a rail), at
# the width that sign-off's drc passed. 8 um is the widest M9 pitch below
# 40 um that keeps each rail's straps under its bumps (VSS at 5 + 40 k um,
# VDD 20 um east of them). Neither layer carries signals.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 5.0

# Vias above M6 keep to the deck's cut spacing only with an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Stations
# The top's M6 straps land on the stations' M5 supply straps.
define_pdn_grid -name station -macro -cells rsf_station -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid station -layers {M5 M6}

pdngen

foreach obstruction $keep_outs {
    odb::dbObstruction_destroy $obstruction
}

# Supply pins on M9 only
# pdngen also gives the supply pins the rails and straps that reach the die edge. The
# supply enters at the bumps on M9, so those shapes leave the pins.
foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

global_connect
stop_unless_supplies_connected VDD VSS

# Bump array
# Each rail has a bump every 40 um in both directions, on its M9 straps, so that VDD and
# VSS alternate 20 um apart along rows 40 um apart. Sign-off feeds the grid at these
# points, which signoff/rsf_fabric.toml lists as its power sources.
set dbu [$block getDbUnitsPerMicron]
set rows {}
for {set y 20.0} {$y < [$die yMax] / double($dbu) - 10.0} {set y [expr {$y + 40.0}]} {
    lappend rows $y
}
set handle [open $build_dir/reports/bumps.toml w]
puts $handle "# Bump points from flow/fabric/pdn.tcl, the power sources of signoff/rsf_fabric.toml"
puts $handle {[power]}
foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    # One bump column every 40 um: VSS from x = 5 um, VDD from x = 25 um,
    # each on a strap of its own rail
    set first [expr {$name eq "VSS" ? 5.0 : 25.0}]
    set points {}
    for {set x $first} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 40.0}]} {
        if {[lsearch -exact -integer $straps [expr {round($x * $dbu)}]] < 0} {
            error "bumps: no $name strap on M9 at x = $x um"
        }
        foreach y $rows {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    puts $handle "sources.$name = \[[join $points {, }]\]"
    puts "bumps: $name [llength $points] on M9"
}
close $handle

write_db $build_dir/3_pdn.odb
