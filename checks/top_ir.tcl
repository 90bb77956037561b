# Static drop of the top's grid with each station's current drawn where the top lands on it (tclsh)

source [file join [file dirname [info script]] common.tcl]

set options {
    {odb.arg      ""        "fabric database"}
    {bumps.arg    ""        "bump points from the fabric's pdn stage"}
    {power.arg    ""        "power of each top instance, sign-off's power/instances.tsv of the fabric"}
    {station.arg  ""        "sign-off's report.json of the station, for the station's power"}
    {draw.arg     "landing" "landing or lumped"}
    {nets.arg     "VDD VSS" "supply nets"}
    {volts.arg    "0.7"     "supply at the typical corner"}
    {limit.arg    "2.2"     "the top's share of the drop, % of the supply"}
    {out.arg      ""        "scratch folder"}
}
array set arg [read_options top_ir $options]

run_check top_ir {
    if {$arg(out) eq ""} {
        error "no scratch folder given"
    }
    if {$arg(draw) ni {landing lumped}} {
        error "draw must be landing or lumped, not '$arg(draw)'"
    }

    # Station power from its own sign-off run
    set handle [open [require_file $arg(station) "station sign-off report"]]
    set report [read $handle]
    close $handle
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> station_mw]} {
        error "no power_mw in $arg(station)"
    }

    # Bumps of each net
    set handle [open [require_file $arg(bumps) "bump points"]]
    set text [read $handle]
    close $handle
    foreach name $arg(nets) {
        if {![regexp "sources\\.$name = \\\[(\[^\n\]*)\\\]" $text -> list]} {
            error "no sources.$name in $arg(bumps)"
        }
        set bumps($name) {}
        foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
            lappend bumps($name) $x $y
        }
        if {[llength $bumps($name)] == 0} {
            error "no M9 point in sources.$name of $arg(bumps)"
        }
    }

    set ::env(CHECK_ODB) [file normalize [require_file $arg(odb) "fabric database"]]
    set ::env(CHECK_POWER) [file normalize [require_file $arg(power) "fabric power report"]]
    set ::env(CHECK_VOLTS) $arg(volts)
    set ::env(CHECK_STATION_WATTS) [expr {$station_mw / 1000.0}]
    set ::env(CHECK_STATION_MASTER) rsf_station
    set ::env(CHECK_DRAW) $arg(draw)
    file mkdir $arg(out)
    set ::env(CHECK_OUT) [file normalize $arg(out)]

    foreach name $arg(nets) {
        set ::env(CHECK_NET) $name
        set ::env(CHECK_BUMPS) $bumps($name)
        set log $arg(out)/$name.log
        run_logged $log openroad -no_init -threads 4 -exit $check_dir/top_ir_session.tcl

        # The session's own lines
        array unset seen
        set landing_points 0
        foreach line [read_lines $log] {
            if {[regexp {^IR landing_points (\d+)$} $line -> landing_points]} {
                set seen(points) 1
            } elseif {[regexp {^IR bumps (\d+)$} $line -> count]} {
                if {$count != [llength $bumps($name)] / 2} {
                    error "$name: $count bumps placed of [expr {[llength $bumps($name)] / 2}]"
                }
                set seen(bumps) 1
            } elseif {[regexp {^IR done$} $line]} {
                set seen(done) 1
            } elseif {[regexp {^IR top_cells (\d+) ([0-9.eE+-]+)$} $line -> cells watts]} {
                set seen(cells) 1
            } elseif {[regexp {^Total power\s*: ([0-9.eE+-]+) W$} $line -> total_watts]} {
                set seen(total) 1
            } elseif {[regexp {^Worstcase IR drop: ([0-9.eE+-]+) V$} $line -> solver_worst]} {
                set seen(worst) 1
            } elseif {[regexp {^\[ERROR} $line] || [regexp {^\[WARNING PSM} $line]} {
                error "$name: $line"
            }
        }
        foreach key {cells points bumps total worst done} {
            if {![info exists seen($key)]} {
                error "$name: no '$key' line in $log"
            }
        }
        # The solver prints its total to three digits
        set expected [expr {$watts + 8 * $station_mw / 1000.0}]
        if {abs($total_watts - $expected) > 0.005 * $expected} {
            error [format "%s: the solver drew %.4f W, not the %.4f W of the top and eight stations" $name $total_watts $expected]
        }

        # Drop at every pin of the voltage file, by kind of instance
        set handle [open [require_file $arg(out)/$name.voltage.csv "$name voltage file"]]
        gets $handle header
        array set worst {top 0.0 landing 0.0 station 0.0}
        array set where {top - landing - station -}
        array set pins {top 0 landing 0 station 0}
        while {[gets $handle line] >= 0} {
            lassign [split $line ,] inst terminal layer x y voltage
            if {![string is double -strict $voltage]} {
                error "unparsed line in $name.voltage.csv: $line"
            }
            set drop [expr {$name eq "VSS" ? $voltage : $arg(volts) - $voltage}]
            if {[string match ir_landing_* $inst]} {
                set kind landing
            } elseif {[regexp {^u_station_[ns][0-3]$} $inst]} {
                set kind station
            } else {
                set kind top
            }
            if {$drop > $worst($kind)} {
                set worst($kind) $drop
                set where($kind) "$inst ($x, $y)"
            }
            incr pins($kind)
        }
        close $handle

        # Every landing point, or every station, has its own voltage
        if {$pins(top) == 0} {
            error "$name.voltage.csv holds no pin of the top's own cells"
        }
        if {$arg(draw) eq "landing" && ($landing_points == 0 || $pins(landing) != $landing_points)} {
            error "$name.voltage.csv holds $pins(landing) of $landing_points landing points"
        }
        if {$arg(draw) eq "lumped" && $pins(station) != 8} {
            error "$name.voltage.csv holds $pins(station) of 8 stations"
        }

        set at_stations [expr {$arg(draw) eq "landing" ? $worst(landing) : $worst(station)}]
        set overall [expr {max($worst(top), $at_stations)}]
        set percent [expr {100.0 * $overall / $arg(volts)}]
        puts [format "FIGURE top_ir_%s_cells %.2f mV at %s" $name [expr {1000 * $worst(top)}] $where(top)]
        if {$arg(draw) eq "landing"} {
            set how [format "station current shared evenly over %d landing points" $landing_points]
            set place $where(landing)
        } else {
            set how "station current lumped at each instance"
            set place $where(station)
        }
        puts [format "FIGURE top_ir_%s_stations %.2f mV at %s (%s)" $name [expr {1000 * $at_stations}] $place $how]
        check_line top_ir_${name}_$arg(draw) [format %.2f $percent] $arg(limit) [expr {$percent <= $arg(limit)}] \
            [format "(%% of %s V, worst of %.2f mV, solver %.2f mV)" $arg(volts) [expr {1000 * $overall}] [expr {1000 * $solver_worst}]]
    }
}
