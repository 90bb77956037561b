# rsf_station power grid: M1/M2 rails, M5 straps, dense M5 over the macros

source flow/common/libraries.tcl
source flow/common/checks.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# A pair of 0.12 um straps every 4.32 um keeps the longest M2 rail run near
# 2 um. The pairs are offset so that the clk pin falls midway between two,
# where the top's via stack can land on it.
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set strap_pitch 4.32
set pair_width [expr {0.12 + 0.072 + 0.12}]
set offset [expr {fmod($clock_x - $core_west - ($strap_pitch + $pair_width) / 2 + 100 * $strap_pitch, $strap_pitch)}]
set offset [expr {0.048 * round($offset / 0.048)}]

# Standard-cell grid
# The M5 straps are the station's supply pins, which the top reaches from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Register file straps
# Each macro draws its 4.3 mA through M5 alone into its M4 supply bars, so
# a wide pair is added over each one, in the gap between two narrow pairs
# nearest its middle. pdngen cuts the core straps over any macro grid that
# has straps of its own, which would leave these apart from the rest of the
# grid, so they belong to the core grid and run its full height.
set wide_pair [expr {0.504 + 0.072 + 0.504}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu - $core_west}]
    set gap [expr {round(($middle - $offset - ($strap_pitch + $pair_width) / 2) / $strap_pitch)}]
    set gap_middle [expr {$offset + $gap * $strap_pitch + ($strap_pitch + $pair_width) / 2}]
    if {abs($gap_middle + $core_west - $clock_x) < $strap_pitch / 2} {
        set gap_middle [expr {$gap_middle + ($gap_middle + $core_west < $clock_x ? -1 : 1) * $strap_pitch}]
    }
    set wide_offset [expr {0.048 * round(($gap_middle - $wide_pair / 2) / 0.048)}]
    add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.072 \
        -pitch $core_width -offset $wide_offset -number_of_straps 1
}

# The macros' M4 supply bars meet every M5 strap that crosses them
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells fakeregfile_128x64 -orient {R0} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# Wide pairs above the register files
# Above the macro row, pdngen drops a 14-cut M2-M3, 9-cut M3-M4 and 8-cut
# M4-M5 stack on each wide strap at every rail, about 97 stacks a strap,
# which leave few M3 and M4 tracks in those 1.08 um columns. Beside the
# wide pair over the request queue's third register file, in the
# scoreboard's logic, the router left the station's last markers (station
# runs 15 to 17, x = 80 to 100 um, y = 60 to 72 um), and global route with
# those columns kept clear overflowed there (run 17's record). The logic
# rows are fed by the narrow pairs 2 um to either side, and the wide pairs
# serve the macros' M4 bars, so above the macros they keep their M5 metal
# (where the top lands its via stacks) and lose their stacks to the rails,
# vias and M3 and M4 landings alike.
set wide_columns {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" \
                    && [$box getDX] == round(0.504 * $dbu)} {
                lappend wide_columns [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {[llength $wide_columns] != 2 * [llength $macro_boxes]} {
    error "pdn: [llength $wide_columns] wide M5 straps for [llength $macro_boxes] register files (expected one a net each)"
}
set removed 0
foreach net {VDD VSS} {
    set doomed {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4}} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set on_wide 0
            foreach column $wide_columns {
                if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
                    set on_wide 1
                    break
                }
            }
            if {!$on_wide} continue
            set over_macro 0
            foreach macro $macro_boxes {
                if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
                    set over_macro 1
                    break
                }
            }
            if {!$over_macro} {
                lappend doomed $box
            }
        }
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
    }
    incr removed [llength $doomed]
}
puts "pdn: removed $removed via and landing shapes from [llength $wide_columns] wide M5 straps above the register files"

global_connect
stop_unless_supplies_connected VDD VSS

# Engine pins between the strap columns
# The top carries each of the station's strap columns on through its port
# strip, so no engine pin may sit under one. The pins keep their order and
# move to the free M5 tracks, spread evenly over the north edge.
set columns {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend columns [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set columns [lsort -unique -integer -index 0 $columns]
set die [$block getDieArea]
set clearance [expr {round(0.112 * $dbu)}]
set tracks {}
for {set x [expr {round(0.012 * $dbu) + round(0.048 * $dbu) * int(ceil(($core_west + 1.0 - 0.012) / 0.048))}]} \
    {$x < [$die xMax] - round(($core_west + 1.0) * $dbu)} {incr x [expr {round(0.048 * $dbu)}]} {
    set free 1
    foreach column $columns {
        if {$x + $clearance > [lindex $column 0] && $x - $clearance < [lindex $column 1]} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $x
    }
}
set engine_pins {}
foreach bterm [$block getBTerms] {
    if {![string match eng_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend engine_pins [list [$bterm getName] [$box xMin]]
}
set engine_pins [lsort -integer -index 1 $engine_pins]
set count [llength $engine_pins]
if {[llength $tracks] < 2 * $count} {
    error "pdn: [llength $tracks] free M5 tracks on the north edge for $count engine pins"
}
set slot 0
foreach pin $engine_pins {
    set x [expr {[lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $count)}]] / double($dbu)}]
    place_pin -pin_name [lindex $pin 0] -layer M5 -location [list $x [expr {[$die yMax] / double($dbu)}]] \
        -pin_size {0.024 0.24} -force_to_die_boundary
    incr slot
}
puts "engine pins: $count on [llength $tracks] M5 tracks clear of [llength $columns] strap columns"

write_db $build_dir/3_pdn.odb
