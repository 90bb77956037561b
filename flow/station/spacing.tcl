# rsf_station: the kit's smallest M1 to M3 spacing at the route's last markers
#
# The detailed router leaves gaps under 18 nm at some of its markers in the
# scoreboard window, which sign-off's drc passes: on station run 32 an 8 nm
# tip-to-tip gap between two M2 via pads and two 15 nm gaps between the
# router's M3 patches and a VSS via stack's M3 pad, whose 34 nm edge the
# router spaces as a line end (runs/rsf_station_32_metal_spacing.rst).
#
# The input is streamed to a scratch GDS and measured by
# checks/metal_spacing.py. The signal nets of the router's markers within
# 0.1 um of each gap lose their wires and are routed again on their own
# guides, with M3 obstructions 10 nm wider than each supply via pad near
# them, so that the router keeps the new M3 clear of those pads. The
# obstructions are removed before the database is written.
#
# The result is written as 6_spacing.odb only if its GDS has fewer gaps, its
# route no more markers and its extracted setup and hold are no worse than
# the input's; otherwise the input is written under that name unchanged, and
# the log says why.

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/routed.tcl
set_thread_count $::env(THREADS)

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
set scratch_dir $build_dir/spacing
file mkdir $report_dir $scratch_dir

proc corner_timing {} {
    return [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
                 [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
}

proc keep_input {reason} {
    global build_dir
    file copy -force $build_dir/6_repeaters.odb $build_dir/6_spacing.odb
    puts "spacing: the repeater stage's database is kept ($reason)"
    exit
}

# The GDS of the current block, as the finish stage streams it but without
# fill, and the gaps that the project's check finds in it
proc measure_gaps {name} {
    global scratch_dir platform_dir tech_lef cell_lefs macro_lefs design
    write_def $scratch_dir/$name.def
    set tech_file $scratch_dir/klayout.lyt
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $platform_dir/KLayout/asap7.lyt --output $tech_file \
        --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $scratch_dir
    set cell_gds {}
    foreach vt {R L SL} {
        lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds]
    }
    set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64.*}
    exec klayout -zz -rd design_name=$design -rd in_def=$scratch_dir/$name.def \
        -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$scratch_dir/$name.gds \
        -rd tech_file=$tech_file -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
    # The check exits non-zero when it finds a gap, so its CHECK lines decide
    catch {exec python3 checks/metal_spacing.py --gds $scratch_dir/$name.gds --name $name \
               --threads $::env(THREADS) --out $scratch_dir/$name} output
    set count 0
    set layers 0
    foreach line [split $output "\n"] {
        if {[regexp {^CHECK metal_spacing_M[123]_\S+ (\d+) 0 (PASS|FAIL)$} $line -> found]} {
            incr count $found
            incr layers
        }
    }
    if {$layers != 3} {
        error "spacing: the metal spacing check of $name gave $layers layer figures:\n$output"
    }
    set gaps {}
    set handle [open $scratch_dir/$name/${name}_markers.txt]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(M[123]) gap ([0-9.]+) nm between edge \(([-0-9.]+), ([-0-9.]+)\)-\(([-0-9.]+), ([-0-9.]+)\) of \d+ nm and edge \(([-0-9.]+), ([-0-9.]+)\)-\(([-0-9.]+), ([-0-9.]+)\)} \
                 $line -> layer gap x1 y1 x2 y2 x3 y3 x4 y4]} {
            set xs [list $x1 $x2 $x3 $x4]
            set ys [list $y1 $y2 $y3 $y4]
            lappend gaps [list $layer $gap [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
    }
    close $handle
    if {[llength $gaps] != $count} {
        error "spacing: $count gaps counted in $name but [llength $gaps] read from its marker file"
    }
    return $gaps
}

read_db $build_dir/6_repeaters.odb
load_libraries
apply_vt_plan
set_kit_parasitics
refuse_empty_matches
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_spef_corners $report_dir/spacing_before.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef_corners $report_dir/spacing_before.spef
set before [corner_timing]
puts [format "spacing before: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$before]

set gaps [measure_gaps before]
puts "spacing: [llength $gaps] gaps under 18 nm in the input"
if {[llength $gaps] == 0} {
    keep_input "no gap"
}

# The router's markers of the input: the repeater stage's own route, or the
# port chain stage's when the repeater stage kept that database
if {[exec sha256sum $build_dir/6_repeaters.odb | cut -d " " -f 1] eq [exec sha256sum $build_dir/6_ports.odb | cut -d " " -f 1]} {
    set marker_report $report_dir/ports_drc.rpt
} else {
    set marker_report $report_dir/eco_drc.rpt
}
set route_markers [read_route_markers $marker_report]
set input_violations [llength $route_markers]
puts "spacing: $input_violations router markers in $marker_report"

set nets {}
foreach gap $gaps {
    lassign $gap layer size x1 y1 x2 y2
    set named {}
    foreach marker $route_markers {
        lassign $marker mx1 my1 mx2 my2 sources
        if {$mx2 < $x1 - 0.1 || $mx1 > $x2 + 0.1 || $my2 < $y1 - 0.1 || $my1 > $y2 + 0.1} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend named $name
            }
        }
    }
    if {[llength $named] == 0} {
        puts "spacing: $layer gap of $size nm at ($x1, $y1) has no router marker beside it and is left as it is"
    }
    lappend nets {*}$named
}
set nets [lsort -unique $nets]

# Clock nets keep their wires, as in the routed ECO
set cleared {}
set regions {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lappend cleared $name
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend regions [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
                              [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
}
if {[llength $cleared] == 0} {
    keep_input "no signal net at the gaps"
}

# Obstructions on the M3 pads of supply vias within 2 um of the nets' cells
set halo [expr {round(0.010 * $dbu)}]
set m3 [[ord::get_db_tech] findLayer M3]
set obstructions {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[[$via getTopLayer] getName] ne "M3" && [[$via getBottomLayer] getName] ne "M3"} continue
            set near 0
            foreach region $regions {
                lassign $region rx1 ry1 rx2 ry2
                if {[$shape xMax] >= $rx1 && [$shape xMin] <= $rx2 && [$shape yMax] >= $ry1 && [$shape yMin] <= $ry2} {
                    set near 1
                    break
                }
            }
            if {!$near} continue
            lassign [$shape getViaXY] origin_x origin_y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M3"} continue
                lappend obstructions [odb::dbObstruction_create $block $m3 \
                    [expr {$origin_x + [$box xMin] - $halo}] [expr {$origin_y + [$box yMin] - $halo}] \
                    [expr {$origin_x + [$box xMax] + $halo}] [expr {$origin_y + [$box yMax] + $halo}]]
            }
        }
    }
}
puts "spacing: [llength $cleared] nets rerouted: $cleared"
puts "spacing: [llength $obstructions] M3 obstructions over supply via pads"

foreach name $cleared {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
detailed_route_clearing_pins -output_drc $report_dir/spacing_drc.rpt -droute_end_iter 12 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "spacing route: $violations violations"
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
write_db $build_dir/6_spacing_try.odb

set gaps_after [measure_gaps after]
puts "spacing: [llength $gaps_after] gaps under 18 nm after the reroute"
foreach gap $gaps_after {
    puts [format "spacing after: %s gap of %s nm at (%s, %s)" {*}[lrange $gap 0 3]]
}

extract_to_spef $report_dir/spacing_after.spef
read_spef_corners $report_dir/spacing_after.spef
set after [corner_timing]
puts [format "spacing after: setup ss WNS %.1f ps, TNS %.1f ps, hold ss WNS %.1f ps, hold ff WNS %.1f ps" {*}$after]
report_checks -path_delay max -scenes ss -group_path_count 20 -digits 1 > $report_dir/spacing_timing.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -digits 1 >> $report_dir/spacing_timing.rpt

# Setup may lose half a picosecond, as in the port stages
set worse [expr {[lindex $after 0] < [lindex $before 0] - 0.5 ||
                 min([lindex $after 2], [lindex $after 3]) < min(0.0, min([lindex $before 2], [lindex $before 3]))}]
if {[llength $gaps_after] < [llength $gaps] && $violations <= $input_violations && !$worse} {
    file rename -force $build_dir/6_spacing_try.odb $build_dir/6_spacing.odb
    puts "spacing: the rerouted database is kept"
} else {
    file delete $build_dir/6_spacing_try.odb
    keep_input "[llength $gaps_after] gaps, $violations violations; timing [expr {$worse ? "worse" : "no worse"}]"
}
