# Flat setup and hold across both levels in sta, one session a corner (tclsh)

source [file join [file dirname [info script]] common.tcl]

set options {
    {station-odb.arg     ""      "station database, for its netlist"}
    {fabric-odb.arg      ""      "fabric database, for its netlist"}
    {station-netlist.arg ""      "station netlist, in place of the one written from the database"}
    {fabric-netlist.arg  ""      "fabric netlist, in place of the one written from the database"}
    {station-spef.arg    ""      "station SPEF, read once for each instance"}
    {fabric-spef.arg     ""      "fabric SPEF"}
    {no-parasitics               "time without parasitics; the figures are then no sign-off figures"}
    {corners.arg         "ss ff" "corners, each in a session of its own"}
    {out.arg             ""      "scratch folder"}
}
array set arg [read_options flat_timing $options]

run_check flat_timing {
    if {$arg(out) eq ""} {
        error "no scratch folder given"
    }
    if {$arg(no-parasitics)} {
        set ::env(CHECK_STATION_SPEF) ""
        set ::env(CHECK_FABRIC_SPEF) ""
        set note "NOT A SIGN-OFF FIGURE: timed without parasitics"
        puts "flat timing runs without parasitics, as asked: its figures are not sign-off figures"
    } else {
        set ::env(CHECK_STATION_SPEF) [file normalize [require_file $arg(station-spef) "station SPEF"]]
        set ::env(CHECK_FABRIC_SPEF) [file normalize [require_file $arg(fabric-spef) "fabric SPEF"]]
        set note ""
    }
    set ::env(CHECK_STATION_NETLIST) [level_netlist rsf_station $arg(station-odb) $arg(station-netlist) $arg(out)]
    set ::env(CHECK_FABRIC_NETLIST) [level_netlist rsf_fabric $arg(fabric-odb) $arg(fabric-netlist) $arg(out)]
    set ::env(CHECK_REPORT) timing
    set ::env(CHECK_OUT) [file normalize $arg(out)]

    foreach corner $arg(corners) {
        if {$corner ni {ss ff}} {
            error "corner must be ss or ff, not '$corner'"
        }
        set ::env(CHECK_CORNER) $corner
        set log $arg(out)/flat_timing_$corner.log
        run_logged $log sta -no_init -threads 4 -exit $check_dir/flat_session.tcl

        set figures {}
        foreach line [read_lines $log] {
            if {![string match FLAT* $line]} continue
            if {[regexp {^FLAT (setup|hold) (-?[0-9.]+)$} $line -> key value]
                || [regexp {^FLAT (boundary_pins) (\d+)$} $line -> key value]
                || [regexp {^FLAT (parasitics) (read|none)$} $line -> key value]
                || [regexp {^FLAT (done)()$} $line -> key value]} {
                dict set figures $key $value
            } elseif {[regexp {^FLAT (boundary_setup|boundary_hold) (-?[0-9.]+) (\S+)$} $line -> key value endpoint]} {
                dict set figures $key $value
                dict set figures ${key}_endpoint $endpoint
            } else {
                error "unparsed line in $log: $line"
            }
        }
        foreach key {parasitics setup hold boundary_pins boundary_setup boundary_hold done} {
            if {![dict exists $figures $key]} {
                error "no $key figure in $log"
            }
        }
        if {[dict get $figures parasitics] ne [expr {$arg(no-parasitics) ? "none" : "read"}]} {
            error "the session's parasitics do not match the request"
        }

        foreach key {setup hold} {
            set slack [dict get $figures $key]
            check_line flat_${key}_$corner $slack 0 [expr {$slack >= 0}] [expr {$note eq "" ? "(ps)" : "(ps, $note)"}]
        }
        foreach key {setup hold} {
            set slack [dict get $figures boundary_$key]
            check_line flat_boundary_${key}_$corner $slack 0 [expr {$slack >= 0}] \
                "(ps, worst path through a station edge, to [dict get $figures boundary_${key}_endpoint][expr {$note eq "" ? "" : ", $note"}])"
        }
        puts "paths in $arg(out)/setup_$corner.rpt, hold_$corner.rpt and boundary_*_$corner.rpt"
    }
}
